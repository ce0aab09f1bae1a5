# ----------------------------------------------------------------------------
# tb.patch  Release 1.3 bench: BIST_STATUS.passed and REVISION
# ----------------------------------------------------------------------------
--- a/tb/melfi_sic_tb.sv
+++ b/tb/melfi_sic_tb.sv
@@ -37,8 +37,9 @@
   localparam logic [31:0] CLIPPED  = 32'h0000_0400;
   localparam logic [31:0] FLAGS    = OVERFLOW | CLIPPED;
 
-  // Release 1.2 vectors, with both flags in every STATUS read and REVISION
-  localparam string CASES = "tests/cases/release_1_2/";
+  // Release 1.3 vectors, with both flags in every STATUS read, REVISION and
+  // BIST_STATUS.passed
+  localparam string CASES = "tests/cases/release_1_3/";
 
   // Chain registers
   localparam logic [7:0] CTRL      = 8'h00;
@@ -61,8 +62,12 @@
   localparam logic [7:0] SEQ_STATUS  = 8'h03;
   localparam logic [7:0] REVISION    = 8'h04;
 
-  // Block code 051Ch, release 1.2
-  localparam logic [31:0] REVISION_VALUE = 32'h051c_0102;
+  // Block code 051Ch, release 1.3
+  localparam logic [31:0] REVISION_VALUE = 32'h051c_0103;
+
+  // BIST_STATUS after a BIST that found no fault: done and passed
+  localparam logic [31:0] PASSED      = 32'h0000_0004;
+  localparam logic [31:0] BIST_PASSED = 32'h0000_0002 | PASSED;
 
   // ----------------------------------------------------------------------------
   // Design
@@ -534,6 +539,50 @@
     expect_read(GLOBAL, REVISION, REVISION_VALUE, '1, DONE, $sformatf("REVISION %s, Interface 5.2", where));
   endtask
 
+  task automatic expect_bist_status(input logic [31:0] data, input string where);
+    expect_read(GLOBAL, BIST_STATUS, data, '1, DONE, $sformatf("BIST_STATUS %s, Interface 5.2", where));
+  endtask
+
+  // BIST with every chain disabled, polled to done and to the end of the
+  // memory clear that follows. Every poll that shows running must show
+  // passed clear, and done must come with passed on the fault-free memories.
+  task automatic clean_bist(input string where);
+    logic [31:0] rdata;
+    logic [7:0]  status;
+    int          polls;
+    int          running;
+    for (int c = 0; c < 4; c++)
+      expect_write(c, CTRL, 0, DONE, "CTRL disable");
+    expect_write(GLOBAL, BIST_CTRL, 1, DONE, $sformatf("BIST start %s (Interface 5.2)", where));
+
+    polls   = 0;
+    running = 0;
+    do begin
+      read_value(GLOBAL, BIST_STATUS, rdata, status);
+      polls++;
+      if (status === DONE && rdata[0]) begin
+        running++;
+        if (rdata !== 32'h1)
+          fail($sformatf("BIST_STATUS %08h while BIST runs %s, expected 00000001 (Interface 5.2)", rdata, where));
+      end
+    end while ((status !== DONE || !rdata[1]) && polls < 400);
+    if (status !== DONE || !rdata[1])
+      fail($sformatf("BIST %s never reported done", where));
+    else if (rdata !== BIST_PASSED)
+      fail($sformatf("BIST_STATUS %08h after BIST %s, expected %08h (Interface 5.2)", rdata, where, BIST_PASSED));
+    if (running == 0)
+      fail($sformatf("BIST_STATUS never showed running %s", where));
+
+    for (int c = 0; c < 4; c++) begin
+      polls = 0;
+      do begin
+        read_value(c, STATUS, rdata, status);
+        polls++;
+      end while ((status !== DONE || !rdata[0]) && polls < 60);
+      if (status !== DONE || !rdata[0]) fail($sformatf("chain %0d not ready after BIST %s (Interface 7.5)", c, where));
+    end
+  endtask
+
   // ----------------------------------------------------------------------------
   // Vector scripts
   // ----------------------------------------------------------------------------
@@ -1250,7 +1299,7 @@
 
     // refused while a chain runs
     expect_write(GLOBAL, BIST_CTRL, 1, BUSY, "BIST start while chains are enabled (Interface 7.2)");
-    expect_read(GLOBAL, BIST_STATUS, 0, 32'h0000_ff03, DONE, "BIST not started (Interface 7.2)");
+    expect_read(GLOBAL, BIST_STATUS, 0, '1, DONE, "BIST not started, passed clear (Interface 5.2, 7.2)");
     for (int c = 0; c < 4; c++)
       expect_write(c, CTRL, 0, DONE, "CTRL disable");
 
@@ -1290,9 +1339,11 @@
     random_strobes(150, 1'b0);
 
     // accesses while BIST runs
-    expect_read(GLOBAL, BIST_STATUS, 32'h1, 32'h0000_ff03, DONE, "BIST_STATUS running (Interface 5.2)");
+    expect_read(GLOBAL, BIST_STATUS, 32'h1, '1, DONE, "BIST_STATUS running, passed clear (Interface 5.2)");
     expect_revision("while BIST runs");
-    expect_read(GLOBAL, BIST_STATUS, 32'h1, 32'h0000_ff03, DONE, "BIST_STATUS running after the REVISION read");
+    expect_read(GLOBAL, BIST_STATUS, 32'h1, '1, DONE, "BIST_STATUS running after the REVISION read");
+    expect_write(GLOBAL, BIST_STATUS, 32'hffff_ffff, ERROR, "write to BIST_STATUS while BIST runs (Interface 4.1, 5.2)");
+    expect_read(GLOBAL, BIST_STATUS, 32'h1, '1, DONE, "BIST_STATUS running after a write");
     expect_read(0, STATUS, 0, 0, BUSY, "chain register read while BIST runs (Interface 7.2)");
     expect_write(1, CTRL, 3, BUSY, "CTRL.enable write while BIST runs (Interface 7.2)");
     expect_write(2, DELAY, 8'h55, BUSY, "chain register write while BIST runs (Interface 7.2)");
@@ -1319,8 +1370,11 @@
         if (rdata[0]) fail("BIST_STATUS shows running and done together (Interface 5.2)");
         if (rdata[15:8] !== 8'h00)
           fail($sformatf("BIST reports fail flags %08b on a fault-free design (Interface 5.2)", rdata[15:8]));
+        if (!rdata[2])
+          fail("BIST_STATUS shows done without passed on a fault-free design (Interface 5.2)");
       end else if (rdata[0]) begin
         seen_running = 1;
+        if (rdata[2]) fail("BIST_STATUS shows passed while BIST runs (Interface 5.2)");
       end else begin
         fail("BIST_STATUS shows neither running nor done after an accepted start (Interface 5.2)");
       end
@@ -1343,7 +1397,7 @@
     if (done && bist_cycles > done_cycle - start_cycle)
       fail($sformatf("BIST_CYCLES %0d longer than the %0d cycles from start frame to done", bist_cycles,
                      done_cycle - start_cycle));
-    expect_read(GLOBAL, BIST_STATUS, 32'h2, '1, DONE, "BIST_STATUS done and pass after the run (Interface 5.2)");
+    expect_bist_status(BIST_PASSED, "done and passed after the run");
 
     // chains ready again, configuration kept, memories cleared
     for (int c = 0; c < 4; c++) begin
@@ -1362,6 +1416,9 @@
     accept_from = cyc;
     maybe_from  = cyc;
     play_section("fresh", 0);
+
+    // a second BIST clears passed while it runs
+    clean_bist("after a passed BIST");
   endtask
 
   // ----------------------------------------------------------------------------
@@ -1552,6 +1609,13 @@
     access_in_clear(host.frame_bytes(8'h00, 8'h04, REVISION, READ_PATTERN), "REVISION read");
     while (cyc < rst_rise + READY_CYCLES) @(negedge clk);
     expect_revision("after rst_n and the memory clear");
+
+    // passed from a clean BIST, cleared by rst_n
+    clean_bist("before rst_n");
+    sample_reset(RESET_CYCLES);
+    access_in_clear(host.frame_bytes(8'h00, 8'h04, BIST_STATUS, READ_PATTERN), "BIST_STATUS read");
+    while (cyc < rst_rise + READY_CYCLES) @(negedge clk);
+    expect_bist_status(0, "after rst_n and the memory clear, passed clear");
   endtask
 
   // ring_rst_n alone in mid-traffic. Frames whose first byte is sampled at
@@ -1637,6 +1701,14 @@
     for (int c = 0; c < 4; c++)
       expect_read(c, STATUS, kept[c], FLAGS, DONE, "flags kept through ring_rst_n (Interface 6, 7.1)");
     expect_revision("after ring_rst_n");
+
+    // passed kept through ring_rst_n
+    clean_bist("before ring_rst_n");
+    host.lock_ring();
+    host.reset(RING_RESET);
+    host.idle(RING_RESET + 1);
+    host.unlock_ring();
+    expect_bist_status(BIST_PASSED, "kept through ring_rst_n");
   endtask
 
   // ----------------------------------------------------------------------------
@@ -1680,6 +1752,7 @@
     string       name;
     name = kind == 0 ? "rst_n alone" : kind == 1 ? "ring_rst_n alone" : "both resets";
     $display("reset_min: scenario %0d, %s at minimum length", number, name);
+    clean_bist($sformatf("before scenario %0d", number));
     random_state();
     random_strobes(30, 1'b0);
     host.lock_ring();
@@ -1698,6 +1771,7 @@
         expect_read(c, CUT,   kept_cut[c],   '1, DONE, "CUT kept through ring_rst_n (Interface 6)");
       end
       expect_revision("after ring_rst_n at its minimum length");
+      expect_bist_status(BIST_PASSED, "kept through ring_rst_n at its minimum length");
       return;
     end
     offset = int'(uniform(40));
