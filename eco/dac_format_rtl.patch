diff -ru a/rtl/carrier_rotator.sv b/rtl/carrier_rotator.sv
--- a/rtl/carrier_rotator.sv
+++ b/rtl/carrier_rotator.sv
@@ -5,6 +5,8 @@
   input  logic [3:0][31:0] nco_inc_shadow,
   input  logic [3:0][31:0] nco_init,
   input  logic [3:0]       band_active,
+  input  logic             offset_binary,
+  input  logic             swap_iq,
   input  logic [1:0]       slot,
   input  logic             running,
   input  logic             load_init,
@@ -216,6 +218,19 @@
     end
   end
 
+  // dac format: band zeroing, then swap, then offset binary
+  logic               sample_present;
+  logic [13:0]        zeroed_i;
+  logic [13:0]        zeroed_q;
+  logic [13:0]        swapped_i;
+  logic [13:0]        swapped_q;
+
+  assign sample_present = limit_valid_q && band_active[limit_band_q];
+  assign zeroed_i = sample_present ? limited_i_q : 14'd0;
+  assign zeroed_q = sample_present ? limited_q_q : 14'd0;
+  assign swapped_i = swap_iq ? zeroed_q : zeroed_i;
+  assign swapped_q = swap_iq ? zeroed_i : zeroed_q;
+
   // dac output registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -226,8 +241,8 @@
     end else begin
       dac_valid <= limit_valid_q;
       dac_band <= limit_valid_q ? limit_band_q : 2'd0;
-      dac_i <= limit_valid_q && band_active[limit_band_q] ? limited_i_q : 14'd0;
-      dac_q <= limit_valid_q && band_active[limit_band_q] ? limited_q_q : 14'd0;
+      dac_i <= {swapped_i[13] ^ offset_binary, swapped_i[12:0]};
+      dac_q <= {swapped_q[13] ^ offset_binary, swapped_q[12:0]};
     end
   end
 
diff -ru a/rtl/gnss_rre.sv b/rtl/gnss_rre.sv
--- a/rtl/gnss_rre.sv
+++ b/rtl/gnss_rre.sv
@@ -117,6 +117,8 @@
   logic             rec_enable;
   logic [3:0]       band_enable;
   logic             load_enable;
+  logic             dac_offset_binary;
+  logic             dac_swap_iq;
   logic             stop_pulse;
   logic             apply_pulse;
   logic             coef_wr_pulse;
@@ -178,6 +180,8 @@
     .rec_enable           (rec_enable),
     .band_enable          (band_enable),
     .load_enable          (load_enable),
+    .dac_offset_binary    (dac_offset_binary),
+    .dac_swap_iq          (dac_swap_iq),
     .stop_pulse           (stop_pulse),
     .apply_pulse          (apply_pulse),
     .coef_wr_pulse        (coef_wr_pulse),
@@ -498,6 +502,8 @@
     .nco_inc_shadow (nco_inc_shadow),
     .nco_init       (nco_init),
     .band_active    (band_active),
+    .offset_binary  (dac_offset_binary),
+    .swap_iq        (dac_swap_iq),
     .slot           (slot),
     .running        (running),
     .load_init      (load_init),
diff -ru a/rtl/regfile.sv b/rtl/regfile.sv
--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -16,6 +16,8 @@
   output logic             rec_enable,
   output logic [3:0]       band_enable,
   output logic             load_enable,
+  output logic             dac_offset_binary,
+  output logic             dac_swap_iq,
   output logic             stop_pulse,
   output logic             apply_pulse,
   output logic             coef_wr_pulse,
@@ -203,7 +205,7 @@
       4'd2: misc_rdata = {28'd0, record_empty, band_error_q, overrun_q, rec_enable || !record_empty};
       4'd3: misc_rdata = {16'd0, overrun_count_q};
       4'd4: misc_rdata = {21'd0, last_count_q};
-      4'd8: misc_rdata = {23'd0, load_enable, 4'd0, band_enable};
+      4'd8: misc_rdata = {21'd0, dac_swap_iq, dac_offset_binary, load_enable, 4'd0, band_enable};
       4'd10: misc_rdata = {8'd0, free_banks, 7'd0, load_enable, coef_valid, format_error_q, strobe_ignored_q, underrun_q, 2'd0, replay_state};
       4'd12: misc_rdata = {21'd0, coef_tap, coef_phase};
       4'd14: misc_rdata = {31'd0, coef_valid};
@@ -330,6 +332,8 @@
     if (!rst_n) begin
       band_enable <= 4'hF;
       load_enable <= 1'b0;
+      dac_offset_binary <= 1'b0;
+      dac_swap_iq <= 1'b0;
       stop_pulse <= 1'b0;
       apply_pulse <= 1'b0;
       underrun_q <= 1'b0;
@@ -338,6 +342,8 @@
     end else begin
       if (misc_write[8]) begin
         band_enable <= reg_wdata[3:0];
+        dac_offset_binary <= reg_wdata[9];
+        dac_swap_iq <= reg_wdata[10];
       end
       if (load_disable_pulse) begin
         load_enable <= 1'b0;
