# ----------------------------------------------------------------------------
# rtl.patch  Release 1.1 saturation flags in STATUS
# ----------------------------------------------------------------------------
--- a/rtl/sic_chain.v
+++ b/rtl/sic_chain.v
@@ -215,6 +215,8 @@
     wire                        residual_valid;
     wire                        residual_symbol;
     wire [LANES*16-1:0]         error;
+    wire                        overflow_set;
+    wire                        clipped_set;
 
     // Strobes are ignored until the memory clear is done
     assign sample_accept = strobe & ready;
@@ -235,6 +237,8 @@
         .bank_valid      (bank_valid),
         .bank            (bank),
         .late_set        (late_set),
+        .overflow_set    (overflow_set),
+        .clipped_set     (clipped_set),
         .taps            (taps),
         .update_busy     (update_busy),
         .ctrl_enable     (ctrl_enable),
@@ -418,7 +422,9 @@
         .residual        (residual),
         .residual_valid  (residual_valid),
         .residual_symbol (residual_symbol),
-        .error           (error)
+        .error           (error),
+        .overflow_set    (overflow_set),
+        .clipped_set     (clipped_set)
     );
 
     // ========================================================================
--- a/rtl/sic_chain_regs.v
+++ b/rtl/sic_chain_regs.v
@@ -20,6 +20,8 @@
     input  wire                       bank_valid,
     input  wire [3:0]                 bank,
     input  wire                       late_set,
+    input  wire                       overflow_set,
+    input  wire                       clipped_set,
     input  wire [2*5*LANES*32-1:0]    taps,
     input  wire                       update_busy,
 
@@ -59,6 +61,8 @@
     localparam ERROR = 2'b11;
 
     reg        late;
+    reg        overflow;
+    reg        clipped;
     reg [7:0]  bank_addr;
     reg [31:0] bank_low;
     reg [31:0] bank_high;
@@ -116,7 +120,7 @@
                 status = (request_write && ctrl_enable) ? BUSY : DONE;
             end
             ADDR_STATUS: begin
-                rdata = {23'd0, late, bank, 1'b0, bank_valid, ctrl_enable, ready};
+                rdata = {21'd0, clipped, overflow, late, bank, 1'b0, bank_valid, ctrl_enable, ready};
             end
             ADDR_TAP_INDEX: begin
                 rdata = {27'd0, tap_index};
@@ -259,6 +263,28 @@
         end
     end
 
+    // Saturation flags count only samples of an enabled chain. A flag set
+    // in the cycle of a clearing write stays set, as late does.
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            overflow <= 1'b0;
+        end else if (overflow_set && ctrl_enable) begin
+            overflow <= 1'b1;
+        end else if (apply && (request_addr == ADDR_STATUS) && request_wdata[9]) begin
+            overflow <= 1'b0;
+        end
+    end
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            clipped <= 1'b0;
+        end else if (clipped_set && ctrl_enable) begin
+            clipped <= 1'b1;
+        end else if (apply && (request_addr == ADDR_STATUS) && request_wdata[10]) begin
+            clipped <= 1'b0;
+        end
+    end
+
     // The word buffer takes ring writes and the data of a bank read
     always @(posedge clk) begin
         if (!rst_n) begin
--- a/rtl/sic_residual.v
+++ b/rtl/sic_residual.v
@@ -24,7 +24,9 @@
     output reg  [31:0]            residual,
     output reg                    residual_valid,
     output reg                    residual_symbol,
-    output wire [LANES*16-1:0]    error
+    output wire [LANES*16-1:0]    error,
+    output wire                   overflow_set,
+    output wire                   clipped_set
 );
 
     localparam SUM_WIDTH = 35;
@@ -174,6 +176,8 @@
         end
     end
 
+    assign overflow_set = accumulate_done & (over_i | over_q);
+
     always @(posedge clk) begin
         if (!rst_n) begin
             residual_valid  <= 1'b0;
@@ -219,6 +223,15 @@
     assign cut_error[15:8] = high_i ? {truncated_i[16], {7{~truncated_i[16]}}} : rounded_i;
     assign cut_error[7:0]  = high_q ? {truncated_q[16], {7{~truncated_q[16]}}} : rounded_q;
 
+    // The select above also saturates -129 rounded up, which lands on -128
+    // anyway, so the flag compares the rounded value itself with the range.
+    wire signed [17:0] unsaturated_i = $signed(truncated_i) + $signed({1'b0, shifted_i[0]});
+    wire signed [17:0] unsaturated_q = $signed(truncated_q) + $signed({1'b0, shifted_q[0]});
+    wire               clipped_i     = (unsaturated_i[17:7] != {11{unsaturated_i[7]}});
+    wire               clipped_q     = (unsaturated_q[17:7] != {11{unsaturated_q[7]}});
+
+    assign clipped_set = residual_valid & (clipped_i | clipped_q);
+
     // Each update lane gets its own copy of e8, so that no register drives
     // the byte multipliers of more than one lane. The attribute stops
     // synthesis from merging the copies.
