// ----------------------------------------------------------------------------
// sic_spine_west.v  West input registers of the sample interface
// ----------------------------------------------------------------------------

module sic_spine_west (
    input  wire         clk,
    input  wire         rst_n,

    // West pins
    input  wire [127:0] in_rx,
    input  wire [63:0]  in_tx,
    input  wire         in_strobe,
    input  wire         in_symbol,
    input  wire [3:0]   in_beam,

    // To the columns and the sequencer
    output reg  [127:0] rx,
    output reg  [63:0]  tx,
    output reg          strobe,
    output reg          symbol,
    output reg  [3:0]   beam
);

    always @(posedge clk) begin
        if (!rst_n) begin
            strobe <= 1'b0;
        end else begin
            strobe <= in_strobe;
        end
    end

    always @(posedge clk) begin
        rx     <= in_rx;
        tx     <= in_tx;
        symbol <= in_symbol;
        beam   <= in_beam;
    end

endmodule
