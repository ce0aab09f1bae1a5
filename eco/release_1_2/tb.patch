# ----------------------------------------------------------------------------
# tb.patch  Release 1.2 bench: REVISION register
# ----------------------------------------------------------------------------
--- a/tb/melfi_sic_tb.sv
+++ b/tb/melfi_sic_tb.sv
@@ -37,8 +37,8 @@
   localparam logic [31:0] CLIPPED  = 32'h0000_0400;
   localparam logic [31:0] FLAGS    = OVERFLOW | CLIPPED;
 
-  // Release 1.1 vectors, with both flags in every STATUS read
-  localparam string CASES = "tests/cases/release_1_1/";
+  // Release 1.2 vectors, with both flags in every STATUS read and REVISION
+  localparam string CASES = "tests/cases/release_1_2/";
 
   // Chain registers
   localparam logic [7:0] CTRL      = 8'h00;
@@ -59,6 +59,10 @@
   localparam logic [7:0] BIST_STATUS = 8'h01;
   localparam logic [7:0] BIST_CYCLES = 8'h02;
   localparam logic [7:0] SEQ_STATUS  = 8'h03;
+  localparam logic [7:0] REVISION    = 8'h04;
+
+  // Block code 051Ch, release 1.2
+  localparam logic [31:0] REVISION_VALUE = 32'h051c_0102;
 
   // ----------------------------------------------------------------------------
   // Design
@@ -526,6 +530,10 @@
     ring_access(1'b0, target, address, READ_PATTERN, data, status);
   endtask
 
+  task automatic expect_revision(input string where);
+    expect_read(GLOBAL, REVISION, REVISION_VALUE, '1, DONE, $sformatf("REVISION %s, Interface 5.2", where));
+  endtask
+
   // ----------------------------------------------------------------------------
   // Vector scripts
   // ----------------------------------------------------------------------------
@@ -1095,6 +1103,11 @@
     load_script({CASES, "registers.vec"});
     play_section("registers", 0);
 
+    // REVISION against the specification, and a write of its complement
+    expect_revision("in the register map");
+    expect_write(GLOBAL, REVISION, ~REVISION_VALUE, ERROR, "write to REVISION (Interface 4.1, 5.2)");
+    expect_revision("after a write");
+
     // reserved command bits
     foreach (reserved[i]) begin
       host.lock_ring();
@@ -1278,6 +1291,8 @@
 
     // accesses while BIST runs
     expect_read(GLOBAL, BIST_STATUS, 32'h1, 32'h0000_ff03, DONE, "BIST_STATUS running (Interface 5.2)");
+    expect_revision("while BIST runs");
+    expect_read(GLOBAL, BIST_STATUS, 32'h1, 32'h0000_ff03, DONE, "BIST_STATUS running after the REVISION read");
     expect_read(0, STATUS, 0, 0, BUSY, "chain register read while BIST runs (Interface 7.2)");
     expect_write(1, CTRL, 3, BUSY, "CTRL.enable write while BIST runs (Interface 7.2)");
     expect_write(2, DELAY, 8'h55, BUSY, "chain register write while BIST runs (Interface 7.2)");
@@ -1378,22 +1393,22 @@
     while (host.cycle < host.frame_start[tag] + position + 1) @(posedge ring_clk);
   endtask
 
-  // A STATUS clear whose byte 6 arrives during the memory clear
-  task automatic status_clear_in_clear(input int c);
+  // An access whose byte 6 arrives during the memory clear
+  task automatic access_in_clear(input logic [63:0] frame, input string what);
     logic [63:0] answer;
     logic [15:0] tag;
     int          arrival;
     host.lock_ring();
-    host.issue(host.frame_bytes(8'h00, 8'h80 | 8'(c), STATUS, FLAGS), 8, tag);
+    host.issue(frame, 8, tag);
     wait_byte(tag, 6);
     arrival = cyc - rst_rise;
     host.collect(tag, answer);
     host.unlock_ring();
-    $display("%s: STATUS clear with byte 6 %0d cycles after rst_n rose", test, arrival);
+    $display("%s: %s with byte 6 %0d cycles after rst_n rose", test, what, arrival);
     if (arrival > 200)
-      fail("testbench sent the STATUS clear too late to meet the memory clear");
+      fail($sformatf("testbench sent the %s too late to meet the memory clear", what));
     else if (answer[7:0] !== BUSY)
-      fail($sformatf("STATUS clear during the memory clear answered %s, expected busy (Interface 7.1)",
+      fail($sformatf("%s during the memory clear answered %s, expected busy (Interface 5.2, 7.1)", what,
                      status_name(answer[7:0])));
   endtask
 
@@ -1527,10 +1542,16 @@
     wait_drained();
     expect_flags(0, FLAGS, 1'b1, "both flags set before rst_n");
     sample_reset(RESET_CYCLES);
-    status_clear_in_clear(0);
+    access_in_clear(host.frame_bytes(8'h00, 8'h80, STATUS, FLAGS), "STATUS clear");
     while (cyc < rst_rise + READY_CYCLES) @(negedge clk);
     for (int c = 0; c < 4; c++)
       expect_read(c, STATUS, 1, NO_BANK, DONE, "flags clear after rst_n and the memory clear (Interface 6)");
+
+    // REVISION busy during the memory clear and unchanged after it
+    sample_reset(RESET_CYCLES);
+    access_in_clear(host.frame_bytes(8'h00, 8'h04, REVISION, READ_PATTERN), "REVISION read");
+    while (cyc < rst_rise + READY_CYCLES) @(negedge clk);
+    expect_revision("after rst_n and the memory clear");
   endtask
 
   // ring_rst_n alone in mid-traffic. Frames whose first byte is sampled at
@@ -1615,6 +1636,7 @@
     host.unlock_ring();
     for (int c = 0; c < 4; c++)
       expect_read(c, STATUS, kept[c], FLAGS, DONE, "flags kept through ring_rst_n (Interface 6, 7.1)");
+    expect_revision("after ring_rst_n");
   endtask
 
   // ----------------------------------------------------------------------------
@@ -1675,6 +1697,7 @@
         expect_read(c, STEP,  kept_step[c],  '1, DONE, "STEP kept through ring_rst_n (Interface 6)");
         expect_read(c, CUT,   kept_cut[c],   '1, DONE, "CUT kept through ring_rst_n (Interface 6)");
       end
+      expect_revision("after ring_rst_n at its minimum length");
       return;
     end
     offset = int'(uniform(40));
