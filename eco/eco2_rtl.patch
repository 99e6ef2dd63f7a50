--- a/rtl/rpn_apb_regs.sv
+++ b/rtl/rpn_apb_regs.sv
@@ -64,9 +64,11 @@
   logic        core_access;
   logic [31:0] local_rdata;
 
+  // The in-reset flag stays out of the APB reset. Cleared stages would show
+  // a running core for two edges after an APB reset, whatever the core does.
   rpn_sync u_core_reset_sync (
     .clk   (apb_pclk),
-    .rst_n (apb_rst_n),
+    .rst_n (1'b1),
     .d     (core_in_reset),
     .q     (core_reset_seen)
   );
