// ----------------------------------------------------------------------------
// sic_spine_east.v  East output registers of the sample interface
// ----------------------------------------------------------------------------

module sic_spine_east (
    input  wire         clk,
    input  wire         rst_n,

    // From the columns, chain c at bits 32c+31..32c
    input  wire [127:0] residual,
    input  wire [3:0]   strobe,
    input  wire [3:0]   symbol,

    // East pins
    output reg  [127:0] out_residual,
    output reg          out_strobe,
    output reg          out_symbol
);

    // The four chains run one schedule, so their markers agree
    always @(posedge clk) begin
        if (!rst_n) begin
            out_strobe <= 1'b0;
            out_symbol <= 1'b0;
        end else begin
            out_strobe <= &strobe;
            out_symbol <= &symbol;
        end
    end

    always @(posedge clk) begin
        out_residual <= residual;
    end

endmodule
