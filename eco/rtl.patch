--- a/rtl/fpc.sv
+++ b/rtl/fpc.sv
@@ -192,6 +192,7 @@
 
   // ---------------------------------------------------------------- compare
   logic         ctrl_log_enable;
+  logic         ctrl_log_skip_unverified;
   logic         log_clear;
   logic [15:0]  dot_threshold;
   logic [8:0]   log_entries;
@@ -209,6 +210,7 @@
     .pair_result    (pair_result),
     .pair_flags     (pair_flags),
     .log_enable     (ctrl_log_enable),
+    .log_skip_unverified (ctrl_log_skip_unverified),
     .log_clear      (log_clear),
     .dot_threshold  (dot_threshold),
     .vrd_valid      (vrd_valid),
@@ -266,6 +268,7 @@
     .ctrl_e4m3_sat        (ctrl_e4m3_sat),
     .ctrl_tininess_before (ctrl_tininess_before),
     .ctrl_log_enable      (ctrl_log_enable),
+    .ctrl_log_skip_unverified (ctrl_log_skip_unverified),
     .log_clear            (log_clear),
     .dot_threshold        (dot_threshold),
     .verdict_valid        (verdict_valid),
--- a/rtl/fpc_compare.sv
+++ b/rtl/fpc_compare.sv
@@ -13,6 +13,7 @@
   input  logic [4:0]   pair_flags,
 
   input  logic         log_enable,
+  input  logic         log_skip_unverified,
   input  logic         log_clear,
   input  logic [15:0]  dot_threshold,
 
@@ -253,7 +254,10 @@
   logic [127:0] log_word;
   logic         log_keep;
 
-  assign log_keep = verdict_valid && log_enable && (verdict_code != VRD_PASS);
+  // While LOG_SKIP_UNVERIFIED is set, unverified verdicts are neither written
+  // nor counted by the log; they still go out and are counted by the registers.
+  assign log_keep = verdict_valid && log_enable && (verdict_code != VRD_PASS) &&
+                    !(log_skip_unverified && (verdict_code == VRD_UNVERIFIED));
 
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/fpc_regs.sv
+++ b/rtl/fpc_regs.sv
@@ -20,6 +20,7 @@
   output logic         ctrl_e4m3_sat,
   output logic         ctrl_tininess_before,
   output logic         ctrl_log_enable,
+  output logic         ctrl_log_skip_unverified,
   output logic         log_clear,
   output logic [15:0]  dot_threshold,
 
@@ -118,7 +119,8 @@
     case (access_address)
       ADDR_ID:             register_value = ID_VALUE;
       ADDR_PARAM:          register_value = 32'(LANES);
-      ADDR_CTRL:           register_value = {29'd0, ctrl_log_enable, ctrl_tininess_before, ctrl_e4m3_sat};
+      ADDR_CTRL:           register_value = {28'd0, ctrl_log_skip_unverified, ctrl_log_enable,
+                                             ctrl_tininess_before, ctrl_e4m3_sat};
       ADDR_DOT_THRESHOLD:  register_value = {16'd0, dot_threshold};
       ADDR_CNT_VERDICTS:   register_value = counter[0];
       ADDR_CNT_PASS:       register_value = counter[1];
@@ -153,6 +155,7 @@
       ctrl_e4m3_sat        <= 1'b1;
       ctrl_tininess_before <= 1'b0;
       ctrl_log_enable      <= 1'b1;
+      ctrl_log_skip_unverified <= 1'b0;
       dot_threshold        <= 16'd4;
       log_read_index       <= '0;
       log_clear            <= 1'b0;
@@ -178,6 +181,7 @@
                 ctrl_e4m3_sat        <= access_data[0];
                 ctrl_tininess_before <= access_data[1];
                 ctrl_log_enable      <= access_data[2];
+                ctrl_log_skip_unverified <= access_data[3];
                 log_clear            <= access_data[8];
                 count_clear          <= access_data[9];
               end
