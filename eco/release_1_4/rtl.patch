diff --git a/rtl/sic_reg_file.v b/rtl/sic_reg_file.v
--- a/rtl/sic_reg_file.v
+++ b/rtl/sic_reg_file.v
@@ -59,7 +59,7 @@
     localparam [7:0] REVISION    = 8'h04;
 
     // Block code, major and minor release number
-    localparam [31:0] REVISION_VALUE = 32'h051C_0103;
+    localparam [31:0] REVISION_VALUE = 32'h051C_0104;
 
     localparam [1:0] BUS_DONE  = 2'b01;
     localparam [1:0] BUS_ERROR = 2'b11;
diff --git a/rtl/sic_sweep_ctrl.v b/rtl/sic_sweep_ctrl.v
--- a/rtl/sic_sweep_ctrl.v
+++ b/rtl/sic_sweep_ctrl.v
@@ -47,6 +47,17 @@
         end
     end
 
+    // The bank logic reads CTRL while a sample is in the input register, and
+    // the sweep and the update a cycle later. They read these copies, so
+    // that a CTRL write between the two cycles cannot split the sample.
+    reg enable_sampled;
+    reg adapt_sampled;
+
+    always @(posedge clk) begin
+        enable_sampled <= ctrl_enable;
+        adapt_sampled  <= ctrl_adapt;
+    end
+
     // ------------------------------------------------------------------------
     // Multiply-accumulate sweep
     // ------------------------------------------------------------------------
@@ -61,8 +72,8 @@
         end else if (sample_shift) begin
             sweep_active  <= 1'b1;
             sweep_cycle   <= 4'd0;
-            sweep_enabled <= ctrl_enable;
-            sweep_adapt   <= ctrl_enable & ctrl_adapt;
+            sweep_enabled <= enable_sampled;
+            sweep_adapt   <= enable_sampled & adapt_sampled;
             sweep_symbol  <= sample_marker;
         end else if (sweep_active) begin
             sweep_active  <= (sweep_cycle != 4'd9);
@@ -185,11 +196,11 @@
     end
 
     // The first tap write of update n falls one cycle after sample n+2 was
-    // in the input register, so its registered marker decides the whole
-    // update.
+    // in the input register, so its registered marker and CTRL decide the
+    // whole update.
     wire update_start;
 
-    assign update_start = ctrl_enable & sample_shift & ~sample_marker;
+    assign update_start = enable_sampled & sample_shift & ~sample_marker;
 
     always @(posedge clk) begin
         if (!rst_n) begin
