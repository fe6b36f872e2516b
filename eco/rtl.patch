--- a/rtl/coconut_ine.sv
+++ b/rtl/coconut_ine.sv
@@ -50,6 +50,7 @@
   logic        ctrl_run;
   logic        ctrl_llr_negate;
   logic [3:0]  ctrl_mu_shift;
+  logic [7:0]  ctrl_threshold;
   logic [23:0] var_bg_init;
   logic        status_bank_a_full;
   logic        status_bank_b_full;
@@ -190,6 +191,7 @@
     .ctrl_run           (ctrl_run),
     .ctrl_llr_negate    (ctrl_llr_negate),
     .ctrl_mu_shift      (ctrl_mu_shift),
+    .ctrl_threshold     (ctrl_threshold),
     .var_bg_init        (var_bg_init),
     .status_ready       (init_done),
     .status_bank_a_full (status_bank_a_full),
@@ -371,6 +373,7 @@
     .reset_n           (reset_n),
     .scan_en           (scan_en),
     .ctrl_mu_shift     (ctrl_mu_shift),
+    .ctrl_threshold    (ctrl_threshold),
     .wb_valid          (wb_valid),
     .wb_tone           (wb_tone),
     .wb_final          (wb_final),
--- a/rtl/ine_em_updater.sv
+++ b/rtl/ine_em_updater.sv
@@ -7,6 +7,7 @@
   input  logic                     scan_en,
 
   input  logic [3:0]               ctrl_mu_shift,
+  input  logic [7:0]               ctrl_threshold,
 
   input  logic                     wb_valid,
   input  logic [9:0]               wb_tone,
@@ -95,6 +96,7 @@
   logic [9:0]                     s3_tone;
   logic [7:0]                     s3_p;
   logic [23:0]                    s3_vb;
+  logic                           s3_hold;             // p above the threshold: vb keeps its value
   logic signed [26:0]             s3_step;             // ((256 - p) d) >> (8 + mu_shift)
 
   logic                           s4_valid;
@@ -298,12 +300,14 @@
       s3_tone  <= '0;
       s3_p     <= '0;
       s3_vb    <= '0;
+      s3_hold  <= 1'b0;
       s3_step  <= '0;
     end else begin
       s3_valid <= s2_valid;
       s3_tone  <= s2_tone;
       s3_p     <= s2_p;
       s3_vb    <= s2_vb;
+      s3_hold  <= s2_p > ctrl_threshold;
       s3_step  <= 27'(($signed({s2_excess, 8'd0}) - 34'(s2_excess_product)) >>> (5'd8 + {1'b0, ctrl_mu_shift}));
     end
   end
@@ -332,7 +336,7 @@
       s4_valid  <= s3_valid;
       s4_tone   <= s3_tone;
       s4_p      <= s3_p;
-      s4_vb_new <= vb_new;
+      s4_vb_new <= s3_hold ? s3_vb : vb_new;
     end
   end
 
--- a/rtl/ine_regs.sv
+++ b/rtl/ine_regs.sv
@@ -28,6 +28,7 @@
   output logic        ctrl_run,
   output logic        ctrl_llr_negate,
   output logic [3:0]  ctrl_mu_shift,
+  output logic [7:0]  ctrl_threshold,
   output logic [23:0] var_bg_init,
 
   input  logic        status_ready,
@@ -281,7 +282,7 @@
 
   always_comb begin
     case (read_target)
-      TARGET_CTRL:        register_value = {8'hff, 16'd0, ctrl_mu_shift, 2'b00, ctrl_llr_negate, ctrl_run};
+      TARGET_CTRL:        register_value = {ctrl_threshold, 16'd0, ctrl_mu_shift, 2'b00, ctrl_llr_negate, ctrl_run};
       TARGET_STATUS:      register_value = {status_symbols, 9'd0, status_update_busy, status_pass,
                                             status_read_bank, status_bank_b_full, status_bank_a_full,
                                             status_ready};
@@ -399,6 +400,7 @@
       ctrl_run        <= 1'b1;
       ctrl_llr_negate <= 1'b0;
       ctrl_mu_shift   <= 4'd4;
+      ctrl_threshold  <= 8'd255;
       irq_enable      <= '0;
       var_bg_init     <= 24'h000400;
     end else begin
@@ -407,6 +409,8 @@
         ctrl_llr_negate <= write_data[1];
         ctrl_mu_shift   <= write_data[7:4];
       end
+      if (write_target == TARGET_CTRL && write_strobe[3])
+        ctrl_threshold <= write_data[31:24];
       if (write_target == TARGET_IRQ_ENABLE && write_strobe[0])
         irq_enable <= write_data[1:0];
       if (write_target == TARGET_VAR_BG_INIT)
