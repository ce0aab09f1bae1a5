// ----------------------------------------------------------------------------
// sic_revision_eco.v  REVISION decode added to the routed top
// ----------------------------------------------------------------------------

// Inputs named _n are the inverted outputs of start registers of the
// register file. The _in inputs are the start nets at the D pins of
// answer_error and answer_done, which the outputs replace.
module sic_revision_eco (
    input  wire [1:0] state_n,
    input  wire [2:0] target_n,
    input  wire [7:0] address_n,
    input  wire       reserved_n,
    input  wire       write_n,
    input  wire       adopted_n,
    input  wire       running_n,
    input  wire [3:0] ready_n,
    input  wire       error_in,
    input  wire       done_in,
    output wire       revision_load,
    output wire       error_next,
    output wire       done_next
);

    // Decode of a target 4 access to address 04h
    wire in_decode     = state_n[1] & ~state_n[0];
    wire target_global = ~target_n[2] & target_n[1] & target_n[0];
    wire address_hit   = (address_n == 8'b1111_1011);

    assign revision_load = in_decode & target_global & address_hit;

    // A plain read answers done, where release 1.1 answered error. The start
    // logic gives error_in = rst_n for such an access once the adoption
    // count has run out, so it stands in for the reset in done_next.
    wire plain_read   = revision_load & ~adopted_n & reserved_n & write_n;
    wire memory_clear = running_n & ~(ready_n == 4'b0000);

    assign error_next = error_in & ~plain_read;
    assign done_next  = done_in | (plain_read & error_in & ~memory_clear);

endmodule
