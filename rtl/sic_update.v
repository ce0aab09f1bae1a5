// ----------------------------------------------------------------------------
// sic_update.v  LMS tap update lane
// ----------------------------------------------------------------------------

module sic_update #(
    parameter LANES = 2,
    parameter LANE  = 0
) (
    input  wire                           clk,

    input  wire [2*5*LANES*32-1:0]        taps,
    input  wire [2*(5*LANES+1)*32-1:0]    window,
    input  wire [15:0]                    error,
    input  wire [4:0]                     step,
    input  wire                           update_active,
    input  wire [3:0]                     update_cycle,
    input  wire [3:0]                     read_index,

    output wire [31:0]                    new_tap
);

    localparam TAPS    = 5 * LANES;
    localparam ENTRIES = TAPS + 1;

    // ------------------------------------------------------------------------
    // Sweep order
    // ------------------------------------------------------------------------

    // The update of the tap swept at cycle c loads its regressor at 15+c,
    // after one window shift for c below 5 and after two from then on.
    wire [31:0] slot_tap    [0:9];
    wire [31:0] slot_sample [0:9];

    genvar c;
    generate
        for (c = 0; c < 10; c = c + 1) begin : g_slot
            localparam SLOT  = LANES * c + LANE;
            localparam POL   = SLOT % 2;
            localparam DELAY = TAPS - 1 - SLOT / 2;
            localparam SHIFT = (c < 5) ? 1 : 2;
            assign slot_tap[c]    = taps[32*(TAPS*POL+DELAY) +: 32];
            assign slot_sample[c] = window[32*(ENTRIES*POL+DELAY+SHIFT) +: 32];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Operand
    // ------------------------------------------------------------------------

    reg [31:0] sample;

    always @(posedge clk) begin
        if (update_active) begin
            sample <= slot_sample[update_cycle];
        end
    end

    // ------------------------------------------------------------------------
    // Partial products of e8 * conj(x)
    // ------------------------------------------------------------------------

    wire signed [7:0] error_i       = error[15:8];
    wire signed [7:0] error_q       = error[7:0];
    wire signed [7:0] sample_i_high = sample[31:24];
    wire signed [8:0] sample_i_low  = {1'b0, sample[23:16]};
    wire signed [7:0] sample_q_high = sample[15:8];
    wire signed [8:0] sample_q_low  = {1'b0, sample[7:0]};

    reg signed [15:0] ei_xi_high;
    reg signed [16:0] ei_xi_low;
    reg signed [15:0] eq_xq_high;
    reg signed [16:0] eq_xq_low;
    reg signed [15:0] eq_xi_high;
    reg signed [16:0] eq_xi_low;
    reg signed [15:0] ei_xq_high;
    reg signed [16:0] ei_xq_low;

    always @(posedge clk) begin
        ei_xi_high <= error_i * sample_i_high;
        ei_xi_low  <= error_i * sample_i_low;
        eq_xq_high <= error_q * sample_q_high;
        eq_xq_low  <= error_q * sample_q_low;
        eq_xi_high <= error_q * sample_i_high;
        eq_xi_low  <= error_q * sample_i_low;
        ei_xq_high <= error_i * sample_q_high;
        ei_xq_low  <= error_i * sample_q_low;
    end

    // ------------------------------------------------------------------------
    // Gradient and step shift
    // ------------------------------------------------------------------------

    reg signed [24:0] gradient_i;
    reg signed [24:0] gradient_q;

    always @(posedge clk) begin
        gradient_i <= $signed({ei_xi_high[15], ei_xi_high, 8'd0})
                    + $signed({eq_xq_high[15], eq_xq_high, 8'd0})
                    + $signed({{8{ei_xi_low[16]}}, ei_xi_low})
                    + $signed({{8{eq_xq_low[16]}}, eq_xq_low});
        gradient_q <= $signed({eq_xi_high[15], eq_xi_high, 8'd0})
                    - $signed({ei_xq_high[15], ei_xq_high, 8'd0})
                    + $signed({{8{eq_xi_low[16]}}, eq_xi_low})
                    - $signed({{8{ei_xq_low[16]}}, ei_xq_low});
    end

    // One extra bit below the gradient carries the rounding bit G[step-1]
    // through the shift, and is zero when step is 0.
    wire signed [25:0] widened_i = {gradient_i, 1'b0};
    wire signed [25:0] widened_q = {gradient_q, 1'b0};

    // The tap is read one cycle ahead of its write. Nothing else writes it
    // in that cycle while an update applies.
    reg        [25:0] scaled_i;
    reg        [25:0] scaled_q;
    reg        [31:0] current;

    always @(posedge clk) begin
        scaled_i <= widened_i >>> step;
        scaled_q <= widened_q >>> step;
        current  <= slot_tap[read_index];
    end

    // ------------------------------------------------------------------------
    // Tap sum and saturation
    // ------------------------------------------------------------------------

    wire [25:0] sum_i  = {{10{current[31]}}, current[31:16]} + {scaled_i[25], scaled_i[25:1]} + {25'd0, scaled_i[0]};
    wire [25:0] sum_q  = {{10{current[15]}}, current[15:0]} + {scaled_q[25], scaled_q[25:1]} + {25'd0, scaled_q[0]};
    wire        over_i = (sum_i[25:15] != {11{sum_i[15]}});
    wire        over_q = (sum_q[25:15] != {11{sum_q[15]}});

    assign new_tap[31:16] = over_i ? {sum_i[25], {15{~sum_i[25]}}} : sum_i[15:0];
    assign new_tap[15:0]  = over_q ? {sum_q[25], {15{~sum_q[25]}}} : sum_q[15:0];

endmodule
