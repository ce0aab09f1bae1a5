// ----------------------------------------------------------------------------
// sic_clock_mux.v  Ring clock selection for scan
// ----------------------------------------------------------------------------

module sic_clock_mux (
    input  wire clk_functional,
    input  wire clk_test,
    input  wire test_mode,
    output wire clk_out
);

    wire test_mode_n;

    // The kit has no two-input multiplexer, so the select is one AO22 cell,
    // instantiated by name so that synthesis keeps it and clock tree
    // synthesis finds a single cell. test_mode is static in every mode.
    INVx2_ASAP7_75t_L u_select_inverter (
        .A (test_mode),
        .Y (test_mode_n)
    );

    AO22x2_ASAP7_75t_L u_select (
        .A1 (clk_functional),
        .A2 (test_mode_n),
        .B1 (clk_test),
        .B2 (test_mode),
        .Y  (clk_out)
    );

endmodule
