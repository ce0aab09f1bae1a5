diff -ru a/rtl/sic_reg_file.v b/rtl/sic_reg_file.v
--- a/rtl/sic_reg_file.v	2026-12-25 17:18:35.414002123 +0000
+++ b/rtl/sic_reg_file.v	2026-12-25 17:18:37.998275886 +0000
@@ -59,7 +59,7 @@
     localparam [7:0] REVISION    = 8'h04;
 
     // Block code, major and minor release number
-    localparam [31:0] REVISION_VALUE = 32'h051C_0102;
+    localparam [31:0] REVISION_VALUE = 32'h051C_0103;
 
     localparam [1:0] BUS_DONE  = 2'b01;
     localparam [1:0] BUS_ERROR = 2'b11;
@@ -182,7 +182,13 @@
     wire        next_done  = in_chain ? (chain_status == BUS_DONE) : global_done;
     wire        next_error = in_chain ? (chain_status == BUS_ERROR) : access_error;
     wire [31:0] revision_rdata = (target_global & revision_read) ? REVISION_VALUE : global_rdata;
-    wire [31:0] next_rdata     = in_chain ? chain_rdata : revision_rdata;
+
+    // BIST_STATUS.passed joins the read data on the same decode as REVISION,
+    // not in the case above, which also serves targets 5 to 7.
+    wire        status_read  = target_global & (access_addr == BIST_STATUS);
+    wire        bist_passed  = bist_done & ~(|bist_fail);
+    wire [31:0] status_rdata = {revision_rdata[31:3], revision_rdata[2] | (status_read & bist_passed), revision_rdata[1:0]};
+    wire [31:0] next_rdata   = in_chain ? chain_rdata : status_rdata;
 
     // ------------------------------------------------------------------------
     // Control
