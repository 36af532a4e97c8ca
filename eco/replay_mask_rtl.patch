diff -ru a/rtl/carrier_rotator.sv b/rtl/carrier_rotator.sv
--- a/rtl/carrier_rotator.sv
+++ b/rtl/carrier_rotator.sv
@@ -16,6 +16,7 @@
   input  logic [1:0]       fir_band,
   input  logic [15:0]      fir_i,
   input  logic [15:0]      fir_q,
+  output logic             sample_ahead,
   output logic             dac_valid,
   output logic [1:0]       dac_band,
   output logic [13:0]      dac_i,
@@ -218,6 +219,9 @@
     end
   end
 
+  // samples that will still read band_active at the dac output register
+  assign sample_ahead = rotate_valid_q || sum_valid_q;
+
   // dac format: band zeroing, then swap, then offset binary
   logic               sample_present;
   logic [13:0]        zeroed_i;
diff -ru a/rtl/gnss_rre.sv b/rtl/gnss_rre.sv
--- a/rtl/gnss_rre.sv
+++ b/rtl/gnss_rre.sv
@@ -433,6 +433,7 @@
 
   logic [1:0]  slot;
   logic [3:0]  band_active;
+  logic        rotator_ahead;
   logic        running;
   logic        load_init;
   logic [3:0]  band_started;
@@ -483,6 +484,7 @@
     .sample1_i            (sample1_i),
     .sample1_q            (sample1_q),
     .band_loaded          (band_loaded),
+    .rotator_ahead        (rotator_ahead),
     .slot                 (slot),
     .band_active          (band_active),
     .running              (running),
@@ -513,6 +515,7 @@
     .fir_band       (fir_band),
     .fir_i          (fir_i),
     .fir_q          (fir_q),
+    .sample_ahead   (rotator_ahead),
     .dac_valid      (dac_valid),
     .dac_band       (dac_band),
     .dac_i          (dac_i),
diff -ru a/rtl/resampler.sv b/rtl/resampler.sv
--- a/rtl/resampler.sv
+++ b/rtl/resampler.sv
@@ -39,6 +39,7 @@
   input  logic [11:0]      sample1_i,
   input  logic [11:0]      sample1_q,
   input  logic [3:0]       band_loaded,
+  input  logic             rotator_ahead,
   output logic [1:0]       slot,
   output logic [3:0]       band_active,
   output logic             running,
@@ -67,6 +68,7 @@
   logic [1:0]             slot_q;
   logic                   round_q;
   logic                   ready;
+  logic                   samples_ahead;
   logic                   start_accept;
   logic                   stop_boundary;
   logic                   flush_now;
@@ -157,8 +159,12 @@
   // arming, checked in idle only
   // the history and the decoder clear a cycle after a flush, so the flush
   // cycle itself must not arm
+  // the rotator reads band_active at its dac output register, so replay
+  // arms only once every sample of the run before has passed it
+  assign samples_ahead = |tag_valid_q || fir_valid_q || rotator_ahead;
+
   always_comb begin
-    ready = coef_valid && !bist_busy && !flush_q;
+    ready = coef_valid && !bist_busy && !flush_q && !samples_ahead;
     for (int b = 0; b < 4; b++) begin
       if (band_enable[b] && !(primed[b] && band_loaded[b])) begin
         ready = 1'b0;
