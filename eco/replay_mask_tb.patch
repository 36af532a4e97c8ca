diff -ru a/tb/gnss_rre_tb.sv b/tb/gnss_rre_tb.sv
--- a/tb/gnss_rre_tb.sv
+++ b/tb/gnss_rre_tb.sv
@@ -1968,6 +1968,106 @@
     reg_write(RPL_CTRL, 32'h00F);
   endtask
 
+  // band enables cleared in a run or in armed, then a stop
+  localparam int MASK_WORDS = 40;
+
+  task automatic mask_arm(input string what);
+    logic [31:0] status;
+    reg_write(RPL_CTRL, 32'h0000_010F);
+    for (int b = 0; b < 4; b++) begin
+      reg_read(RPL_STATUS, status);
+      if (free_banks(status, b) == 0)
+        fail($sformatf("%s: RPL_STATUS %08h gives band %0d no free bank", what, status, b));
+      send_bank(b, 0, MASK_WORDS, 1'b1);
+    end
+    wait_replay_state(1, 20000, {what, ": arming"});
+    dac_expect(dac_lines, 4'hF);
+  endtask
+
+  task automatic mask_clear_in_armed(input string what);
+    reg_write(RPL_CTRL, 32'h0000_0100);
+    reg_check(RPL_STATUS, 32'h3, 32'h1, {what, ": state after band_enable 0 in armed"});
+  endtask
+
+  // An isolated write raises stop_pulse in the cycle before the 7th to 9th clk_sample edge after its setup
+  // edge, so a strobe taken at the 4th or 5th edge meets it in the first round of the run.
+  task automatic stop_in_first_round(input int strobe_at, input string what);
+    longint setup_edges;
+    #(FORMAT_ISOLATED_NS);
+    fork
+      reg_write(RPL_CMD, 32'd1);
+      begin
+        @(apb_setup_event);
+        setup_edges = sample_edge_time > apb_setup_time - DRIVE_DELAY ? cycle - 1 : cycle;
+        while (cycle < setup_edges + strobe_at - 2)
+          drive_point();
+        strobe_replay(1'b1);
+      end
+    join
+    wait_run_end(STOP_CYCLES + 2);
+    if (dac_outputs != 4)
+      fail($sformatf("bench timing: %s gave %0d outputs, expected one round", what, dac_outputs));
+  endtask
+
+  // the next arming latches no band, and the stop in armed that follows leaves replay idle
+  task automatic mask_after_run(input string what);
+    note($sformatf("%s: %0d outputs compared with band enables 1111", what, dac_outputs));
+    if (dac_outputs < 4)
+      fail($sformatf("%s: the run gave %0d outputs", what, dac_outputs));
+    wait_replay_state(1, 2000, {what, ": arming with no band enabled"});
+    dac_expect(dac_lines, 4'h0);
+    strobe_replay(1'b1);
+    wait_dac_outputs(4 * 20);
+    stop_replay();
+    wait_replay_state(1, 2000, {what, ": arming again with no band enabled"});
+    reg_write(RPL_CTRL, 32'h0000_000F);
+    stop_replay();
+    reg_check(RPL_STATUS, 32'h3, 32'h0, {what, ": state after a stop in armed"});
+  endtask
+
+  task automatic test_mask_after_stop();
+    int armed_delays [3] = '{20, 97, 200};
+    int run_delays [5] = '{20, 61, 102, 143, 200};
+    string what;
+    load_replay_case("format");
+    begin_test();
+    load_coefficients(1);
+    load_config();
+
+    // cleared in armed, and the run stopped in its first round
+    for (int strobe_at = 4; strobe_at <= 5; strobe_at++) begin
+      what = $sformatf("band_enable 0 in armed, strobe at edge %0d of the stop", strobe_at);
+      mask_arm(what);
+      mask_clear_in_armed(what);
+      stop_in_first_round(strobe_at, what);
+      mask_after_run(what);
+    end
+
+    // cleared in armed
+    foreach (armed_delays[i]) begin
+      what = $sformatf("band_enable 0 in armed, stop %0d cycles into the run", armed_delays[i]);
+      mask_arm(what);
+      mask_clear_in_armed(what);
+      strobe_replay(1'b1);
+      sample_cycles(armed_delays[i]);
+      stop_replay();
+      mask_after_run(what);
+    end
+
+    // cleared about 200 cycles into the run
+    foreach (run_delays[i]) begin
+      what = $sformatf("band_enable 0 in the run, stop %0d cycles after", run_delays[i]);
+      mask_arm(what);
+      strobe_replay(1'b1);
+      sample_cycles(200);
+      reg_write(RPL_CTRL, 32'h0000_0100);
+      sample_cycles(run_delays[i]);
+      stop_replay();
+      mask_after_run(what);
+    end
+    reg_write(RPL_CTRL, 32'h0000_000F);
+  endtask
+
   // record control
   task automatic record_stop_at(input int round, input int span, input int close_number, output int rounds);
     int first;
@@ -3166,7 +3266,11 @@
       "format": test_format();
       "steps": test_steps();
       "coef_map": test_coef_map();
-      "dac_format": test_dac_format();
+      // the bench keeps to twelve runs, so the band enable checks after a stop share the format run
+      "dac_format": begin
+        test_dac_format();
+        test_mask_after_stop();
+      end
       "replay_control": test_replay_control();
       "record_control": test_record_control();
       "bist": test_bist();
