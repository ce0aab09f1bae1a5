// ----------------------------------------------------------------------------
// ring_host.sv  Behavioural register-ring host for the testbenches
// ----------------------------------------------------------------------------

module ring_host (
  input  logic       ring_clk,
  output logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);

  localparam int LATENCY = 12;
  localparam int DEPTH   = 4096;

  // Expectation of a forwarded byte
  localparam int KIND_PLAIN     = 0;
  localparam int KIND_HOP       = 1;
  localparam int KIND_ANSWER    = 2;
  localparam int KIND_NOT_FRAME = 3;
  localparam int KIND_UNKNOWN   = 4;

  localparam logic [7:0] DONE  = 8'h01;
  localparam logic [7:0] BUSY  = 8'h02;
  localparam logic [7:0] ERROR = 8'h03;

  typedef struct packed {
    logic [7:0]  data;
    logic        frame;
    logic [2:0]  kind;
    logic [15:0] tag;
    logic [3:0]  position;
  } entry_t;

  // ----------------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------------

  int unsigned cycle;
  int          errors;
  int          error_prints;
  bit          idle_noise;
  bit          check_enable;
  int unsigned frames_sent;
  int unsigned bytes_checked;
  int unsigned xorshift;

  entry_t      pending[$];
  logic [7:0]  sent_data  [DEPTH];
  logic        sent_frame [DEPTH];
  logic [2:0]  sent_kind  [DEPTH];
  logic [7:0]  seen_data  [DEPTH];
  logic        seen_frame [DEPTH];
  int unsigned frame_start [65536];
  bit          frame_started [65536];
  logic [15:0] next_tag;

  int unsigned reset_fall;
  int unsigned reset_rise;
  bit          reset_seen;
  bit          lock;
  int          mark_kind;
  int unsigned mark_until;

  initial begin
    cycle         = 0;
    errors        = 0;
    error_prints  = 0;
    idle_noise    = 0;
    check_enable  = 0;
    frames_sent   = 0;
    bytes_checked = 0;
    xorshift      = 32'h2545f491;
    next_tag      = 0;
    reset_fall    = 0;
    reset_rise    = 0;
    reset_seen    = 0;
    lock          = 0;
    mark_kind     = KIND_PLAIN;
    mark_until    = 0;
    ring_rst_n    = 0;
    ring_in_data  = 8'h00;
    ring_in_frame = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      sent_data[i]  = 8'h00;
      sent_frame[i] = 1'b0;
      sent_kind[i]  = 3'(KIND_UNKNOWN);
      seen_data[i]  = 8'h00;
      seen_frame[i] = 1'b0;
    end
    for (int i = 0; i < 65536; i++) begin
      frame_started[i] = 0;
      frame_start[i]   = 0;
    end
  end

  function automatic logic [7:0] noise_byte();
    xorshift = xorshift ^ (xorshift << 13);
    xorshift = xorshift ^ (xorshift >> 17);
    xorshift = xorshift ^ (xorshift << 5);
    return xorshift[7:0];
  endfunction

  task automatic fail(input string message);
    errors++;
    if (error_prints < 40) begin
      error_prints++;
      $display("ERROR ring cycle %0d @ %0t ns: %s", cycle, $realtime, message);
    end
  endtask

  always @(posedge ring_clk) cycle <= cycle + 1;

  // ----------------------------------------------------------------------------
  // Per-cycle forwarding check and drive
  // ----------------------------------------------------------------------------

  // Reset windows. The effect starts within 4 cycles of the falling edge and
  // ends within 4 cycles of the rising edge, so the bytes at those edges are
  // not judged and no frame may leave in between.
  function automatic int window_kind(input int unsigned out_cycle);
    if (!reset_seen) return -1;
    if (out_cycle >= reset_fall && out_cycle <= reset_fall + 4) return KIND_UNKNOWN;
    if (out_cycle > reset_fall + 4 && out_cycle <= reset_rise + 3 + LATENCY) return KIND_NOT_FRAME;
    if (out_cycle == reset_rise + 4 + LATENCY) return KIND_UNKNOWN;
    return -1;
  endfunction

  always @(negedge ring_clk) begin
    entry_t      next;
    int unsigned slot;
    int unsigned source;
    int          kind;

    // output of this cycle
    slot             = cycle % DEPTH;
    seen_data[slot]  = ring_out_data;
    seen_frame[slot] = ring_out_frame;
    if (check_enable && cycle >= LATENCY) begin
      source = (cycle - LATENCY) % DEPTH;
      kind   = window_kind(cycle);
      if (kind < 0) kind = int'(sent_kind[source]);
      bytes_checked++;
      case (kind)
        KIND_PLAIN: begin
          if (ring_out_frame !== sent_frame[source] || ring_out_data !== sent_data[source])
            fail($sformatf("byte forwarded as %b/%02h, expected %b/%02h 12 cycles after entry (Interface 4.2)",
                           ring_out_frame, ring_out_data, sent_frame[source], sent_data[source]));
        end
        KIND_HOP: begin
          if (ring_out_frame !== 1'b1 || ring_out_data !== sent_data[source] - 8'd1)
            fail($sformatf("hop byte forwarded as %b/%02h, expected 1/%02h 12 cycles after entry (Interface 4.2)",
                           ring_out_frame, ring_out_data, sent_data[source] - 8'd1));
        end
        KIND_ANSWER, KIND_NOT_FRAME: begin
          if (ring_out_frame !== 1'b0)
            fail("ring_out_frame high on a byte that starts no frame (Interface 4.2, 7.1)");
        end
        default: ;
      endcase
    end

    // input of this cycle
    if (pending.size() > 0) begin
      next = pending.pop_front();
      if (next.position == 0 && next.frame) begin
        frame_start[next.tag]   = cycle;
        frame_started[next.tag] = 1;
        frames_sent++;
      end
    end else begin
      next.data     = idle_noise ? noise_byte() : 8'h00;
      next.frame    = 1'b0;
      next.kind     = 3'(KIND_PLAIN);
      next.tag      = 0;
      next.position = 0;
    end

    // A frame that starts within 4 cycles of a rising reset edge is not
    // forwarded as a frame, and at the fourth cycle it is not judged.
    if (next.frame && reset_seen && cycle > reset_rise && cycle <= reset_rise + 4) begin
      mark_kind  = cycle == reset_rise + 4 ? KIND_UNKNOWN : KIND_NOT_FRAME;
      mark_until = cycle + 7;
    end
    if (cycle <= mark_until) next.kind = 3'(mark_kind);

    ring_in_data     = next.data;
    ring_in_frame    = next.frame;
    sent_data[slot]  = next.data;
    sent_frame[slot] = next.frame;
    sent_kind[slot]  = next.kind;
  end

  // ----------------------------------------------------------------------------
  // Frames
  // ----------------------------------------------------------------------------

  function automatic logic [63:0] frame_bytes(input logic [7:0] hop, input logic [7:0] command,
                                              input logic [7:0] address, input logic [31:0] data);
    return {hop, command, address, data, 8'h00};
  endfunction

  // Queues count bytes of a frame; a count below 8 sends a frame that the
  // next frame cuts.
  task automatic issue(input logic [63:0] bytes, input int count, output logic [15:0] tag);
    entry_t item;
    bit executed;
    executed = bytes[63:56] == 8'h00 && count == 8;
    tag = next_tag;
    next_tag++;
    frame_started[tag] = 0;
    for (int i = 0; i < count; i++) begin
      item.data     = bytes[63 - 8 * i -: 8];
      item.frame    = i == 0;
      item.tag      = tag;
      item.position = 4'(i);
      if (i == 0)
        item.kind = 3'(KIND_HOP);
      else if (executed && i >= 3)
        item.kind = 3'(KIND_ANSWER);
      else
        item.kind = 3'(KIND_PLAIN);
      pending.push_back(item);
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // Waits for the answer of a frame and checks the bytes that must come back
  // unchanged. Returns the eight bytes as seen at ring_out.
  task automatic collect(input logic [15:0] tag, input logic [63:0] bytes, output logic [63:0] answer);
    int unsigned start;
    int unsigned slot;
    logic [7:0]  status;
    bit          read_done;
    wait (frame_started[tag]);
    start = frame_start[tag];
    while (cycle < start + LATENCY + 8) @(negedge ring_clk);
    for (int i = 0; i < 8; i++) begin
      slot = (start + LATENCY + i) % DEPTH;
      answer[63 - 8 * i -: 8] = seen_data[slot];
    end
    status    = answer[7:0];
    read_done = bytes[55] == 1'b0 && status == DONE;
    if (bytes[63:56] == 8'h00) begin
      if (status != DONE && status != BUSY && status != ERROR)
        fail($sformatf("frame %016h answered with status %02h (Interface 4.1)", bytes, status));
      if (!read_done && answer[39:8] !== bytes[39:8])
        fail($sformatf("frame %016h: data bytes changed to %08h with status %02h (Interface 4.1)",
                       bytes, answer[39:8], status));
    end else if (answer[7:0] !== bytes[7:0] || answer[39:8] !== bytes[39:8]) begin
      fail($sformatf("frame %016h with hop %0d was changed to %016h (Interface 4.2)", bytes, bytes[63:56], answer));
    end
    if (answer[55:40] !== bytes[55:40])
      fail($sformatf("frame %016h: command or address changed to %016h (Interface 4.2)", bytes, answer));
  endtask

  task automatic lock_ring();
    while (lock) @(negedge ring_clk);
    lock = 1;
  endtask

  task automatic unlock_ring();
    lock = 0;
  endtask

  // One access of this node (hop 0), waiting for its answer
  task automatic access(input bit write, input int target, input logic [7:0] address,
                        input logic [31:0] wdata, output logic [31:0] rdata, output logic [7:0] status);
    logic [63:0] bytes;
    logic [63:0] answer;
    logic [15:0] tag;
    bytes = frame_bytes(8'h00, {write, 4'b0000, 3'(target)}, address, wdata);
    issue(bytes, 8, tag);
    collect(tag, bytes, answer);
    rdata  = answer[39:8];
    status = answer[7:0];
  endtask

  // ----------------------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------------------

  // Drives ring_rst_n low from the next cycle for cycles ring clocks
  task automatic reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    reset_fall = cycle;
    reset_rise = 32'hffff_0000;
    reset_seen = 1;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    reset_rise = cycle;
  endtask

endmodule
