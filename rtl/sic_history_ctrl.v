// ----------------------------------------------------------------------------
// sic_history_ctrl.v  History memory addressing and sample count
// ----------------------------------------------------------------------------

module sic_history_ctrl (
    input  wire        clk,

    input  wire        clear,
    input  wire [7:0]  clear_addr,
    input  wire        sample_accept,
    input  wire        sample_shift,
    input  wire [7:0]  delay,
    input  wire [63:0] transmit,

    output wire        delay_zero,
    output wire        memory_ce,
    output wire        memory_we,
    output wire [7:0]  memory_addr,
    output wire [63:0] memory_wdata
);

    reg [7:0] sample_count;

    always @(posedge clk) begin
        if (clear) begin
            sample_count <= 8'd0;
        end else if (sample_shift) begin
            sample_count <= sample_count + 8'd1;
        end
    end

    // Sample n is read back at n-d in its strobe cycle and written at n in
    // the next, so the single port sees one access a cycle.
    assign delay_zero   = (delay == 8'd0);
    assign memory_ce    = clear | sample_shift | (sample_accept & ~delay_zero);
    assign memory_we    = clear | sample_shift;
    assign memory_addr  = clear ? clear_addr : (sample_shift ? sample_count : sample_count - delay);
    assign memory_wdata = clear ? 64'd0 : transmit;

endmodule
