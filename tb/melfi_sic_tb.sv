// ----------------------------------------------------------------------------
// melfi_sic_tb.sv  Self-checking top-level testbench of Melfi-SIC
// ----------------------------------------------------------------------------

module melfi_sic_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ----------------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------------

  localparam int LANES         = 2;
  localparam int TAPS          = 5 * LANES;
  localparam int LATENCY       = 23;
  localparam int READY_CYCLES  = 272;
  localparam int RESET_CYCLES  = 8;
  localparam int RING_RESET    = 4;
  localparam int BIST_OPS      = 3584;
  localparam int BIST_LIMIT    = 3999;
  localparam int MAX_STROBES   = 2048;
  localparam int NEVER         = 32'h7fff_ffff;

  localparam logic [7:0] DONE  = 8'h01;
  localparam logic [7:0] BUSY  = 8'h02;
  localparam logic [7:0] ERROR = 8'h03;

  // Read frames carry this in their data bytes, which a done read replaces
  localparam logic [31:0] READ_PATTERN = 32'ha5c3_5a3c;

  // STATUS bits 7:4 hold no bank number while bit 2 is clear
  localparam logic [31:0] NO_BANK = 32'hffff_ff0f;

  // Chain registers
  localparam logic [7:0] CTRL      = 8'h00;
  localparam logic [7:0] DELAY     = 8'h01;
  localparam logic [7:0] STEP      = 8'h02;
  localparam logic [7:0] CUT       = 8'h03;
  localparam logic [7:0] STATUS    = 8'h04;
  localparam logic [7:0] TAP_INDEX = 8'h05;
  localparam logic [7:0] TAP_DATA  = 8'h06;
  localparam logic [7:0] BANK_ADDR = 8'h07;
  localparam logic [7:0] BANK_LO   = 8'h08;
  localparam logic [7:0] BANK_HI   = 8'h09;
  localparam logic [7:0] BANK_CMD  = 8'h0a;

  // Global registers at target 4
  localparam int         GLOBAL      = 4;
  localparam logic [7:0] BIST_CTRL   = 8'h00;
  localparam logic [7:0] BIST_STATUS = 8'h01;
  localparam logic [7:0] BIST_CYCLES = 8'h02;
  localparam logic [7:0] SEQ_STATUS  = 8'h03;

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic [127:0] in_rx;
  logic [63:0]  in_tx;
  logic         in_strobe;
  logic         in_symbol;
  logic [3:0]   in_beam;
  wire  [127:0] out_residual;
  wire          out_strobe;
  wire          out_symbol;
  logic         ring_clk;
  wire          ring_rst_n;
  wire  [7:0]   ring_in_data;
  wire          ring_in_frame;
  wire  [7:0]   ring_out_data;
  wire          ring_out_frame;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  melfi_sic dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_rx          (in_rx),
    .in_tx          (in_tx),
    .in_strobe      (in_strobe),
    .in_symbol      (in_symbol),
    .in_beam        (in_beam),
    .out_residual   (out_residual),
    .out_strobe     (out_strobe),
    .out_symbol     (out_symbol),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // In test_mode the ring node runs on clk, and so does the host
  wire host_clk = test_mode ? clk : ring_clk;

  ring_host host (
    .ring_clk       (host_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // ----------------------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------------------

  string       test;
  int unsigned seed;
  int unsigned xorshift;
  int          errors;
  int          error_prints;
  int          cyc;
  real         clk_half;

  initial begin
    errors       = 0;
    error_prints = 0;
    cyc          = 0;
    clk          = 1'b0;
    ring_clk     = 1'b0;
    rst_n        = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = 16'h0000;
    in_rx        = '0;
    in_tx        = '0;
    in_strobe    = 1'b0;
    in_symbol    = 1'b0;
    in_beam      = 4'h0;
  end

  task automatic fail(input string message);
    errors++;
    if (error_prints < 60) begin
      error_prints++;
      $display("ERROR %s cycle %0d @ %0.1f ns: %s", test, cyc, $realtime, message);
    end
  endtask

  function automatic int unsigned random32();
    xorshift = xorshift ^ (xorshift << 13);
    xorshift = xorshift ^ (xorshift >> 17);
    xorshift = xorshift ^ (xorshift << 5);
    return xorshift;
  endfunction

  function automatic int unsigned uniform(input int unsigned count);
    return random32() % count;
  endfunction

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8138;
    clk_half = period_ns / 2.0;
    forever #(clk_half) clk = ~clk;
  end

  // The ring clock starts at an odd offset, since the two clocks are unrelated
  initial begin
    #3.37;
    forever #5.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk) cyc <= cyc + 1;

  // ----------------------------------------------------------------------------
  // Sample driver and residual checker
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0]      cycle;
    logic [3:0][31:0] rx;
    logic [1:0][31:0] tx;
    logic             symbol;
    logic [3:0]       beam;
    logic [3:0][31:0] residual;
    logic             check;
    logic [15:0]      index;
  } strobe_t;

  typedef struct packed {
    logic [31:0]      cycle;
    logic [3:0][31:0] residual;
    logic             symbol;
    logic             check;
    logic             optional;
    logic [15:0]      index;
  } expect_t;

  strobe_t  strobes[$];
  expect_t  expected[$];
  bit       idle_noise;
  bit       check_outputs;
  int       accept_from;
  int       maybe_from;
  int       flush_at;
  int       last_target;
  int       max_latency;
  int       max_symbol_latency;
  int       residuals_checked;
  int       symbol_starts_checked;
  int       strobes_driven;
  longint   observed_power[4][MAX_STROBES];

  // What out_residual shows while out_strobe is low
  localparam int HOLD_NONE = 0;
  localparam int HOLD_ZERO = 1;
  localparam int HOLD_LAST = 2;

  int           hold_kind;
  int           zero_from;
  logic [127:0] last_residual;

  // Throughput window of the workload
  bit       measure;
  int       measure_first;
  int       measure_last;
  int       measure_count;
  realtime  measure_start_ns;
  realtime  measure_end_ns;

  initial begin
    idle_noise            = 1'b1;
    check_outputs         = 1'b0;
    accept_from           = NEVER;
    maybe_from            = NEVER;
    flush_at              = -1;
    last_target           = -100;
    max_latency           = 0;
    max_symbol_latency    = 0;
    residuals_checked     = 0;
    symbol_starts_checked = 0;
    strobes_driven        = 0;
    hold_kind             = HOLD_NONE;
    zero_from             = -1;
    last_residual         = '0;
    measure               = 1'b0;
    measure_first         = -1;
    measure_last          = -1;
    measure_count         = 0;
    measure_start_ns      = 0;
    measure_end_ns        = 0;
  end

  function automatic longint power_of(input logic [31:0] word);
    longint re;
    longint im;
    re = longint'($signed(word[31:16]));
    im = longint'($signed(word[15:0]));
    return re * re + im * im;
  endfunction

  always @(negedge clk) begin
    expect_t head;
    strobe_t next;
    int      latency;
    string   note;

    // outputs of this cycle
    if (flush_at >= 0 && cyc >= flush_at) begin
      expected.delete();
      flush_at = -1;
    end
    while (expected.size() > 0 && expected[0].optional && int'(expected[0].cycle) + LATENCY < cyc)
      void'(expected.pop_front());
    if (zero_from >= 0 && cyc >= zero_from) begin
      hold_kind = HOLD_ZERO;
      zero_from = -1;
    end
    if (check_outputs) begin
      if (out_strobe === 1'b1) begin
        if (expected.size() > 0 && expected[0].optional && int'(expected[0].cycle) + LATENCY != cyc)
          void'(expected.pop_front());
        if (expected.size() == 0) begin
          fail("out_strobe high with no accepted strobe 23 cycles before (Interface 3, 6)");
        end else begin
          head    = expected.pop_front();
          latency = cyc - int'(head.cycle);
          if (latency > max_latency) max_latency = latency;
          if (head.symbol && latency > max_symbol_latency) max_symbol_latency = latency;
          if (latency != LATENCY) begin
            fail($sformatf("residual of the strobe in cycle %0d left after %0d cycles, expected %0d (Interface 3)",
                           head.cycle, latency, LATENCY));
          end
          if (measure) begin
            if (measure_first < 0) measure_first = cyc;
            measure_last = cyc;
            measure_count++;
            measure_end_ns = $realtime;
          end
          if (out_symbol !== head.symbol)
            fail($sformatf("out_symbol %b with the residual of the strobe in cycle %0d, expected %b (Interface 3)",
                           out_symbol, head.cycle, head.symbol));
          if (head.check) begin
            note = "";
            if (head.symbol) note = ", first of a symbol";
            for (int c = 0; c < 4; c++) begin
              if (out_residual[32 * c +: 32] !== head.residual[c])
                fail($sformatf("chain %0d residual %08h of strobe %0d (cycle %0d), model %08h%s (Specification 2.2 to 2.5)",
                               c, out_residual[32 * c +: 32], head.index, head.cycle, head.residual[c], note));
              if (int'(head.index) < MAX_STROBES)
                observed_power[c][head.index] = power_of(out_residual[32 * c +: 32]);
            end
            residuals_checked++;
            if (head.symbol) symbol_starts_checked++;
          end
        end
        last_residual = out_residual;
        hold_kind     = HOLD_LAST;
      end else if (out_strobe !== 1'b0) begin
        fail("out_strobe unknown after reset (Interface 3)");
      end else begin
        if (out_symbol !== 1'b0)
          fail($sformatf("out_symbol %b while out_strobe is low (Interface 3)", out_symbol));
        if (hold_kind == HOLD_LAST && zero_from < 0 && out_residual !== last_residual)
          fail($sformatf("out_residual changed to %032h between strobes, last residual %032h (Interface 3)",
                         out_residual, last_residual));
        if (hold_kind == HOLD_ZERO && out_residual !== '0)
          fail($sformatf("out_residual %032h after rst_n and before the first residual, expected the cleared value 0 (Interface 3, 6)",
                         out_residual));
        if (expected.size() > 0 && !expected[0].optional && cyc - int'(expected[0].cycle) > LATENCY + 8) begin
          head = expected.pop_front();
          fail($sformatf("no residual for the strobe in cycle %0d (Interface 3)", head.cycle));
        end
      end
    end

    // inputs of this cycle
    if (strobes.size() > 0 && int'(strobes[0].cycle) < cyc) begin
      next = strobes.pop_front();
      fail($sformatf("testbench could not drive the strobe planned for cycle %0d", next.cycle));
    end
    if (strobes.size() > 0 && int'(strobes[0].cycle) == cyc) begin
      next      = strobes.pop_front();
      in_strobe = 1'b1;
      in_symbol = next.symbol;
      in_beam   = next.beam;
      in_rx     = next.rx;
      in_tx     = next.tx;
      strobes_driven++;
      if (measure && measure_start_ns == 0) measure_start_ns = $realtime;
      if (cyc >= maybe_from) begin
        head.cycle    = cyc;
        head.residual = next.residual;
        head.symbol   = next.symbol;
        head.check    = next.check && cyc >= accept_from;
        head.optional = cyc < accept_from;
        head.index    = next.index;
        expected.push_back(head);
      end
    end else begin
      in_strobe = 1'b0;
      if (idle_noise) begin
        in_symbol = random32() % 2 == 0;
        in_beam   = 4'(random32());
        in_rx     = {random32(), random32(), random32(), random32()};
        in_tx     = {random32(), random32()};
      end
    end
  end

  // Plans one strobe. A strobe that follows the previous one in the same
  // block comes exactly ten cycles later; any other comes at least eleven
  // cycles later, so that the update timing sees a gap.
  task automatic plan_strobe(input strobe_t item, input bit follows, input int at);
    int target;
    if (at > 0)
      target = at;
    else if (follows)
      target = last_target + 10;
    else
      target = (cyc + 3 > last_target + 11) ? cyc + 3 : last_target + 11;
    item.cycle  = target;
    last_target = target;
    strobes.push_back(item);
  endtask

  task automatic wait_strobes_sent();
    while (strobes.size() > 0) @(negedge clk);
  endtask

  task automatic wait_drained();
    wait_strobes_sent();
    repeat (LATENCY + 4) @(negedge clk);
  endtask

  // Strobes that no model describes: random data, checked for timing only
  task automatic random_strobes(input int count, input bit symbols);
    strobe_t item;
    for (int i = 0; i < count; i++) begin
      item.rx       = {random32(), random32(), random32(), random32()};
      item.tx       = {random32(), random32()};
      item.symbol   = symbols && uniform(12) == 0;
      item.beam     = 4'(uniform(16));
      item.residual = '0;
      item.check    = 1'b0;
      item.index    = 0;
      plan_strobe(item, i > 0, 0);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  int rst_fall;
  int rst_rise;

  initial begin
    rst_fall = 0;
    rst_rise = 0;
  end

  // Holds rst_n low for cycles clocks from the next falling clock edge. The
  // effect starts within 4 cycles, so residuals due before then may still
  // leave and none after. Strobes from 240 cycles after the rising edge may
  // be accepted before the 272 cycles after which they must be. The cleared
  // output registers reach the east pins 8 cycles after the falling edge.
  task automatic sample_reset(input int cycles);
    @(negedge clk);
    rst_n       = 1'b0;
    rst_fall    = cyc;
    accept_from = NEVER;
    maybe_from  = NEVER;
    flush_at    = cyc + 5;
    hold_kind   = HOLD_NONE;
    zero_from   = cyc + 8;
    repeat (cycles) @(negedge clk);
    rst_n       = 1'b1;
    rst_rise    = cyc;
    accept_from = cyc + READY_CYCLES;
    maybe_from  = cyc + READY_CYCLES - 32;
    if ($test$plusargs("trace_reset")) $display("rst_n low in cycles %0d to %0d", rst_fall, rst_rise - 1);
  endtask

  task automatic bring_up();
    fork
      host.reset(6);
    join_none
    repeat (RESET_CYCLES) @(negedge clk);
    check_outputs = 1'b1;
    sample_reset(12);
    wait (ring_rst_n === 1'b1);
    host.check_enable = 1'b1;
    while (cyc < rst_rise + READY_CYCLES) @(negedge clk);
    last_target = cyc;
  endtask

  // ----------------------------------------------------------------------------
  // Ring accesses
  // ----------------------------------------------------------------------------

  function automatic string status_name(input logic [7:0] status);
    case (status)
      8'h00:   return "none";
      DONE:    return "done";
      BUSY:    return "busy";
      ERROR:   return "error";
      default: return $sformatf("%02h", status);
    endcase
  endfunction

  task automatic ring_access(input bit write, input int target, input logic [7:0] address,
                             input logic [31:0] wdata, output logic [31:0] rdata, output logic [7:0] status);
    host.lock_ring();
    host.access(write, target, address, wdata, rdata, status);
    host.unlock_ring();
  endtask

  task automatic expect_write(input int target, input logic [7:0] address, input logic [31:0] data,
                              input logic [7:0] expect_status, input string where);
    logic [31:0] rdata;
    logic [7:0]  status;
    ring_access(1'b1, target, address, data, rdata, status);
    if (status !== expect_status)
      fail($sformatf("write %08h to %0d/%02h answered %s, expected %s (%s)", data, target, address,
                     status_name(status), status_name(expect_status), where));
  endtask

  task automatic expect_read(input int target, input logic [7:0] address, input logic [31:0] data,
                             input logic [31:0] mask, input logic [7:0] expect_status, input string where);
    logic [31:0] rdata;
    logic [7:0]  status;
    ring_access(1'b0, target, address, READ_PATTERN, rdata, status);
    if (status !== expect_status)
      fail($sformatf("read of %0d/%02h answered %s, expected %s (%s)", target, address,
                     status_name(status), status_name(expect_status), where));
    else if (status == DONE && (rdata & mask) !== (data & mask))
      fail($sformatf("read of %0d/%02h gave %08h, expected %08h under mask %08h (%s)", target, address,
                     rdata, data, mask, where));
  endtask

  task automatic read_value(input int target, input logic [7:0] address, output logic [31:0] data,
                            output logic [7:0] status);
    ring_access(1'b0, target, address, READ_PATTERN, data, status);
  endtask

  // ----------------------------------------------------------------------------
  // Vector scripts
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic [7:0]        op;
    logic [11:0][31:0] arg;
    logic [63:0]       wide;
  } line_t;

  line_t  script[$];
  int     section_start[string];
  int     play_generation;
  bit     in_block;
  int     section_strobes;

  initial begin
    play_generation = 0;
    in_block        = 1'b0;
    section_strobes = 0;
  end

  task automatic load_script(input string path);
    int          file;
    int          count;
    int          lanes;
    string       line;
    string       name;
    line_t       item;
    logic [31:0] a [12];
    logic [63:0] wide;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 1 || line[0] == "#") continue;
      item = '0;
      item.op = line[0];
      for (int i = 0; i < 12; i++) a[i] = 0;
      wide  = 0;
      count = 0;
      case (line[0])
        "L": begin
          count = $sscanf(line, "L %d", lanes);
          if (lanes != LANES)
            fail($sformatf("%s was generated for LANES = %0d, the testbench is set for %0d", path, lanes, LANES));
        end
        "B": begin
          count = $sscanf(line, "B %s", name);
          section_start[name] = script.size();
        end
        "H": count = $sscanf(line, "H %s", name);
        "W": count = $sscanf(line, "W %d %h %h %d", a[0], a[1], a[2], a[3]);
        "R": count = $sscanf(line, "R %d %h %h %h %d", a[0], a[1], a[2], a[3], a[4]);
        "S": count = $sscanf(line, "S %h %h %h %h %h %h %d %h %h %h %h %h", a[0], a[1], a[2], a[3], a[4],
                             a[5], a[6], a[7], a[8], a[9], a[10], a[11]);
        "G": count = $sscanf(line, "G %d", a[0]);
        "P": count = $sscanf(line, "P %d %d %d %h", a[0], a[1], a[2], wide);
        "E": count = 1;
        default: fail($sformatf("%s: unknown line '%s'", path, line));
      endcase
      if (count < 1) fail($sformatf("%s: unreadable line '%s'", path, line));
      for (int i = 0; i < 12; i++) item.arg[i] = a[i];
      item.wide = wide;
      if (line[0] != "L" && line[0] != "B") script.push_back(item);
    end
    $fclose(file);
  endtask

  // Plays one section. The first strobe comes exactly at first_cycle if it
  // is given, and the hook task runs at an H line. A reset in mid-section
  // stops it by moving on the play generation.
  task automatic play_section(input string name, input int first_cycle);
    int          generation;
    int          index;
    int          strobe_index;
    bit          follows;
    bit          first;
    strobe_t     item;
    line_t       line;
    longint      sum;
    logic [31:0] rdata;
    logic [7:0]  status;
    int          return_index[$];
    string       hook_name;
    if (!section_start.exists(name)) begin
      fail($sformatf("no section %s in the vectors", name));
      return;
    end
    generation   = play_generation;
    index        = section_start[name];
    strobe_index = 0;
    follows      = 1'b0;
    first        = 1'b1;
    while (index < script.size() && generation == play_generation) begin
      line = script[index];
      index++;
      if (line.op == "E") begin
        if (return_index.size() == 0) break;
        index = return_index.pop_back();
        continue;
      end
      if (line.op != "S" && follows) begin
        follows  = 1'b0;
        in_block = 1'b0;
      end
      case (line.op)
        "S": begin
          item.rx       = {line.arg[3], line.arg[2], line.arg[1], line.arg[0]};
          item.tx       = {line.arg[5], line.arg[4]};
          item.symbol   = line.arg[6][0];
          item.beam     = line.arg[7][3:0];
          item.residual = {line.arg[11], line.arg[10], line.arg[9], line.arg[8]};
          item.check    = 1'b1;
          item.index    = 16'(strobe_index);
          if (first && first_cycle > 0)
            while (cyc < first_cycle - 20) @(negedge clk);
          plan_strobe(item, follows, first && first_cycle > 0 ? first_cycle : 0);
          first    = 1'b0;
          follows  = 1'b1;
          in_block = 1'b1;
          strobe_index++;
          section_strobes = strobe_index;
          // stay a few strobes ahead of the driver
          while (strobes.size() > 4 && generation == play_generation) @(negedge clk);
        end
        "G": begin
          wait_strobes_sent();
          repeat (line.arg[0]) @(negedge clk);
        end
        "W": begin
          wait_drained();
          expect_write(int'(line.arg[0]), line.arg[1][7:0], line.arg[2], line.arg[3][7:0],
                       $sformatf("%s line %0d, Interface 5 and 7", name, index - section_start[name]));
        end
        "R": begin
          wait_drained();
          expect_read(int'(line.arg[0]), line.arg[1][7:0], line.arg[2], line.arg[3], line.arg[4][7:0],
                      $sformatf("%s line %0d, Interface 5 and 7", name, index - section_start[name]));
        end
        "P": begin
          wait_drained();
          sum = 0;
          for (int i = int'(line.arg[1]); i < int'(line.arg[2]) && i < MAX_STROBES; i++)
            sum += observed_power[line.arg[0]][i];
          if (sum != longint'(line.wide))
            fail($sformatf("chain %0d residual power over strobes %0d to %0d is %0d, model %0d (Specification 2.3)",
                           line.arg[0], line.arg[1], line.arg[2] - 1, sum, line.wide));
          else
            $display("chain %0d residual power over strobes %0d to %0d: %0d", line.arg[0], line.arg[1],
                     line.arg[2] - 1, sum);
        end
        "H": begin
          wait_drained();
          hook_name = hook_section();
          if (hook_name != "" && !section_start.exists(hook_name))
            fail($sformatf("no section %s in the vectors", hook_name));
          else if (hook_name != "") begin
            return_index.push_back(index);
            index = section_start[hook_name];
          end
        end
        default: ;
      endcase
    end
    if (generation == play_generation) begin
      in_block = 1'b0;
      wait_drained();
    end
  endtask

  task automatic play_file(input string path, input string names[$]);
    load_script(path);
    foreach (names[i]) play_section(names[i], 0);
  endtask

  // ----------------------------------------------------------------------------
  // Hook inside the vectors
  // ----------------------------------------------------------------------------

  // Register checks after BIST or a reset, played between the first strobes
  // after the clear and the configuration
  function automatic string hook_section();
    if (test == "bist")
      return "after_bist";
    if (test == "rst" || test == "reset_min")
      return "reset_values";
    return "";
  endfunction

  // ----------------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------------

  // Sustained traffic on all chains, for throughput, latency and power
  task automatic run_workload();
    bring_up();
    idle_noise = 1'b0;
    load_script("tests/cases/workload.vec");
    measure = 1'b1;
    play_section("workload", 0);
    measure = 1'b0;
    if (measure_count > 1)
      $display("FIGURE cycles_per_sample %0.2f",
               real'(measure_last - measure_first) / real'(measure_count - 1));
    else
      fail("no residuals measured in the workload");
    $display("FIGURE workload_start_ns %0.1f", measure_start_ns);
    $display("FIGURE workload_end_ns %0.1f", measure_end_ns);
  endtask

  // Taps read back after a symbol at loop delays 0, 1 and 255, then saturation
  task automatic run_taps();
    bring_up();
    load_script("tests/cases/taps.vec");
    play_section("taps", 0);
    play_section("extremes", 0);
  endtask

  // Residuals right after a DELAY change, then a TAP_DATA write right after
  // disabling a chain that adapts to random strobes. Updates still in flight
  // must not overwrite the written tap, which is the last one an update
  // sweep writes (k = 0).
  task automatic run_delay_change();
    logic [31:0] written [4];
    logic [15:0] tags [3];
    logic [63:0] answer;

    bring_up();
    load_script("tests/cases/taps.vec");
    play_section("delay_change", 0);

    for (int c = 0; c < 4; c++) begin
      written[c] = 32'h2468_0000 | 32'(16'h1111 * (c + 1));
      expect_write(c, TAP_INDEX, c % 2 == 0 ? 0 : TAPS, DONE, "TAP_INDEX");
      expect_write(c, CTRL, 3, DONE, "CTRL");
    end
    random_strobes(400, 1'b0);
    repeat (100) @(negedge clk);

    // disable, write and read back in back-to-back frames
    for (int c = 0; c < 4; c++) begin
      host.lock_ring();
      host.issue(host.frame_bytes(8'h00, 8'h80 | 8'(c), CTRL, 32'h0), 8, tags[0]);
      host.issue(host.frame_bytes(8'h00, 8'h80 | 8'(c), TAP_DATA, written[c]), 8, tags[1]);
      host.issue(host.frame_bytes(8'h00, 8'(c), TAP_DATA, READ_PATTERN), 8, tags[2]);
      for (int i = 0; i < 3; i++) begin
        host.collect(tags[i], answer);
        if (answer[7:0] !== DONE)
          fail($sformatf("chain %0d frame %0d of disable, TAP_DATA write and read answered %s, expected done (Interface 4.3, 7.2)",
                         c, i, status_name(answer[7:0])));
        else if (i == 2 && answer[39:8] !== written[c])
          fail($sformatf("chain %0d TAP_DATA read right after a disable and a write gave %08h, expected %08h (Interface 7.4)",
                         c, answer[39:8], written[c]));
      end
      host.unlock_ring();
      repeat (50) @(negedge clk);
    end
    if (strobes.size() == 0) fail("strobes ended before the disables");
    wait_drained();
    for (int c = 0; c < 4; c++)
      expect_read(c, TAP_DATA, written[c], '1, DONE, "TAP_DATA kept while disabled (Interface 7.4)");
  endtask

  // Held beam, beam changes, symbol starts and the announcement rule
  task automatic run_beams();
    bring_up();
    load_script("tests/cases/beams.vec");
    play_section("held_beam", 0);
    play_section("announcement", 0);
    play_section("banks", 0);
  endtask

  // Convergence from zero-mean noise
  task automatic run_converge();
    bring_up();
    load_script("tests/cases/converge.vec");
    play_section("converge", 0);
  endtask

  // ----------------------------------------------------------------------------
  // Ring protocol, register map and conflicts
  // ----------------------------------------------------------------------------

  localparam int TEST_RESET = 320;

  task automatic run_ring();
    logic [63:0] bytes [$];
    logic [15:0] tags  [$];
    logic [63:0] answer;
    logic [63:0] frame;
    logic [15:0] tag;
    logic [31:0] rdata;
    logic [7:0]  status;
    logic [7:0]  reserved [3] = '{8'h08, 8'h40, 8'h78};
    logic [7:0]  hops [4] = '{8'h01, 8'h02, 8'h80, 8'hff};
    int          cuts [3] = '{3, 5, 6};

    bring_up();
    host.idle_noise = 1'b1;

    // register map, unused bits, unmapped addresses and conflicts
    load_script("tests/cases/registers.vec");
    play_section("registers", 0);

    // reserved command bits
    foreach (reserved[i]) begin
      host.lock_ring();
      frame = host.frame_bytes(8'h00, 8'h80 | reserved[i], CTRL, 32'h3);
      host.issue(frame, 8, tag);
      host.collect(tag, answer);
      host.unlock_ring();
      if (answer[7:0] !== ERROR)
        fail($sformatf("command %02h with reserved bits answered %s, expected error (Interface 4.1)",
                       frame[55:48], status_name(answer[7:0])));
    end
    expect_read(0, CTRL, 0, '1, DONE, "write with reserved command bits had no effect (Interface 4.1)");

    // frames for other nodes are forwarded, not executed
    foreach (hops[i]) begin
      host.lock_ring();
      frame = host.frame_bytes(hops[i], 8'h80, CTRL, 32'h3);
      frame[7:0] = 8'h5a;
      host.issue(frame, 8, tag);
      host.collect(tag, answer);
      host.unlock_ring();
    end
    expect_read(0, CTRL, 0, '1, DONE, "frames with a nonzero hop count not executed (Interface 4.2)");

    // back-to-back frames without gaps
    host.lock_ring();
    bytes.delete();
    tags.delete();
    for (int i = 0; i < 24; i++) begin
      case (i % 6)
        0: frame = host.frame_bytes(8'h00, 8'h80 | 8'(i % 4), TAP_INDEX, i);
        1: frame = host.frame_bytes(8'h00, 8'h00 | 8'((i - 1) % 4), TAP_INDEX, READ_PATTERN);
        2: frame = host.frame_bytes(8'h01, 8'h80, CTRL, 3);
        3: frame = host.frame_bytes(8'h00, 8'h80 | 8'(i % 4), BANK_LO, 32'hc0de_0000 + i);
        4: frame = host.frame_bytes(8'h00, 8'h00 | 8'((i - 1) % 4), BANK_LO, READ_PATTERN);
        default: frame = host.frame_bytes(8'h00, 8'h04, SEQ_STATUS, READ_PATTERN);
      endcase
      host.issue(frame, 8, tag);
      bytes.push_back(frame);
      tags.push_back(tag);
    end
    foreach (tags[i]) begin
      host.collect(tags[i], answer);
      if (bytes[i][63:56] == 8'h00 && answer[7:0] !== DONE)
        fail($sformatf("back-to-back frame %0d answered %s, expected done (Interface 4.1, 4.3)", i,
                       status_name(answer[7:0])));
      else if (i % 6 == 1 && answer[39:8] !== 32'(i - 1))
        fail($sformatf("back-to-back read of TAP_INDEX gave %08h, expected %08h", answer[39:8], i - 1));
      else if (i % 6 == 4 && answer[39:8] !== 32'hc0de_0000 + 32'(i - 1))
        fail($sformatf("back-to-back read of BANK_LO gave %08h, expected %08h", answer[39:8],
                       32'hc0de_0000 + i - 1));
    end
    for (int i = 1; i < tags.size(); i++)
      if (host.frame_start[tags[i]] != host.frame_start[tags[i - 1]] + 8)
        fail("testbench left a gap between back-to-back frames");
    host.unlock_ring();

    // a frame cut by the next one is forwarded and not executed
    foreach (cuts[i]) begin
      host.lock_ring();
      frame = host.frame_bytes(8'h00, 8'h83, CTRL, 32'h3);
      host.issue(frame, cuts[i], tag);
      frame = host.frame_bytes(8'h00, 8'h03, CTRL, READ_PATTERN);
      host.issue(frame, 8, tag);
      host.collect(tag, answer);
      host.unlock_ring();
      if (answer[7:0] !== DONE || answer[39:8] !== 32'h0)
        fail($sformatf("read after a frame cut at byte %0d answered %s with %08h, expected done with 0 (Interface 4.2)",
                       cuts[i], status_name(answer[7:0]), answer[39:8]));
    end

    host.idle(40);

    // Scan test mode with scan_en low: the ring runs on clk with the same
    // forwarding, and both resets act without their synchronizers
    host.check_enable = 1'b0;
    host.lock_ring();
    fork
      sample_reset(12);
    join_none
    @(negedge clk);
    test_mode = 1'b1;
    host.reset(8);
    host.check_enable = 1'b1;
    host.idle(20);
    foreach (hops[i]) begin
      frame = host.frame_bytes(hops[i], 8'h80, CTRL, 32'h3 + i);
      host.issue(frame, 8, tag);
    end
    frame = host.frame_bytes(8'h00, 8'h04, SEQ_STATUS, READ_PATTERN);
    host.issue(frame, 8, tag);
    frame = host.frame_bytes(8'h00, 8'h84, 8'h20, 32'h0);
    host.issue(frame, 8, tag);
    host.collect(tag, answer);
    host.idle(30);
    host.unlock_ring();
    $display("ring: %0d frames, %0d forwarded bytes checked", host.frames_sent, host.bytes_checked);

    // In test_mode rst_n acts without its synchronizer. Strobes while it is
    // low are ignored, and strobes after the clear come out 23 cycles later.
    // The open clock gates of test_mode leave the residual values
    // unspecified, so only the strobes and markers are checked.
    fork
      sample_reset(TEST_RESET);
    join_none
    wait (rst_n === 1'b0);
    random_strobes(TEST_RESET / 10 - 2, 1'b1);
    wait (rst_n === 1'b1);
    while (cyc < rst_rise + READY_CYCLES) @(negedge clk);
    random_strobes(24, 1'b1);
    wait_drained();
  endtask

  // ----------------------------------------------------------------------------
  // BIST
  // ----------------------------------------------------------------------------

  task automatic run_bist();
    logic [31:0] rdata;
    logic [7:0]  status;
    logic [63:0] frame;
    logic [63:0] answer;
    logic [15:0] tag;
    int          start_cycle;
    int          done_cycle;
    int          polls;
    int          bist_cycles;
    int          busy;
    bit          done;
    bit          seen_running;

    bring_up();
    load_script("tests/cases/fresh.vec");
    play_section("fill", 0);

    // refused while a chain runs
    expect_write(GLOBAL, BIST_CTRL, 1, BUSY, "BIST start while chains are enabled (Interface 7.2)");
    expect_read(GLOBAL, BIST_STATUS, 0, 32'h0000_ff03, DONE, "BIST not started (Interface 7.2)");
    for (int c = 0; c < 4; c++)
      expect_write(c, CTRL, 0, DONE, "CTRL disable");

    // start
    host.lock_ring();
    frame = host.frame_bytes(8'h00, 8'h84, BIST_CTRL, 32'h1);
    host.issue(frame, 8, tag);
    wait (host.frame_started[tag]);
    start_cycle = cyc;
    host.collect(tag, answer);
    host.unlock_ring();
    if (answer[7:0] !== DONE)
      fail($sformatf("BIST start with every chain disabled answered %s (Interface 5.2)", status_name(answer[7:0])));

    // strobes during BIST are not accepted
    accept_from = NEVER;
    maybe_from  = NEVER;
    random_strobes(150, 1'b0);

    // accesses while BIST runs
    expect_read(GLOBAL, BIST_STATUS, 32'h1, 32'h0000_ff03, DONE, "BIST_STATUS running (Interface 5.2)");
    expect_read(0, STATUS, 0, 0, BUSY, "chain register read while BIST runs (Interface 7.2)");
    expect_write(1, CTRL, 3, BUSY, "CTRL.enable write while BIST runs (Interface 7.2)");
    expect_write(2, DELAY, 8'h55, BUSY, "chain register write while BIST runs (Interface 7.2)");
    expect_write(3, BANK_CMD, 1, BUSY, "BANK_CMD while BIST runs (Interface 7.2)");
    expect_write(GLOBAL, BIST_CTRL, 1, BUSY, "BIST start while BIST runs (Interface 7.2)");
    expect_read(GLOBAL, SEQ_STATUS, 0, 0, DONE, "global register read while BIST runs");

    // Poll for done. The memory clear that follows the test answers busy.
    done  = 0;
    polls = 0;
    busy  = 0;
    seen_running = 0;
    while (!done && polls < 400) begin
      read_value(GLOBAL, BIST_STATUS, rdata, status);
      polls++;
      if (status === BUSY) begin
        busy++;
      end else if (status !== DONE) begin
        fail($sformatf("BIST_STATUS poll answered %s (Interface 5.2)", status_name(status)));
      end else if (rdata[1]) begin
        done       = 1;
        done_cycle = cyc;
        if (rdata[0]) fail("BIST_STATUS shows running and done together (Interface 5.2)");
        if (rdata[15:8] !== 8'h00)
          fail($sformatf("BIST reports fail flags %08b on a fault-free design (Interface 5.2)", rdata[15:8]));
      end else if (rdata[0]) begin
        seen_running = 1;
      end else begin
        fail("BIST_STATUS shows neither running nor done after an accepted start (Interface 5.2)");
      end
    end
    if (!done) fail("BIST never reported done");
    if (!seen_running) fail("BIST_STATUS never showed running (Interface 5.2)");
    $display("bist: %0d polls, %0d answered busy", polls, busy);
    wait_strobes_sent();

    polls = 0;
    do begin
      read_value(GLOBAL, BIST_CYCLES, rdata, status);
      polls++;
    end while (status === BUSY && polls < 20);
    bist_cycles = int'(rdata[15:0]);
    if (status !== DONE) fail($sformatf("BIST_CYCLES read answered %s", status_name(status)));
    $display("FIGURE bist_cycles %0d", bist_cycles);
    if (bist_cycles < BIST_OPS || bist_cycles > BIST_LIMIT)
      fail($sformatf("BIST_CYCLES %0d outside %0d to %0d (Specification 5)", bist_cycles, BIST_OPS, BIST_LIMIT));
    if (done && bist_cycles > done_cycle - start_cycle)
      fail($sformatf("BIST_CYCLES %0d longer than the %0d cycles from start frame to done", bist_cycles,
                     done_cycle - start_cycle));
    expect_read(GLOBAL, BIST_STATUS, 32'h2, '1, DONE, "BIST_STATUS done and pass after the run (Interface 5.2)");

    // chains ready again, configuration kept, memories cleared
    for (int c = 0; c < 4; c++) begin
      polls = 0;
      do begin
        read_value(c, STATUS, rdata, status);
        polls++;
      end while ((status !== DONE || !rdata[0]) && polls < 60);
      if (status !== DONE || !rdata[0]) fail($sformatf("chain %0d not ready after BIST (Interface 7.5)", c));
    end
    accept_from = cyc;
    maybe_from  = cyc;
    play_section("fresh", 0);
  endtask

  // ----------------------------------------------------------------------------
  // Reset runs
  // ----------------------------------------------------------------------------

  // Random strobes until a cycle, symbol-free so that the sequencer sees nothing
  task automatic strobes_until(input int stop);
    strobe_t item;
    bit      follows;
    follows = 1'b0;
    while (last_target + 10 < stop) begin
      item.rx       = {random32(), random32(), random32(), random32()};
      item.tx       = {random32(), random32()};
      item.symbol   = 1'b0;
      item.beam     = 4'h4;
      item.residual = '0;
      item.check    = 1'b0;
      item.index    = 0;
      plan_strobe(item, follows, 0);
      follows = 1'b1;
      while (strobes.size() > 2) @(negedge clk);
    end
  endtask

  // Waits for the ring cycle in which byte 6 of a frame is sampled
  task automatic wait_byte(input logic [15:0] tag, input int position);
    wait (host.frame_started[tag]);
    while (host.cycle < host.frame_start[tag] + position + 1) @(posedge ring_clk);
  endtask

  // rst_n alone in mid-traffic, with ring accesses in every phase
  localparam int LONG_RESET = 2000;

  task automatic run_rst();
    logic [63:0] frame;
    logic [63:0] answer;
    logic [63:0] frame2;
    logic [63:0] answer2;
    logic [63:0] answer3;
    logic [63:0] answer4;
    logic [15:0] tag;
    logic [15:0] tag2;
    logic [15:0] tag3;
    logic [15:0] tag4;
    int          rise;
    int          stop;
    int          first;

    bring_up();
    load_script("tests/cases/fresh.vec");
    load_script("tests/cases/reset_values.vec");
    fork
      play_section("fill", 0);
    join_none
    wait (in_block && section_strobes > 150);

    // a read in flight when rst_n falls
    host.lock_ring();
    frame = host.frame_bytes(8'h00, 8'h01, STATUS, READ_PATTERN);
    host.issue(frame, 8, tag);
    wait_byte(tag, 6);
    repeat (2) @(negedge clk);
    play_generation++;
    strobes.delete();
    in_block = 1'b0;
    fork
      sample_reset(LONG_RESET);
    join_none
    host.collect(tag, answer);
    if (answer[7:0] !== DONE && answer[7:0] !== BUSY)
      fail($sformatf("read in flight at rst_n answered %s (Interface 7.1)", status_name(answer[7:0])));
    else if (answer[7:0] === DONE && answer[9:8] !== 2'b11)
      fail($sformatf("read of STATUS in flight at rst_n answered done with %08h, not a ready and enabled chain (Interface 4.1)",
                     answer[39:8]));
    host.unlock_ring();
    wait (rst_n === 1'b0);
    rise = rst_fall + LONG_RESET;
    fork
      strobes_until(rise + 240);
    join_none

    // accesses while rst_n is low
    expect_read(1, STATUS, 0, 0, BUSY, "chain read while rst_n is low (Interface 7.1)");
    expect_read(GLOBAL, BIST_STATUS, 0, 0, BUSY, "global read while rst_n is low (Interface 7.1)");
    host.lock_ring();
    frame  = host.frame_bytes(8'h00, 8'h81, CTRL, 32'h3);
    frame2 = host.frame_bytes(8'h00, 8'h02, DELAY, READ_PATTERN);
    host.issue(frame, 8, tag);
    host.issue(frame2, 8, tag2);
    host.collect(tag, answer);
    host.collect(tag2, answer2);
    frame = host.frame_bytes(8'h03, 8'h80, CTRL, 32'h3);
    host.issue(frame, 8, tag);
    host.collect(tag, answer);
    host.unlock_ring();
    if (answer[7:0] !== 8'h00) fail("frame for another node changed while rst_n is low (Interface 7.1)");
    if (answer2[7:0] !== BUSY)
      fail($sformatf("back-to-back read while rst_n is low answered %s, expected busy (Interface 7.1)",
                     status_name(answer2[7:0])));
    if (cyc > rise - 200) fail("testbench spent too long while rst_n was low");

    fork
      // A write pending across the rising edge, then back-to-back frames
      // whose byte 6 arrives in the first ring cycles after it and during the
      // clear
      begin
        while (cyc < rise - 170) @(negedge clk);
        host.lock_ring();
        frame = host.frame_bytes(8'h00, 8'h80, DELAY, 32'h5a);
        host.issue(frame, 8, tag);
        frame = host.frame_bytes(8'h00, 8'h02, STATUS, READ_PATTERN);
        host.issue(frame, 8, tag2);
        frame = host.frame_bytes(8'h00, 8'h04, SEQ_STATUS, READ_PATTERN);
        host.issue(frame, 8, tag3);
        frame = host.frame_bytes(8'h00, 8'h84, BIST_CTRL, 32'h1);
        host.issue(frame, 8, tag4);
        wait_byte(tag, 6);
        stop = cyc;
        wait_byte(tag2, 6);
        first = cyc;
        host.collect(tag, answer);
        host.collect(tag2, answer2);
        host.collect(tag3, answer3);
        host.collect(tag4, answer4);
        host.unlock_ring();
        $display("rst: pending write with byte 6 %0d cycles before the rising edge, next frame %0d cycles after it",
                 rise - stop, first - rise);
        if (stop < rise && answer[7:0] !== BUSY)
          fail($sformatf("write pending across the end of rst_n answered %s, expected busy (Interface 6.2, 7.1)",
                         status_name(answer[7:0])));
        if (answer2[7:0] !== BUSY)
          fail($sformatf("chain read in the first cycles after rst_n answered %s, expected busy (Interface 7.1)",
                         status_name(answer2[7:0])));
        if (answer3[7:0] !== BUSY)
          fail($sformatf("global read during the memory clear answered %s, expected busy (Interface 7.1)",
                         status_name(answer3[7:0])));
        if (answer4[7:0] !== BUSY)
          fail($sformatf("BIST start during the memory clear answered %s, expected busy (Interface 7.2)",
                         status_name(answer4[7:0])));
      end

      // the first ring access after the clear is executed
      begin
        while (cyc < rise + READY_CYCLES - 70) @(negedge clk);
        expect_read(3, STATUS, 1, NO_BANK, DONE, "first ring access after the clear (Interface 7.1)");
      end

      // the first strobe at 272 cycles is accepted
      play_section("fresh", rise + READY_CYCLES);
    join
  endtask

  // ring_rst_n alone in mid-traffic. Frames whose first byte is sampled at
  // one of the first 3 edges after the rising edge are not executed.
  task automatic run_ring_rst();
    logic [63:0] frame;
    logic [63:0] answer;
    logic [15:0] tag;
    logic [31:0] rdata;
    logic [7:0]  status;

    bring_up();
    host.idle_noise = 1'b1;
    load_script("tests/cases/fresh.vec");
    fork
      play_section("fill", 0);
    join_none
    wait (in_block && section_strobes > 20);
    host.lock_ring();

    // a frame cut by the reset gets no answer
    frame = host.frame_bytes(8'h00, 8'h80, BANK_LO, 32'h7);
    host.issue(frame, 8, tag);
    wait_byte(tag, 3);
    host.reset(RING_RESET);

    // Frames start in the cycle in which ring_rst_n rises and up to 3 cycles
    // later. The fourth is the first whose byte 0 is sampled after the reset
    // has ended, and a long reset comes before the last one.
    for (int offset = 0; offset <= 4; offset++) begin
      int length;
      int delay;
      length = offset == 3 ? 40 : RING_RESET;
      delay  = offset == 4 ? 3 : offset;
      host.idle(1);
      frame = host.frame_bytes(8'h00, 8'h80 | 8'(offset % 4), BANK_LO, 32'h5ee0 + offset);
      host.issue_at(frame, 8, host.cycle + 1 + length + delay, tag);
      host.reset(length);
      host.idle(24);
      host.collect(tag, answer);
      if (delay == 3 && answer[7:0] !== DONE)
        fail($sformatf("frame sampled first at the fourth edge after ring_rst_n rises answered %s, expected done (Interface 6, 7.1)",
                       status_name(answer[7:0])));
      host.unlock_ring();
      read_value(offset % 4, BANK_LO, rdata, status);
      host.lock_ring();
      if (status !== DONE)
        fail($sformatf("first read after a ring reset answered %s (Interface 7.1)", status_name(status)));
      else if (delay < 3 && rdata == 32'h5ee0 + offset)
        fail($sformatf("frame %0d cycles after ring_rst_n rises was executed (Interface 7.1)", delay));
      else if (delay == 3 && rdata != 32'h5ee0 + offset)
        fail("frame sampled first at the fourth edge after ring_rst_n rises had no effect (Interface 7.1)");

      // an odd or even number of accesses before the next reset
      if (offset % 2 == 0) begin
        host.unlock_ring();
        expect_read(0, DELAY, 1, '1, DONE, "sample-domain register kept through ring_rst_n (Interface 6)");
        host.lock_ring();
      end
    end
    host.reset(RING_RESET);
    host.idle(RING_RESET + 1);
    host.unlock_ring();
    expect_read(1, DELAY, 6, '1, DONE, "sample-domain register kept through ring_rst_n (Interface 6)");
    expect_read(2, CTRL, 3, '1, DONE, "sample-domain register kept through ring_rst_n (Interface 6)");
    wait (!in_block);
  endtask

  // ----------------------------------------------------------------------------
  // Minimum-length resets from a random start state
  // ----------------------------------------------------------------------------

  logic [31:0] kept_ctrl  [4];
  logic [31:0] kept_delay [4];
  logic [31:0] kept_step  [4];
  logic [31:0] kept_cut   [4];

  task automatic random_state();
    for (int c = 0; c < 4; c++) begin
      expect_write(c, CTRL, 0, DONE, "CTRL");
      kept_delay[c] = 32'(uniform(256));
      kept_step[c]  = 32'(uniform(32));
      kept_cut[c]   = 32'(uniform(16));
      expect_write(c, DELAY, kept_delay[c], DONE, "DELAY");
      expect_write(c, STEP, kept_step[c], DONE, "STEP");
      expect_write(c, CUT, kept_cut[c], DONE, "CUT");
      expect_write(c, TAP_INDEX, 32'(uniform(2 * TAPS)), DONE, "TAP_INDEX");
      expect_write(c, TAP_DATA, random32(), DONE, "TAP_DATA");
      expect_write(c, BANK_ADDR, 32'(uniform(256)), DONE, "BANK_ADDR");
      expect_write(c, BANK_LO, random32(), DONE, "BANK_LO");
      expect_write(c, BANK_HI, random32(), DONE, "BANK_HI");
      expect_write(c, BANK_CMD, 1, DONE, "BANK_CMD");
      kept_ctrl[c] = 32'(uniform(4));
      expect_write(c, CTRL, kept_ctrl[c], DONE, "CTRL");
    end
    random_strobes(20 + int'(uniform(60)), 1'b1);
    wait_strobes_sent();
  endtask

  // Traffic runs into the reset, and a ring write is at a random point of
  // its transfer when the reset comes
  task automatic reset_scenario(input int kind, input int number);
    logic [63:0] frame;
    logic [63:0] answer;
    logic [15:0] tag;
    int          offset;
    string       name;
    name = kind == 0 ? "rst_n alone" : kind == 1 ? "ring_rst_n alone" : "both resets";
    $display("reset_min: scenario %0d, %s at minimum length", number, name);
    random_state();
    random_strobes(30, 1'b0);
    host.lock_ring();
    frame = host.frame_bytes(8'h00, 8'h80 | 8'(uniform(4)), TAP_INDEX, 32'h13);
    host.issue(frame, 8, tag);
    repeat (uniform(150)) @(negedge clk);
    if (kind == 1) begin
      host.reset(RING_RESET);
      host.idle(RING_RESET + 1);
      host.collect(tag, answer);
      host.unlock_ring();
      for (int c = 0; c < 4; c++) begin
        expect_read(c, CTRL,  kept_ctrl[c],  '1, DONE, "CTRL kept through ring_rst_n (Interface 6)");
        expect_read(c, DELAY, kept_delay[c], '1, DONE, "DELAY kept through ring_rst_n (Interface 6)");
        expect_read(c, STEP,  kept_step[c],  '1, DONE, "STEP kept through ring_rst_n (Interface 6)");
        expect_read(c, CUT,   kept_cut[c],   '1, DONE, "CUT kept through ring_rst_n (Interface 6)");
      end
      return;
    end
    offset = int'(uniform(40));
    fork
      sample_reset(RESET_CYCLES);
      if (kind == 2) begin
        repeat (offset) @(negedge clk);
        host.reset(RING_RESET);
        host.idle(RING_RESET + 1);
      end
    join
    host.collect(tag, answer);
    host.unlock_ring();
    strobes_until(rst_rise + 240);
    wait_strobes_sent();
    while (cyc < rst_rise + READY_CYCLES - 80) @(negedge clk);
    expect_read(int'(uniform(4)), STATUS, 1, NO_BANK, DONE, "first ring access after the clear (Interface 7.1)");
    play_section("fresh", 0);
  endtask

  task automatic run_reset_min();
    bring_up();
    load_script("tests/cases/fresh.vec");
    load_script("tests/cases/reset_values.vec");
    reset_scenario(0, 1);
    reset_scenario(1, 2);
    reset_scenario(2, 3);
    reset_scenario(int'(uniform(3)), 4);
  endtask

  // rst_n in every clock cycle of a ring-to-sample transfer. Odd offsets
  // carry a read of CUT, which is 0 before and after the reset, right after
  // a done read of another value, so that a done answer can only hold 0.
  task automatic run_reset_xfer();
    logic [63:0] frame;
    logic [63:0] answer;
    logic [15:0] tag;
    int          done_count;
    int          busy_count;
    int          length;
    int          c;
    bit          reading;

    bring_up();
    done_count = 0;
    busy_count = 0;
    for (int offset = 0; offset <= 112; offset++) begin
      c       = offset % 4;
      length  = offset % 16 == 15 ? 60 : RESET_CYCLES;
      reading = offset % 2 == 1;
      if (reading) begin
        expect_write(c, DELAY, 32'h80 | offset, DONE, "DELAY before the reset");
        expect_read(c, DELAY, 32'h80 | offset, '1, DONE, "DELAY before the reset");
      end
      host.lock_ring();
      if (reading)
        frame = host.frame_bytes(8'h00, 8'(c), CUT, READ_PATTERN);
      else
        frame = host.frame_bytes(8'h00, 8'h80 | 8'(c), DELAY, 32'h80 | offset);
      host.issue(frame, 8, tag);
      wait_byte(tag, 5);
      repeat (offset) @(negedge clk);
      sample_reset(length);
      host.collect(tag, answer);
      host.unlock_ring();
      if (answer[7:0] == DONE)
        done_count++;
      else if (answer[7:0] == BUSY)
        busy_count++;
      else
        fail($sformatf("access with rst_n %0d cycles after byte 5 answered %s (Interface 7.1)", offset,
                       status_name(answer[7:0])));
      if (reading && answer[7:0] == DONE && answer[39:8] !== 32'h0)
        fail($sformatf("read of CUT with rst_n %0d cycles after byte 5 answered done with %08h, expected 0 (Interface 4.1, 7.1)",
                       offset, answer[39:8]));
      while (cyc < rst_rise + READY_CYCLES) @(negedge clk);
      expect_read(c, DELAY, 0, '1, DONE,
                  $sformatf("DELAY written before or during the reset at offset %0d kept after it (Interface 7.1)", offset));
    end
    $display("reset_xfer: %0d writes answered done, %0d busy", done_count, busy_count);
    if (done_count == 0 || busy_count == 0)
      fail("the sweep never saw both outcomes, so it missed the transfer");
  endtask

  // ----------------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    xorshift = 32'h9e37_79b9 ^ (seed * 32'h0100_0193);
    if (xorshift == 0) xorshift = 1;
    host.xorshift = xorshift ^ 32'h5555_aaaa;
    $display("melfi_sic_tb: test %s, seed %0d, LANES %0d", test, seed, LANES);

    case (test)
      "workload":   run_workload();
      "taps":       run_taps();
      "beams":      run_beams();
      "delay_change": run_delay_change();
      "converge":   run_converge();
      "ring":       run_ring();
      "bist":       run_bist();
      "rst":        run_rst();
      "ring_rst":   run_ring_rst();
      "reset_min":  run_reset_min();
      "reset_xfer": run_reset_xfer();
      default:      fail($sformatf("unknown test %s", test));
    endcase

    wait_drained();
    if (strobes_driven > 0) $display("FIGURE latency_cycles %0d", max_latency);
    $display("%s: %0d residuals checked on all four chains, %0d of them first of a symbol, %0d ring frames",
             test, residuals_checked, symbol_starts_checked, host.frames_sent);
    if (strobes_driven > 0)
      $display("%s: latency %0d cycles at most, %0d at symbol starts", test, max_latency, max_symbol_latency);
    errors += host.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $display("ERROR %s: watchdog expired at cycle %0d", test, cyc);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
