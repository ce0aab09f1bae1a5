// ----------------------------------------------------------------------------
// sic_clock_gate.v  Integrated clock gate wrapper
// ----------------------------------------------------------------------------

module sic_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_mode,
    output wire gated_clk
);

    ICGx1_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_mode),
        .GCLK (gated_clk)
    );

endmodule
