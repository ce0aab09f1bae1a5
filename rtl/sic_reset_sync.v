// ----------------------------------------------------------------------------
// sic_reset_sync.v  Reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module sic_reset_sync (
    input  wire clk,
    input  wire test_mode,
    input  wire rst_n_pin,
    output wire rst_n_sync
);

    reg first_stage;
    reg second_stage;

    // The kit's scan flops have no asynchronous reset, so both stages are
    // plain flops that shift the pin in. Assertion and release both take two
    // clock edges.
    always @(posedge clk) begin
        first_stage  <= rst_n_pin;
        second_stage <= first_stage;
    end

    // Scan drives the reset pin directly
    assign rst_n_sync = test_mode ? rst_n_pin : second_stage;

endmodule
