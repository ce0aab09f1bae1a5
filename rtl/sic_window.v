// ----------------------------------------------------------------------------
// sic_window.v  Regressor window of both polarizations
// ----------------------------------------------------------------------------

module sic_window #(
    parameter LANES = 2
) (
    input  wire                           clk,
    input  wire                           test_mode,

    input  wire                           clear,
    input  wire                           shift,
    input  wire                           delay_zero,
    input  wire [63:0]                    transmit,
    input  wire [63:0]                    history,

    output wire [2*(5*LANES+1)*32-1:0]    window
);

    localparam ENTRIES = 5 * LANES + 1;

    wire        window_clk;
    wire [63:0] newest;

    // At delay 0 the newest entry is the sample itself, which the history
    // memory cannot return in the cycle it is written.
    assign newest = delay_zero ? transmit : history;

    sic_clock_gate u_gate (
        .clk       (clk),
        .enable    (clear | shift),
        .test_mode (test_mode),
        .gated_clk (window_clk)
    );

    genvar p;
    genvar j;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_pol
            for (j = 0; j < ENTRIES; j = j + 1) begin : g_entry
                wire [31:0] shifted;
                reg  [31:0] value;
                if (j == 0) begin : g_newest
                    assign shifted = newest[32*p +: 32];
                end else begin : g_older
                    assign shifted = window[32*(ENTRIES*p+j-1) +: 32];
                end
                always @(posedge window_clk) begin
                    if (clear) begin
                        value <= 32'd0;
                    end else if (shift) begin
                        value <= shifted;
                    end
                end
                assign window[32*(ENTRIES*p+j) +: 32] = value;
            end
        end
    endgenerate

endmodule
