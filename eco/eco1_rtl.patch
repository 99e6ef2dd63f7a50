--- a/rtl/rpn_apb_regs.sv
+++ b/rtl/rpn_apb_regs.sv
@@ -22,6 +22,7 @@
   input  logic [7:0]   template_valid,
   input  logic [7:0]   drop_count,
   input  logic         commit,          // pointwise start, staged set becomes active if pending
+  input  logic         weight_busy,     // a weight write would wait for the memory
   output logic         hold,
 
   // Active configuration
@@ -354,7 +355,7 @@
       if (cap_addr == ADDR_CTRL) begin
         read_hold <= {30'd0, hold, 1'b0};
       end else if (cap_addr == ADDR_CORE) begin
-        read_hold <= {drop_count, 8'd0, template_valid, 6'd0, hold, commit_pending};
+        read_hold <= {drop_count, 8'd0, template_valid, 5'd0, weight_busy, hold, commit_pending};
       end else if (cap_addr == ADDR_STRIDE) begin
         read_hold <= {24'd0, staged_stride};
       end else if (cap_addr == ADDR_PW_SHIFT) begin
--- a/rtl/rpn_frame_ctrl.sv
+++ b/rtl/rpn_frame_ctrl.sv
@@ -43,7 +43,8 @@
 
   // Weight memory writes
   input  logic        weight_req,
-  output logic        weight_grant
+  output logic        weight_grant,
+  output logic        weight_busy         // a pointwise phase or the bias load reads the memory
 );
 
   // TARGETS
@@ -148,6 +149,7 @@
   // bias load that would begin in the same cycle.
   assign bias_go      = reload_pending && !bias_loading && !pw_phase && !weight_req;
   assign weight_grant = weight_req && !pw_phase && !bias_loading;
+  assign weight_busy  = pw_phase || bias_loading;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/rpn_head.sv
+++ b/rtl/rpn_head.sv
@@ -88,6 +88,7 @@
   logic [55:0]  frame_box;
   logic         commit;
   logic         weight_grant;
+  logic         weight_busy;
 
   // Correlation and requantization
   logic         corr_gclk;
@@ -212,7 +213,8 @@
     .hold              (hold),
     .commit            (commit),
     .weight_req        (weight_req),
-    .weight_grant      (weight_grant)
+    .weight_grant      (weight_grant),
+    .weight_busy       (weight_busy)
   );
 
   rpn_corr_array u_corr (
@@ -365,6 +367,7 @@
     .template_valid (template_valid),
     .drop_count     (drop_count),
     .commit         (commit),
+    .weight_busy    (weight_busy),
     .hold           (hold),
     .stride         (stride),
     .pw_shift       (pw_shift),
