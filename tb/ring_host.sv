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
    logic [31:0] start;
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
      $display("ERROR ring cycle %0d @ %0.1f ns: %s", cycle, $realtime, message);
    end
  endtask

  always @(posedge ring_clk) cycle <= cycle + 1;

  // ----------------------------------------------------------------------------
  // Per-cycle forwarding check and drive
  // ----------------------------------------------------------------------------

  // Reset windows, counted in sampling edges: ring_rst_n driven in cycle r
  // is first sampled at the edge that ends cycle r. The effect starts within
  // 4 edges of the falling edge, so the bytes leaving then are not judged. A
  // byte sampled at one of the first 3 edges after the rising edge starts no
  // frame, and from the fourth edge on the node works normally.
  function automatic int window_kind(input int unsigned out_cycle);
    if (!reset_seen) return -1;
    if (out_cycle >= reset_fall && out_cycle <= reset_fall + 4) return KIND_UNKNOWN;
    if (out_cycle > reset_fall + 4 && out_cycle <= reset_rise + 2 + LATENCY) return KIND_NOT_FRAME;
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
            fail($sformatf("ring_out_frame high on a byte that starts no frame, entered in cycle %0d (Interface 4.2, 7.1)",
                           cycle - LATENCY));
        end
        default: ;
      endcase
    end

    // input of this cycle
    if (pending.size() > 0 && pending[0].start <= cycle) begin
      next = pending.pop_front();
      if (next.position == 0 && next.frame) begin
        if ($test$plusargs("trace_ring")) $display("frame %0d starts in ring cycle %0d", next.tag, cycle);
        frame_start[next.tag]   = cycle;
        frame_started[next.tag] = 1;
        frames_sent++;
      end
    end else begin
      next.start    = 0;
      next.data     = idle_noise ? noise_byte() : 8'h00;
      next.frame    = 1'b0;
      next.kind     = 3'(KIND_PLAIN);
      next.tag      = 0;
      next.position = 0;
    end

    // A frame whose first byte is sampled at one of the first 3 edges after
    // the rising edge is not forwarded as a frame.
    if (next.frame && reset_seen && cycle >= reset_rise && cycle <= reset_rise + 2) begin
      mark_kind  = KIND_NOT_FRAME;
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
  // next frame cuts. The frame starts in cycle start or later.
  task automatic issue(input logic [63:0] bytes, input int count, output logic [15:0] tag);
    issue_at(bytes, count, 0, tag);
  endtask

  task automatic issue_at(input logic [63:0] bytes, input int count, input int unsigned start,
                          output logic [15:0] tag);
    entry_t item;
    bit executed;
    executed = bytes[63:56] == 8'h00 && count == 8;
    tag = next_tag;
    next_tag++;
    frame_started[tag] = 0;
    answered[tag]      = 0;
    killed[tag]        = 0;
    issued.push_back(bytes);
    issued_tag.push_back(tag);
    issued_count.push_back(4'(count));
    for (int i = 0; i < count; i++) begin
      item.start    = i == 0 ? start : 0;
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

  // Answers are taken in frame order by one process. A frame cut by a ring
  // reset, or one whose first byte is sampled at one of the first 3 edges
  // after it, gets no answer and is not judged.
  logic [63:0] issued [$];
  logic [15:0] issued_tag [$];
  logic [3:0]  issued_count [$];
  logic [63:0] answers [65536];
  bit          answered [65536];
  bit          killed [65536];

  always @(negedge ring_clk) begin
    int unsigned start;
    logic [63:0] bytes;
    logic [63:0] answer;
    logic [15:0] tag;
    logic [3:0]  count;
    logic [7:0]  status;
    bit          read_done;
    while (issued.size() > 0 && frame_started[issued_tag[0]] &&
           cycle > frame_start[issued_tag[0]] + LATENCY + 7) begin
      bytes = issued.pop_front();
      tag   = issued_tag.pop_front();
      count = issued_count.pop_front();
      start = frame_start[tag];
      for (int i = 0; i < 8; i++)
        answer[63 - 8 * i -: 8] = seen_data[(start + LATENCY + i) % DEPTH];
      answers[tag] = answer;
      killed[tag]  = reset_seen && start + LATENCY + 7 >= reset_fall && start <= reset_rise + 2;
      status       = answer[7:0];
      read_done    = bytes[55] == 1'b0 && status == DONE;
      if (!killed[tag] && count == 8 && bytes[63:56] == 8'h00) begin
        if (status != DONE && status != BUSY && status != ERROR)
          fail($sformatf("frame %016h answered with status %02h (Interface 4.1)", bytes, status));
        if (!read_done && answer[39:8] !== bytes[39:8])
          fail($sformatf("frame %016h: data bytes changed to %08h with status %02h (Interface 4.1)",
                         bytes, answer[39:8], status));
        if (answer[55:40] !== bytes[55:40])
          fail($sformatf("frame %016h: command or address changed to %016h (Interface 4.2)", bytes, answer));
      end else if (!killed[tag] && count == 8 && answer[55:0] !== bytes[55:0]) begin
        fail($sformatf("frame %016h with hop %0d was changed to %016h (Interface 4.2)", bytes, bytes[63:56], answer));
      end
      answered[tag] = 1;
    end
  end

  task automatic collect(input logic [15:0] tag, output logic [63:0] answer);
    wait (answered[tag]);
    answer = answers[tag];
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
    collect(tag, answer);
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
    if ($test$plusargs("trace_ring")) $display("ring_rst_n low in ring cycles %0d to %0d", reset_fall, reset_rise - 1);
  endtask

endmodule
