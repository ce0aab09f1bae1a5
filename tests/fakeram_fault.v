// ----------------------------------------------------------------------------
// fakeram_fault.v  256x64 memory model with one injected fault
// ----------------------------------------------------------------------------

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS               = 64;
  parameter WORD_DEPTH         = 256;
  parameter ADDR_WIDTH         = 8;
  parameter corrupt_mem_on_X_p = 1;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  // Fault selection by plusargs:
  //   +fault_macro=NAME    part of the hierarchical name of the faulty macro
  //   +fault_kind=N        1 stuck at 0, 2 stuck at 1, 3 short of data bits 6 and 7
  //   +fault_addr=N        word of a stuck bit
  //   +fault_bit=N         bit of a stuck bit
  reg [8*128-1:0] wanted;
  reg [8*128-1:0] here;
  integer         kind;
  integer         fault_addr;
  integer         fault_bit;
  reg             faulty;

  function contains;
    input [8*128-1:0] text;
    input [8*128-1:0] part;
    integer text_length;
    integer part_length;
    integer i;
    integer k;
    reg     match;
    begin
      text_length = 0;
      part_length = 0;
      for (i = 0; i < 128; i = i + 1) begin
        if (text[8*i +: 8] != 8'h00) text_length = i + 1;
        if (part[8*i +: 8] != 8'h00) part_length = i + 1;
      end
      contains = 1'b0;
      if (part_length > 0) begin
        for (i = 0; i + part_length <= text_length; i = i + 1) begin
          match = 1'b1;
          for (k = 0; k < part_length; k = k + 1)
            if (text[8*(i+k) +: 8] != part[8*k +: 8]) match = 1'b0;
          if (match) contains = 1'b1;
        end
      end
    end
  endfunction

  initial begin
    wanted     = 0;
    here       = 0;
    kind       = 0;
    fault_addr = 0;
    fault_bit  = 0;
    if (!$value$plusargs("fault_macro=%s", wanted)) wanted = 0;
    if (!$value$plusargs("fault_kind=%d", kind)) kind = 0;
    if (!$value$plusargs("fault_addr=%d", fault_addr)) fault_addr = 0;
    if (!$value$plusargs("fault_bit=%d", fault_bit)) fault_bit = 0;
    $sformat(here, "%m");
    faulty = kind != 0 && contains(here, wanted);
    if (faulty)
      $display("fakeram_fault: fault %0d in %0s at word %0d bit %0d", kind, here, fault_addr, fault_bit);
  end

  // The short ANDs data bits 6 and 7 of every word written. A stuck bit
  // holds its value whatever is written.
  function [BITS-1:0] stored;
    input [BITS-1:0]       data;
    input [ADDR_WIDTH-1:0] address;
    reg   [BITS-1:0]       word;
    begin
      word = data;
      if (faulty && kind == 3) begin
        word[6] = data[6] & data[7];
        word[7] = data[6] & data[7];
      end
      if (faulty && (kind == 1 || kind == 2) && address == fault_addr)
        word[fault_bit] = kind == 2;
      stored = word;
    end
  endfunction

  integer j;

  always @(posedge clk) begin
    if (ce_in) begin
      if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
        for (j = 0; j < WORD_DEPTH; j = j + 1)
          mem[j] <= {BITS{1'bx}};
        rd_out <= {BITS{1'bx}};
      end else if (we_in) begin
        mem[addr_in] <= stored(wd_in, addr_in);
        rd_out       <= {BITS{1'bx}};
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
