// ----------------------------------------------------------------------------
// sic_flags_eco.v  Flag logic added to the routed partition
// ----------------------------------------------------------------------------

// Each input is a start net. The kit's scan flop has only an inverted
// output, so registers arrive inverted (suffix _n), and reset_n is taken
// true from its buffer tree. The decisions equal those of the patched
// sic_residual and sic_chain_regs.
module sic_flags_eco (
    input  wire [7:0]  accumulator_i_n,
    input  wire [7:0]  accumulator_q_n,
    input  wire        done_n,
    input  wire [15:0] residual_i_n,
    input  wire [15:0] residual_q_n,
    input  wire [3:0]  cut_n,
    input  wire        valid_n,
    input  wire        enable_n,

    input  wire        request_n,
    input  wire        write_n,
    input  wire [7:0]  address_n,
    input  wire        wdata9_n,
    input  wire        wdata10_n,
    input  wire        tap_open_n,
    input  wire        command_open_n,
    input  wire        ready_n,
    input  wire        reset_n,

    input  wire        overflow_n,
    input  wire        clipped_n,
    input  wire        rdata9_in,
    input  wire        rdata10_in,

    output wire        overflow_next,
    output wire        clipped_next,
    output wire        rdata9_next,
    output wire        rdata10_next
);

    // ------------------------------------------------------------------------
    // Overflow
    // ------------------------------------------------------------------------

    // accumulator bits 37:30, the top of the scaled sum
    wire [7:0] top_i = ~accumulator_i_n;
    wire [7:0] top_q = ~accumulator_q_n;
    wire       over  = (top_i != {8{top_i[7]}}) | (top_q != {8{top_q[7]}});

    // ------------------------------------------------------------------------
    // Clipping
    // ------------------------------------------------------------------------

    // The start netlist has no net that carries this decision. Its
    // saturation select also takes -129 rounded up, which lands on -128
    // and is not clipped, so the decision is made again from the residual
    // register, beside the cut path. Synthesis merged the Q copy of CUT
    // into the I copy, so both halves read cut_i.
    wire        [3:0]  cut       = ~cut_n;
    wire signed [16:0] widened_i = {~residual_i_n, 1'b0};
    wire signed [16:0] widened_q = {~residual_q_n, 1'b0};
    wire signed [16:0] shifted_i = widened_i >>> cut;
    wire signed [16:0] shifted_q = widened_q >>> cut;
    wire signed [17:0] rounded_i = $signed(shifted_i[16:1]) + $signed({1'b0, shifted_i[0]});
    wire signed [17:0] rounded_q = $signed(shifted_q[16:1]) + $signed({1'b0, shifted_q[0]});
    wire               clip      = (rounded_i[17:7] != {11{rounded_i[7]}}) | (rounded_q[17:7] != {11{rounded_q[7]}});

    // ------------------------------------------------------------------------
    // STATUS access
    // ------------------------------------------------------------------------

    wire status = ~request_n & tap_open_n & command_open_n & ~ready_n & (~address_n == 8'h04);
    wire write  = ~write_n;
    wire clear9  = status & write & ~wdata9_n;
    wire clear10 = status & write & ~wdata10_n;
    wire read    = status & ~write & reset_n;

    // ------------------------------------------------------------------------
    // Flags and read data
    // ------------------------------------------------------------------------

    wire enabled = ~enable_n;

    assign overflow_next = reset_n & ((~done_n & enabled & over) | (~overflow_n & ~clear9));
    assign clipped_next  = reset_n & ((~valid_n & enabled & clip) | (~clipped_n & ~clear10));
    assign rdata9_next   = rdata9_in | (read & ~overflow_n);
    assign rdata10_next  = rdata10_in | (read & ~clipped_n);

endmodule
