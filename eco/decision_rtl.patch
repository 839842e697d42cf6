diff -ru a/rtl/kfme.sv b/rtl/kfme.sv
--- a/rtl/kfme.sv	2026-12-26 14:37:49.065818722 +0000
+++ b/rtl/kfme.sv	2026-12-26 14:37:49.073661512 +0000
@@ -88,6 +88,7 @@
   // registers and configuration crossing
   logic        cfg_landed;
   logic [7:0]  cfg_lambda;
+  logic [17:0] cfg_decision;
   logic [15:0] status_pairs;
   logic [15:0] status_west_drops;
   logic [15:0] status_north_drops;
@@ -115,7 +116,8 @@
     .test_drops  (status_test_drops),
     .test_active (status_test_active),
     .cfg_landed  (cfg_landed),
-    .cfg_lambda  (cfg_lambda)
+    .cfg_lambda  (cfg_lambda),
+    .cfg_decision (cfg_decision)
   );
 
   // west input and source store
@@ -310,6 +312,7 @@
   logic        pair_start;
   logic [15:0] pair_number;
   logic [7:0]  lambda;
+  logic [17:0] decision_control;
   logic        luma_cmd_valid;
   logic [2:0]  luma_cmd_cand;
   logic        luma_cmd_quarter;
@@ -452,6 +455,7 @@
     .pair_start        (pair_start),
     .pair_number       (pair_number),
     .lambda            (lambda),
+    .decision_control  (decision_control),
     .cand_mvx          (cand_mvx),
     .cand_mvy          (cand_mvy),
     .cand_isatd        (cand_isatd),
@@ -498,6 +502,7 @@
     .rst_n             (core_rst_n),
     .cfg_landed        (cfg_landed),
     .cfg_lambda        (cfg_lambda),
+    .cfg_decision      (cfg_decision),
     .west_head_valid   (west_head_valid),
     .west_head_slot    (west_head_slot),
     .west_head_pair    (west_head_pair),
@@ -520,6 +525,7 @@
     .pair_start        (pair_start),
     .pair_number       (pair_number),
     .lambda            (lambda),
+    .decision_control  (decision_control),
     .luma_cmd_valid    (luma_cmd_valid),
     .luma_cmd_cand     (luma_cmd_cand),
     .luma_cmd_quarter  (luma_cmd_quarter),
diff -ru a/rtl/kfme_apb.sv b/rtl/kfme_apb.sv
--- a/rtl/kfme_apb.sv	2026-12-26 14:37:49.065896858 +0000
+++ b/rtl/kfme_apb.sv	2026-12-26 14:37:49.073919494 +0000
@@ -1,8 +1,9 @@
 // APB register file of the block and its two crossings to the clk domain.
 // Accesses finish without wait states, with read data and the error flag
-// registered in the setup phase. LAMBDA is sent to clk over and over, and the
-// status counters come back the same way, so after a reset of either domain
-// both copies are brought up to date without any help from software.
+// registered in the setup phase. LAMBDA and DECISION are sent to clk over and
+// over, and the status counters come back the same way, so after a reset of
+// either domain both copies are brought up to date without any help from
+// software.
 module kfme_apb (
   input  logic        pclk,
   input  logic        presetn,
@@ -24,11 +25,13 @@
   input  logic [15:0] test_drops,
   input  logic        test_active,
   output logic        cfg_landed,
-  output logic [7:0]  cfg_lambda
+  output logic [7:0]  cfg_lambda,
+  output logic [17:0] cfg_decision
 );
 
   localparam logic [11:0] ADDR_ID          = 12'h000;
   localparam logic [11:0] ADDR_LAMBDA      = 12'h004;
+  localparam logic [11:0] ADDR_DECISION    = 12'h008;
   localparam logic [11:0] ADDR_PAIRS       = 12'h010;
   localparam logic [11:0] ADDR_WEST_DROPS  = 12'h014;
   localparam logic [11:0] ADDR_NORTH_DROPS = 12'h018;
@@ -46,6 +49,15 @@
   logic [7:0]  lambda;
   logic        register_clk;
   logic        lambda_write;
+  logic        force_decision;
+  logic        force_field;
+  logic [15:0] field_bias;
+  logic        decision_write;
+  logic        force_clk;
+  logic        bias_low_clk;
+  logic        bias_high_clk;
+  logic [25:0] config_word;
+  logic [25:0] config_clk;
   logic        setup;
   logic        mapped;
   logic        writable;
@@ -71,19 +83,26 @@
   );
 
   // Configuration to clk
+  // LAMBDA and DECISION share one held word, so a pair never takes one
+  // register from one send and the other from the next.
+  assign config_word = {field_bias, force_field, force_decision, lambda};
+
   kfme_cdc #(
-    .WIDTH          (8),
+    .WIDTH          (26),
     .RESTART_CYCLES (0)
   ) config_cdc (
     .src_clk    (pclk),
     .src_rst_n  (presetn),
-    .src_data   (lambda),
+    .src_data   (config_word),
     .dst_clk    (clk),
     .dst_rst_n  (rst_n),
-    .dst_data   (cfg_lambda),
+    .dst_data   (config_clk),
     .dst_landed (cfg_landed)
   );
 
+  assign cfg_lambda = config_clk[7:0];
+  assign cfg_decision = config_clk[25:8];
+
   // Address decode
   always_comb begin
     read_data = '0;
@@ -97,6 +116,12 @@
         read_data[7:0] = lambda;
         writable = 1'b1;
       end
+      ADDR_DECISION: begin
+        read_data[0] = force_decision;
+        read_data[1] = force_field;
+        read_data[31:16] = field_bias;
+        writable = 1'b1;
+      end
       ADDR_PAIRS: begin
         read_data[15:0] = status[15:0];
       end
@@ -157,4 +182,55 @@
     end
   end
 
+  // DECISION register
+  // Byte 1 holds no bit, so bytes 0, 2 and 3 each get a gate of their own.
+  assign decision_write = apb_psel && apb_penable && apb_pready && apb_pwrite && (apb_paddr == ADDR_DECISION);
+
+  kfme_clock_gate force_gate (
+    .clk     (pclk),
+    .en      (decision_write && apb_pstrb[0]),
+    .test_en (test_en),
+    .gclk    (force_clk)
+  );
+
+  kfme_clock_gate bias_low_gate (
+    .clk     (pclk),
+    .en      (decision_write && apb_pstrb[2]),
+    .test_en (test_en),
+    .gclk    (bias_low_clk)
+  );
+
+  kfme_clock_gate bias_high_gate (
+    .clk     (pclk),
+    .en      (decision_write && apb_pstrb[3]),
+    .test_en (test_en),
+    .gclk    (bias_high_clk)
+  );
+
+  always_ff @(posedge force_clk or negedge presetn) begin
+    if (!presetn) begin
+      force_decision <= 1'b0;
+      force_field <= 1'b0;
+    end else begin
+      force_decision <= apb_pwdata[0];
+      force_field <= apb_pwdata[1];
+    end
+  end
+
+  always_ff @(posedge bias_low_clk or negedge presetn) begin
+    if (!presetn) begin
+      field_bias[7:0] <= 8'd0;
+    end else begin
+      field_bias[7:0] <= apb_pwdata[23:16];
+    end
+  end
+
+  always_ff @(posedge bias_high_clk or negedge presetn) begin
+    if (!presetn) begin
+      field_bias[15:8] <= 8'd0;
+    end else begin
+      field_bias[15:8] <= apb_pwdata[31:24];
+    end
+  end
+
 endmodule
diff -ru a/rtl/kfme_decision.sv b/rtl/kfme_decision.sv
--- a/rtl/kfme_decision.sv	2026-12-26 14:37:49.066078949 +0000
+++ b/rtl/kfme_decision.sv	2026-12-26 14:37:56.988329848 +0000
@@ -12,6 +12,7 @@
   input  logic               pair_start,
   input  logic [15:0]        pair_number,
   input  logic [7:0]         lambda,
+  input  logic [17:0]        decision_control,
 
   input  logic [6*12-1:0]    cand_mvx,
   input  logic [6*12-1:0]    cand_mvy,
@@ -147,6 +148,12 @@
   logic [2:0]         beat;
   logic [2:0]         beat_cand;
   logic               field_decision;
+  logic [17:0]        pair_control;
+  logic               force_decision;
+  logic               force_field;
+  logic signed [15:0] field_bias;
+  logic signed [22:0] frame_threshold;
+  logic signed [22:0] field_signed;
 
   // candidate table
   always_comb begin
@@ -379,9 +386,35 @@
     end
   end
 
+  // The sequencer's copy of DECISION is taken again here and holds from one
+  // pair's start to the next, so the way across from the sequencer has a
+  // cycle of its own.
+  always_ff @(posedge clk) begin
+    pair_control <= decision_control;
+  end
+
+  assign force_decision = pair_control[0];
+  assign force_field = pair_control[1];
+  assign field_bias = pair_control[17:2];
+
+  // S + B < F is tested as S < F - B, which is exact in 23 bits and keeps a
+  // tie on frame. F - B is taken in RESULT_FIELD from the frame sum of
+  // RESULT_FRAME, so the subtraction and the compare each have a cycle.
+  always_ff @(posedge clk) begin
+    if (result_state == RESULT_FIELD) begin
+      frame_threshold <= 23'(frame_sum) - 23'(field_bias);
+    end
+  end
+
+  assign field_signed = 23'(field_sum);
+
   always_ff @(posedge clk) begin
     if (result_state == RESULT_DECIDE) begin
-      field_decision <= field_sum < frame_sum;
+      if (force_decision) begin
+        field_decision <= force_field;
+      end else begin
+        field_decision <= field_signed < frame_threshold;
+      end
     end
   end
 
@@ -394,6 +427,7 @@
       res_data[16] = field_decision;
       res_data[17] = top_pick;
       res_data[18] = bottom_pick;
+      res_data[19] = force_decision;
       res_data[40:20] = frame_sum;
       res_data[61:41] = field_sum;
     end else begin
diff -ru a/rtl/kfme_seq.sv b/rtl/kfme_seq.sv
--- a/rtl/kfme_seq.sv	2026-12-26 14:37:49.066378239 +0000
+++ b/rtl/kfme_seq.sv	2026-12-26 14:37:49.074266444 +0000
@@ -10,6 +10,7 @@
 
   input  logic               cfg_landed,
   input  logic [7:0]         cfg_lambda,
+  input  logic [17:0]        cfg_decision,
 
   input  logic               west_head_valid,
   input  logic               west_head_slot,
@@ -38,6 +39,7 @@
   output logic               pair_start,
   output logic [15:0]        pair_number,
   output logic [7:0]         lambda,
+  output logic [17:0]        decision_control,
 
   output logic               luma_cmd_valid,
   output logic [2:0]         luma_cmd_cand,
@@ -190,6 +192,7 @@
       read_half <= north_head_slot;
       pair_number <= west_head_pair;
       lambda <= cfg_lambda;
+      decision_control <= cfg_decision;
     end
   end
 
