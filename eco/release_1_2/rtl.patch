--- a/rtl/sic_reg_file.v
+++ b/rtl/sic_reg_file.v
@@ -56,6 +56,10 @@
     localparam [7:0] BIST_STATUS = 8'h01;
     localparam [7:0] BIST_CYCLES = 8'h02;
     localparam [7:0] SEQ_STATUS  = 8'h03;
+    localparam [7:0] REVISION    = 8'h04;
+
+    // Block code, major and minor release number
+    localparam [31:0] REVISION_VALUE = 32'h051C_0102;
 
     localparam [1:0] BUS_DONE  = 2'b01;
     localparam [1:0] BUS_ERROR = 2'b11;
@@ -112,8 +116,9 @@
     wire [1:0] chain_index     = access_target[1:0];
     wire       target_chain    = ~access_target[2];
     wire       target_global   = (access_target == 3'd4);
-    wire       global_mapped   = (access_addr[7:2] == 6'd0);
-    wire       global_readonly = (access_addr == BIST_STATUS) | (access_addr == BIST_CYCLES);
+    wire       revision_read   = (access_addr == REVISION);
+    wire       global_mapped   = (access_addr[7:2] == 6'd0) | revision_read;
+    wire       global_readonly = (access_addr == BIST_STATUS) | (access_addr == BIST_CYCLES) | revision_read;
 
     wire access_error = access_reserved
                       | (~target_chain & ~target_global)
@@ -176,7 +181,8 @@
 
     wire        next_done  = in_chain ? (chain_status == BUS_DONE) : global_done;
     wire        next_error = in_chain ? (chain_status == BUS_ERROR) : access_error;
-    wire [31:0] next_rdata = in_chain ? chain_rdata : global_rdata;
+    wire [31:0] revision_rdata = (target_global & revision_read) ? REVISION_VALUE : global_rdata;
+    wire [31:0] next_rdata     = in_chain ? chain_rdata : revision_rdata;
 
     // ------------------------------------------------------------------------
     // Control
