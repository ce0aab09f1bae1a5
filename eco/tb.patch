# ----------------------------------------------------------------------------
# tb.patch  Release 1.1 bench: saturation flags
# ----------------------------------------------------------------------------
--- a/tb/melfi_sic_tb.sv
+++ b/tb/melfi_sic_tb.sv
@@ -32,6 +32,14 @@
   // STATUS bits 7:4 hold no bank number while bit 2 is clear
   localparam logic [31:0] NO_BANK = 32'hffff_ff0f;
 
+  // Saturation flags in STATUS
+  localparam logic [31:0] OVERFLOW = 32'h0000_0200;
+  localparam logic [31:0] CLIPPED  = 32'h0000_0400;
+  localparam logic [31:0] FLAGS    = OVERFLOW | CLIPPED;
+
+  // Release 1.1 vectors, with both flags in every STATUS read
+  localparam string CASES = "tests/cases/release_1_1/";
+
   // Chain registers
   localparam logic [7:0] CTRL      = 8'h00;
   localparam logic [7:0] DELAY     = 8'h01;
@@ -462,6 +470,13 @@
     last_target = cyc;
   endtask
 
+  // rst_n at its minimum length in a quiet moment, then the memory clear
+  task automatic restart();
+    sample_reset(RESET_CYCLES);
+    while (cyc < rst_rise + READY_CYCLES) @(negedge clk);
+    last_target = cyc;
+  endtask
+
   // ----------------------------------------------------------------------------
   // Ring accesses
   // ----------------------------------------------------------------------------
@@ -523,6 +538,7 @@
 
   line_t  script[$];
   int     section_start[string];
+  string  section_order[$];
   int     play_generation;
   bit     in_block;
   int     section_strobes;
@@ -563,6 +579,7 @@
         "B": begin
           count = $sscanf(line, "B %s", name);
           section_start[name] = script.size();
+          section_order.push_back(name);
         end
         "H": count = $sscanf(line, "H %s", name);
         "W": count = $sscanf(line, "W %d %h %h %d", a[0], a[1], a[2], a[3]);
@@ -689,6 +706,15 @@
     foreach (names[i]) play_section(names[i], 0);
   endtask
 
+  // Every section of one file, in the order written
+  task automatic play_all(input string path);
+    int first;
+    first = section_order.size();
+    load_script(path);
+    for (int i = first; i < section_order.size(); i++)
+      play_section(section_order[i], 0);
+  endtask
+
   // ----------------------------------------------------------------------------
   // Hook inside the vectors
   // ----------------------------------------------------------------------------
@@ -704,6 +730,254 @@
   endfunction
 
   // ----------------------------------------------------------------------------
+  // Saturation flags
+  // ----------------------------------------------------------------------------
+
+  // Chain c under test keeps w_0,0 = -1.0 as its only tap, at loop delay 0,
+  // so that its residual is e = sat16(r + x_0). The other chains are
+  // disabled and see a full-scale sample, which would clip if they counted it.
+  localparam logic [31:0] MINUS_ONE   = 32'h8000_0000;
+  localparam logic [31:0] FULL_SCALE  = 32'h7fff_8000;
+  localparam logic [31:0] SATURATE_RX = 32'h4000_c000;
+  localparam logic [31:0] SATURATE_TX = 32'h4000_bfff;
+
+  // Sampling times of ring bytes and strobes, for the sweep
+  realtime ring_edge_ns [4096];
+  realtime strobe_edge_ns;
+
+  always @(posedge host_clk) ring_edge_ns[host.cycle % 4096] = $realtime;
+
+  always @(posedge clk) if (in_strobe === 1'b1) strobe_edge_ns = $realtime;
+
+  function automatic logic [15:0] sat16(input int value);
+    if (value > 32767) return 16'h7fff;
+    if (value < -32768) return 16'h8000;
+    return 16'(value);
+  endfunction
+
+  function automatic logic [31:0] tap_residual(input logic [31:0] rx, input logic [31:0] tx0);
+    return {sat16(int'($signed(rx[31:16])) + int'($signed(tx0[31:16]))),
+            sat16(int'($signed(rx[15:0])) + int'($signed(tx0[15:0])))};
+  endfunction
+
+  // Writes to one chain in back-to-back frames, each answered done
+  task automatic write_frames(input int c, input logic [7:0] addresses [$], input logic [31:0] values [$],
+                              input string where);
+    logic [15:0] tags [$];
+    logic [15:0] tag;
+    logic [63:0] answer;
+    host.lock_ring();
+    foreach (addresses[i]) begin
+      host.issue(host.frame_bytes(8'h00, 8'h80 | 8'(c), addresses[i], values[i]), 8, tag);
+      tags.push_back(tag);
+    end
+    foreach (tags[i]) begin
+      host.collect(tags[i], answer);
+      if (answer[7:0] !== DONE)
+        fail($sformatf("write %08h to %0d/%02h answered %s, expected done (%s)", values[i], c, addresses[i],
+                       status_name(answer[7:0]), where));
+    end
+    host.unlock_ring();
+  endtask
+
+  // One strobe with r on chain c, full scale on the others, and x_0 = tx0
+  task automatic flag_strobe(input int c, input logic [31:0] rx, input logic [31:0] tx0, input bit enabled,
+                             input int at);
+    strobe_t item;
+    for (int other = 0; other < 4; other++) begin
+      item.rx[other]       = other == c ? rx : FULL_SCALE;
+      item.residual[other] = other == c ? rx : FULL_SCALE;
+    end
+    if (enabled) item.residual[c] = tap_residual(rx, tx0);
+    item.tx     = {32'h0, tx0};
+    item.symbol = 1'b0;
+    item.beam   = 4'h4;
+    item.check  = 1'b1;
+    item.index  = 0;
+    plan_strobe(item, 1'b0, at);
+  endtask
+
+  // Chain c set up as above with the given CUT, then enabled without adapt.
+  // K + 1 strobes pass first, so that the window holds the new loop delay.
+  task automatic flag_setup(input int c, input logic [31:0] cut);
+    logic [7:0]  addresses [$];
+    logic [31:0] values [$];
+    addresses = '{CTRL, DELAY, STEP, CUT};
+    values    = '{32'h0, 32'h0, 32'h0, cut};
+    for (int i = 0; i < 2 * TAPS; i++) begin
+      addresses.push_back(TAP_INDEX);
+      values.push_back(32'(i));
+      addresses.push_back(TAP_DATA);
+      values.push_back(i == 0 ? MINUS_ONE : 32'h0);
+    end
+    write_frames(c, addresses, values, "setup of the flag checks");
+    for (int i = 0; i <= TAPS; i++) flag_strobe(c, 32'h0, 32'h0, 1'b0, 0);
+    wait_drained();
+    expect_write(c, CTRL, 1, DONE, "enable without adapt");
+  endtask
+
+  task automatic expect_flags(input int c, input logic [31:0] flags, input bit enabled, input string where,
+                              input string section = "5.1");
+    expect_read(c, STATUS, flags | 32'h1 | (enabled ? 32'h2 : 32'h0), FLAGS | 32'h3, DONE,
+                $sformatf("%s, Interface %s", where, section));
+  endtask
+
+  // One strobe on the enabled chain, its flags, and a clear of what it set
+  task automatic flag_case(input int c, input logic [31:0] rx, input logic [31:0] tx0, input logic [31:0] flags,
+                           input string name);
+    flag_strobe(c, rx, tx0, 1'b1, 0);
+    wait_drained();
+    expect_flags(c, flags, 1'b1, name);
+    if (flags != 0) expect_write(c, STATUS, flags, DONE, "STATUS clear");
+  endtask
+
+  // Writes to STATUS after both flags or one of them are set
+  task automatic flag_writes(input int c, input logic [31:0] first);
+    logic [31:0] second;
+    second = FLAGS & ~first;
+    flag_strobe(c, SATURATE_RX, SATURATE_TX, 1'b1, 0);
+    wait_drained();
+    expect_flags(c, FLAGS, 1'b1, "both flags set by one sample");
+    expect_write(c, STATUS, 32'h0, DONE, "STATUS write of 0");
+    expect_write(c, STATUS, ~FLAGS, DONE, "STATUS write of every bit but the flags");
+    expect_flags(c, FLAGS, 1'b1, "flags kept through writes of 0 to their bits");
+    expect_write(c, STATUS, first, DONE, "STATUS clear of one flag");
+    expect_flags(c, second, 1'b1, "one flag cleared by its own bit, the other kept");
+    expect_write(c, STATUS, second, DONE, "STATUS clear of the other flag");
+    expect_flags(c, 32'h0, 1'b1, "both flags cleared");
+  endtask
+
+  // Each flag alone at both ends of I and Q, with CUT 15 for overflow (a cut
+  // to 0 or +-1 cannot clip) and CUT 0 and 4 for clipped, then the writes,
+  // the sweep and a disabled chain
+  task automatic flag_checks(input int c);
+    for (int other = 0; other < 4; other++)
+      if (other != c) write_frames(other, '{CTRL, CUT}, '{32'h0, 32'h0}, "disabled chains with CUT 0");
+
+    flag_setup(c, 15);
+    expect_flags(c, 32'h0, 1'b1, "flags clear before any saturation");
+    flag_strobe(c, 32'h4000_0000, 32'h3fff_0000, 1'b1, 0);
+    flag_strobe(c, 32'hc000_0000, 32'hc000_0000, 1'b1, 0);
+    flag_strobe(c, 32'h0000_4000, 32'h0000_3fff, 1'b1, 0);
+    flag_strobe(c, 32'h0000_c000, 32'h0000_c000, 1'b1, 0);
+    wait_drained();
+    expect_flags(c, 32'h0, 1'b1, "residuals of 32767 and -32768 do not set overflow");
+    flag_case(c, 32'h4000_0000, 32'h4000_0000, OVERFLOW, "I residual of 32768");
+    flag_case(c, 32'hc000_0000, 32'hbfff_0000, OVERFLOW, "I residual of -32769");
+    flag_case(c, 32'h0000_4000, 32'h0000_4000, OVERFLOW, "Q residual of 32768");
+    flag_case(c, 32'h0000_c000, 32'h0000_bfff, OVERFLOW, "Q residual of -32769");
+    expect_flags(c, 32'h0, 1'b1, "overflow cleared by its write");
+
+    write_frames(c, '{CTRL, CUT, CTRL}, '{32'h0, 32'h0, 32'h1}, "CUT 0");
+    flag_strobe(c, 32'h007f_0000, 32'h0, 1'b1, 0);
+    flag_strobe(c, 32'hff80_0000, 32'h0, 1'b1, 0);
+    flag_strobe(c, 32'h0000_007f, 32'h0, 1'b1, 0);
+    flag_strobe(c, 32'h0000_ff80, 32'h0, 1'b1, 0);
+    wait_drained();
+    expect_flags(c, 32'h0, 1'b1, "cuts of 127 and -128 do not set clipped");
+    flag_case(c, 32'h0080_0000, 32'h0, CLIPPED, "I cut of 128");
+    flag_case(c, 32'hff7f_0000, 32'h0, CLIPPED, "I cut of -129");
+    flag_case(c, 32'h0000_0080, 32'h0, CLIPPED, "Q cut of 128");
+    flag_case(c, 32'h0000_ff7f, 32'h0, CLIPPED, "Q cut of -129");
+    expect_flags(c, 32'h0, 1'b1, "clipped cleared by its write");
+    flag_writes(c, OVERFLOW);
+    flag_writes(c, CLIPPED);
+
+    // rounded half up before the cut saturates
+    write_frames(c, '{CTRL, CUT, CTRL}, '{32'h0, 32'h4, 32'h1}, "CUT 4");
+    flag_strobe(c, 32'h07f7_0000, 32'h0, 1'b1, 0);
+    flag_strobe(c, 32'h0000_f7f8, 32'h0, 1'b1, 0);
+    wait_drained();
+    expect_flags(c, 32'h0, 1'b1, "residuals of 2039 and -2056 cut to 127 and -128 at CUT 4");
+    flag_case(c, 32'h07f8_0000, 32'h0, CLIPPED, "I residual of 2040 at CUT 4");
+    flag_case(c, 32'h0000_f7f7, 32'h0, CLIPPED, "Q residual of -2057 at CUT 4");
+
+    write_frames(c, '{CTRL, CUT, CTRL}, '{32'h0, 32'h0, 32'h1}, "CUT 0");
+    flag_sweep(c);
+
+    // disabled: e = r, and a clipping cut is not counted
+    expect_write(c, STATUS, FLAGS, DONE, "STATUS clear");
+    expect_write(c, CTRL, 0, DONE, "CTRL disable");
+    flag_strobe(c, FULL_SCALE, SATURATE_TX, 1'b0, 0);
+    flag_strobe(c, 32'h0080_ff7f, SATURATE_TX, 1'b0, 0);
+    wait_drained();
+    expect_flags(c, 32'h0, 1'b0, "disabled chain with CUT 0 does not set clipped", "7.4");
+    for (int other = 0; other < 4; other++)
+      if (other != c) expect_flags(other, 32'h0, 1'b0, "disabled chain with CUT 0 does not set clipped", "7.4");
+  endtask
+
+  // A clearing write of both flags meets one saturating strobe, moved by one
+  // clk cycle per try across the write. The cycle in which the write takes
+  // effect is not seen at the ports, so each try is placed by the time from
+  // the ring edge that samples byte 6 of the write to the clk edge that
+  // samples the strobe. A set at or after the clear is kept and an earlier
+  // one is cleared, so each flag must show exactly one step over that
+  // time, with each try before it cleared and each after it kept. This
+  // catches a clear that never acts, a set that is always lost and a set
+  // lost after the clear while an earlier one was kept. The sweep cannot
+  // show where the step lies, so it does not tell a set in the very cycle
+  // of the clear that is kept from one that is lost: a clear that wins over
+  // such a set only moves the step by one cycle.
+  localparam int SWEEP_FIRST = 60;
+  localparam int SWEEP_TRIES = 40;
+
+  task automatic flag_sweep(input int c);
+    logic [63:0] answer;
+    logic [15:0] tag;
+    logic [31:0] rdata;
+    logic [7:0]  status;
+    realtime     offset;
+    realtime     cleared_last [2];
+    realtime     kept_first [2];
+    int          cleared [2];
+    int          kept [2];
+    string       names [2];
+
+    names = '{"overflow", "clipped"};
+    for (int f = 0; f < 2; f++) begin
+      cleared_last[f] = -1.0e9;
+      kept_first[f]   = 1.0e9;
+      cleared[f]      = 0;
+      kept[f]         = 0;
+    end
+
+    for (int step = 0; step < SWEEP_TRIES; step++) begin
+      host.lock_ring();
+      host.issue(host.frame_bytes(8'h00, 8'h80 | 8'(c), STATUS, FLAGS), 8, tag);
+      wait (host.frame_started[tag]);
+      flag_strobe(c, SATURATE_RX, SATURATE_TX, 1'b1, cyc + SWEEP_FIRST + step);
+      host.collect(tag, answer);
+      host.unlock_ring();
+      if (answer[7:0] !== DONE)
+        fail($sformatf("STATUS clear in the sweep answered %s (Interface 7.2)", status_name(answer[7:0])));
+      wait_drained();
+      read_value(c, STATUS, rdata, status);
+      if (status !== DONE)
+        fail($sformatf("STATUS read in the sweep answered %s", status_name(status)));
+      offset = strobe_edge_ns - ring_edge_ns[(host.frame_start[tag] + 6) % 4096];
+      for (int f = 0; f < 2; f++) begin
+        if (rdata[9 + f]) begin
+          kept[f]++;
+          if (offset < kept_first[f]) kept_first[f] = offset;
+        end else begin
+          cleared[f]++;
+          if (offset > cleared_last[f]) cleared_last[f] = offset;
+        end
+      end
+    end
+
+    for (int f = 0; f < 2; f++) begin
+      $display("flag sweep: %s cleared in %0d tries up to %0.3f ns, kept in %0d from %0.3f ns after byte 6",
+               names[f], cleared[f], cleared_last[f], kept[f], kept_first[f]);
+      if (cleared[f] < 3 || kept[f] < 3)
+        fail($sformatf("%s sweep did not reach both sides of the clearing write", names[f]));
+      else if (cleared_last[f] > kept_first[f])
+        fail($sformatf("%s set %0.3f ns after byte 6 of a clearing write was lost, one at %0.3f ns was kept (Interface 7.2)",
+                       names[f], cleared_last[f], kept_first[f]));
+    end
+  endtask
+
+  // ----------------------------------------------------------------------------
   // Runs
   // ----------------------------------------------------------------------------
 
@@ -711,7 +985,7 @@
   task automatic run_workload();
     bring_up();
     idle_noise = 1'b0;
-    load_script("tests/cases/workload.vec");
+    load_script({CASES, "workload.vec"});
     measure = 1'b1;
     play_section("workload", 0);
     measure = 1'b0;
@@ -724,12 +998,15 @@
     $display("FIGURE workload_end_ns %0.1f", measure_end_ns);
   endtask
 
-  // Taps read back after a symbol at loop delays 0, 1 and 255, then saturation
+  // Taps read back after a symbol at loop delays 0, 1 and 255, then
+  // saturation, then the flag cases from a reset
   task automatic run_taps();
     bring_up();
-    load_script("tests/cases/taps.vec");
+    load_script({CASES, "taps.vec"});
     play_section("taps", 0);
     play_section("extremes", 0);
+    restart();
+    play_all({CASES, "flags.vec"});
   endtask
 
   // Residuals right after a DELAY change, then a TAP_DATA write right after
@@ -742,7 +1019,7 @@
     logic [63:0] answer;
 
     bring_up();
-    load_script("tests/cases/taps.vec");
+    load_script({CASES, "taps.vec"});
     play_section("delay_change", 0);
 
     for (int c = 0; c < 4; c++) begin
@@ -780,7 +1057,7 @@
   // Held beam, beam changes, symbol starts and the announcement rule
   task automatic run_beams();
     bring_up();
-    load_script("tests/cases/beams.vec");
+    load_script({CASES, "beams.vec"});
     play_section("held_beam", 0);
     play_section("announcement", 0);
     play_section("banks", 0);
@@ -789,7 +1066,7 @@
   // Convergence from zero-mean noise
   task automatic run_converge();
     bring_up();
-    load_script("tests/cases/converge.vec");
+    load_script({CASES, "converge.vec"});
     play_section("converge", 0);
   endtask
 
@@ -815,7 +1092,7 @@
     host.idle_noise = 1'b1;
 
     // register map, unused bits, unmapped addresses and conflicts
-    load_script("tests/cases/registers.vec");
+    load_script({CASES, "registers.vec"});
     play_section("registers", 0);
 
     // reserved command bits
@@ -891,6 +1168,8 @@
 
     host.idle(40);
 
+    flag_checks(1);
+
     // Scan test mode with scan_en low: the ring runs on clk with the same
     // forwarding, and both resets act without their synchronizers
     host.check_enable = 1'b0;
@@ -948,9 +1227,12 @@
     int          busy;
     bit          done;
     bit          seen_running;
+    logic [31:0] saved [3];
+    logic [31:0] held [4];
+    bit          any_clear;
 
     bring_up();
-    load_script("tests/cases/fresh.vec");
+    load_script({CASES, "fresh.vec"});
     play_section("fill", 0);
 
     // refused while a chain runs
@@ -959,6 +1241,25 @@
     for (int c = 0; c < 4; c++)
       expect_write(c, CTRL, 0, DONE, "CTRL disable");
 
+    // Chain 1 gains overflow from one saturating strobe. Its DELAY, STEP and
+    // CUT are put back, since BIST keeps them and the vectors read them.
+    for (int i = 0; i < 3; i++) begin
+      read_value(1, DELAY + 8'(i), saved[i], status);
+      if (status !== DONE) fail($sformatf("read of 1/%02h answered %s", DELAY + 8'(i), status_name(status)));
+    end
+    flag_setup(1, 15);
+    flag_strobe(1, SATURATE_RX, SATURATE_TX, 1'b1, 0);
+    wait_drained();
+    write_frames(1, '{CTRL, DELAY, STEP, CUT}, '{32'h0, saved[0], saved[1], saved[2]}, "configuration put back");
+    any_clear = 0;
+    for (int c = 0; c < 4; c++) begin
+      read_value(c, STATUS, held[c], status);
+      if (status !== DONE) fail($sformatf("STATUS read of chain %0d answered %s", c, status_name(status)));
+      if (!held[c][9] || !held[c][10]) any_clear = 1;
+    end
+    if (!held[1][9]) fail("overflow of chain 1 not set by a saturating strobe (Interface 5.1)");
+    if (!any_clear) fail("every flag set before BIST, so that a flag set by BIST would not show");
+
     // start
     host.lock_ring();
     frame = host.frame_bytes(8'h00, 8'h84, BIST_CTRL, 32'h1);
@@ -983,6 +1284,7 @@
     expect_write(3, BANK_CMD, 1, BUSY, "BANK_CMD while BIST runs (Interface 7.2)");
     expect_write(GLOBAL, BIST_CTRL, 1, BUSY, "BIST start while BIST runs (Interface 7.2)");
     expect_read(GLOBAL, SEQ_STATUS, 0, 0, DONE, "global register read while BIST runs");
+    expect_write(1, STATUS, FLAGS, BUSY, "STATUS clear while BIST runs (Interface 7.5)");
 
     // Poll for done. The memory clear that follows the test answers busy.
     done  = 0;
@@ -1037,6 +1339,11 @@
       end while ((status !== DONE || !rdata[0]) && polls < 60);
       if (status !== DONE || !rdata[0]) fail($sformatf("chain %0d not ready after BIST (Interface 7.5)", c));
     end
+
+    // flags as before BIST, then chain 1 back to the state of the vectors
+    for (int c = 0; c < 4; c++)
+      expect_read(c, STATUS, held[c], FLAGS, DONE, "flags kept through BIST (Interface 7.5)");
+    expect_write(1, STATUS, OVERFLOW, DONE, "STATUS clear");
     accept_from = cyc;
     maybe_from  = cyc;
     play_section("fresh", 0);
@@ -1071,6 +1378,25 @@
     while (host.cycle < host.frame_start[tag] + position + 1) @(posedge ring_clk);
   endtask
 
+  // A STATUS clear whose byte 6 arrives during the memory clear
+  task automatic status_clear_in_clear(input int c);
+    logic [63:0] answer;
+    logic [15:0] tag;
+    int          arrival;
+    host.lock_ring();
+    host.issue(host.frame_bytes(8'h00, 8'h80 | 8'(c), STATUS, FLAGS), 8, tag);
+    wait_byte(tag, 6);
+    arrival = cyc - rst_rise;
+    host.collect(tag, answer);
+    host.unlock_ring();
+    $display("%s: STATUS clear with byte 6 %0d cycles after rst_n rose", test, arrival);
+    if (arrival > 200)
+      fail("testbench sent the STATUS clear too late to meet the memory clear");
+    else if (answer[7:0] !== BUSY)
+      fail($sformatf("STATUS clear during the memory clear answered %s, expected busy (Interface 7.1)",
+                     status_name(answer[7:0])));
+  endtask
+
   // rst_n alone in mid-traffic, with ring accesses in every phase
   localparam int LONG_RESET = 2000;
 
@@ -1090,8 +1416,8 @@
     int          first;
 
     bring_up();
-    load_script("tests/cases/fresh.vec");
-    load_script("tests/cases/reset_values.vec");
+    load_script({CASES, "fresh.vec"});
+    load_script({CASES, "reset_values.vec"});
     fork
       play_section("fill", 0);
     join_none
@@ -1191,6 +1517,20 @@
       // the first strobe at 272 cycles is accepted
       play_section("fresh", rise + READY_CYCLES);
     join
+
+    // Both flags set on chain 0, then a short rst_n with a STATUS clear
+    // during the memory clear
+    for (int c = 1; c < 4; c++)
+      expect_write(c, CTRL, 0, DONE, "CTRL disable");
+    flag_setup(0, 0);
+    flag_strobe(0, SATURATE_RX, SATURATE_TX, 1'b1, 0);
+    wait_drained();
+    expect_flags(0, FLAGS, 1'b1, "both flags set before rst_n");
+    sample_reset(RESET_CYCLES);
+    status_clear_in_clear(0);
+    while (cyc < rst_rise + READY_CYCLES) @(negedge clk);
+    for (int c = 0; c < 4; c++)
+      expect_read(c, STATUS, 1, NO_BANK, DONE, "flags clear after rst_n and the memory clear (Interface 6)");
   endtask
 
   // ring_rst_n alone in mid-traffic. Frames whose first byte is sampled at
@@ -1201,10 +1541,12 @@
     logic [15:0] tag;
     logic [31:0] rdata;
     logic [7:0]  status;
+    logic [31:0] kept [4];
+    bit          any_set;
 
     bring_up();
     host.idle_noise = 1'b1;
-    load_script("tests/cases/fresh.vec");
+    load_script({CASES, "fresh.vec"});
     fork
       play_section("fill", 0);
     join_none
@@ -1257,6 +1599,22 @@
     expect_read(1, DELAY, 6, '1, DONE, "sample-domain register kept through ring_rst_n (Interface 6)");
     expect_read(2, CTRL, 3, '1, DONE, "sample-domain register kept through ring_rst_n (Interface 6)");
     wait (!in_block);
+
+    // flags kept through ring_rst_n once the traffic has stopped
+    wait_drained();
+    any_set = 0;
+    for (int c = 0; c < 4; c++) begin
+      read_value(c, STATUS, kept[c], status);
+      if (status !== DONE) fail($sformatf("STATUS read of chain %0d answered %s", c, status_name(status)));
+      if ((kept[c] & FLAGS) != 0) any_set = 1;
+    end
+    if (!any_set) fail("no flag set after the traffic and its ring resets, so none is seen through ring_rst_n");
+    host.lock_ring();
+    host.reset(RING_RESET);
+    host.idle(RING_RESET + 1);
+    host.unlock_ring();
+    for (int c = 0; c < 4; c++)
+      expect_read(c, STATUS, kept[c], FLAGS, DONE, "flags kept through ring_rst_n (Interface 6, 7.1)");
   endtask
 
   // ----------------------------------------------------------------------------
@@ -1339,8 +1697,8 @@
 
   task automatic run_reset_min();
     bring_up();
-    load_script("tests/cases/fresh.vec");
-    load_script("tests/cases/reset_values.vec");
+    load_script({CASES, "fresh.vec"});
+    load_script({CASES, "reset_values.vec"});
     reset_scenario(0, 1);
     reset_scenario(1, 2);
     reset_scenario(2, 3);
