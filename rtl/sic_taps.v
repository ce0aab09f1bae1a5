// ----------------------------------------------------------------------------
// sic_taps.v  Active and staging tap sets
// ----------------------------------------------------------------------------

module sic_taps #(
    parameter LANES = 2
) (
    input  wire                       clk,
    input  wire                       test_mode,

    input  wire                       clear,
    input  wire                       swap,
    input  wire                       swap_copy,

    input  wire [LANES*32-1:0]        update_tap,
    input  wire [3:0]                 update_index,
    input  wire                       update_write,

    input  wire                       ring_write,
    input  wire [4:0]                 ring_index,
    input  wire [31:0]                ring_data,

    input  wire                       fetch_write,
    input  wire [3:0]                 fetch_word,
    input  wire [63:0]                fetch_data,
    input  wire [3:0]                 store_word,
    output wire [63:0]                store_data,

    output wire [2*5*LANES*32-1:0]    taps
);

    localparam TAPS = 5 * LANES;

    wire [2*TAPS*32-1:0] staged;
    wire [63:0]          staged_word [0:TAPS-1];
    wire [LANES-1:0]     lane_ring_write;
    wire [LANES-1:0]     lane_clk;
    wire                 staging_clk;

    // ------------------------------------------------------------------------
    // Active taps
    // ------------------------------------------------------------------------

    genvar i;
    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            wire [2*TAPS-1:0] owned;
            for (i = 0; i < 2*TAPS; i = i + 1) begin : g_owned
                localparam SLOT = 2 * (TAPS - 1 - i % TAPS) + i / TAPS;
                assign owned[i] = (SLOT % LANES == l) && (ring_index == i);
            end
            assign lane_ring_write[l] = ring_write & (|owned);

            sic_clock_gate u_gate (
                .clk       (clk),
                .enable    (clear | swap | update_write | lane_ring_write[l]),
                .test_mode (test_mode),
                .gated_clk (lane_clk[l])
            );
        end

        // Tap i is swept by lane SLOT % LANES in cycle SLOT / LANES
        for (i = 0; i < 2*TAPS; i = i + 1) begin : g_active
            localparam SLOT  = 2 * (TAPS - 1 - i % TAPS) + i / TAPS;
            localparam LANE  = SLOT % LANES;
            localparam CYCLE = SLOT / LANES;
            reg  [31:0] value;
            wire        update_hit;

            // The update write is decoded first, so that the new tap passes
            // a single multiplexer. Clear and swap keep their priority in
            // its select.
            assign update_hit = update_write & (update_index == CYCLE[3:0]) & ~clear & ~swap;

            always @(posedge lane_clk[LANE]) begin
                if (update_hit) begin
                    value <= update_tap[32*LANE +: 32];
                end else if (clear) begin
                    value <= 32'd0;
                end else if (swap) begin
                    if (!swap_copy) begin
                        value <= staged[32*i +: 32];
                    end
                end else if (!update_write && ring_write && (ring_index == i)) begin
                    value <= ring_data;
                end
            end
            assign taps[32*i +: 32] = value;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Staging taps
    // ------------------------------------------------------------------------

    sic_clock_gate u_staging_gate (
        .clk       (clk),
        .enable    (swap | fetch_write),
        .test_mode (test_mode),
        .gated_clk (staging_clk)
    );

    // A swap takes priority over a fetched word. The rule that permits a swap
    // leaves no fetch running then, so the order matters only as a guard.
    generate
        for (i = 0; i < 2*TAPS; i = i + 1) begin : g_staging
            localparam WORD  = i / 2;
            reg [31:0] value;
            always @(posedge staging_clk) begin
                if (swap) begin
                    value <= taps[32*i +: 32];
                end else if (fetch_write && (fetch_word == WORD[3:0])) begin
                    value <= fetch_data[32*(i%2) +: 32];
                end
            end
            assign staged[32*i +: 32] = value;
        end

        for (i = 0; i < TAPS; i = i + 1) begin : g_word
            assign staged_word[i] = staged[64*i +: 64];
        end
    endgenerate

    assign store_data = staged_word[store_word];

endmodule
