diff -ru a/tb/gnss_rre_tb.sv b/tb/gnss_rre_tb.sv
--- a/tb/gnss_rre_tb.sv
+++ b/tb/gnss_rre_tb.sv
@@ -152,6 +152,10 @@
   always @(posedge clk_sample)
     cycle <= cycle + 1;
 
+  realtime sample_edge_time = 0;
+  always @(posedge clk_sample)
+    sample_edge_time = $realtime;
+
   // a run stops at its 40th error (+max_errors) so that a failing run stays short
   int max_errors = 40;
 
@@ -256,11 +260,52 @@
     end
   endtask
 
+  // dac format fields of RPL_CTRL, {dac_swap_iq, dac_offset_binary}
+  // A write changes the format a few cycles before it completes, so from its setup phase to its end the
+  // outputs may still be in the old format, until the first output in the new one. A request waits in the
+  // bridge until the acknowledge of the transfer before it has returned to zero, which takes up to three
+  // apb_pclk cycles after that transfer completes and widens the window.
+  localparam int FORMAT_FIRST_EDGE = 7;
+  localparam int FORMAT_LAST_EDGE = 9;
+  localparam int FORMAT_LAST_EDGE_FOLLOWING = 16;
+  localparam real FORMAT_ISOLATED_NS = 3 * APB_PERIOD;
+  logic [1:0] dac_format = 2'b00;
+  logic [1:0] dac_format_old = 2'b00;
+  bit dac_format_open = 1'b0;
+  longint dac_format_setup_edges = 0;
+  real dac_format_gap_ns = 0.0;
+  longint dac_format_first_edge = -1;
+  longint dac_format_last_old_edge = -1;
+
+  function automatic void format_write_begin(input logic [1:0] format);
+    dac_format_old = dac_format;
+    dac_format = format;
+    dac_format_open = 1'b1;
+    dac_format_first_edge = -1;
+    dac_format_last_old_edge = -1;
+    // clk_sample edges up to the apb_pclk edge that opens the setup phase
+    dac_format_setup_edges = sample_edge_time > apb_setup_time - DRIVE_DELAY ? cycle - 1 : cycle;
+    dac_format_gap_ns = apb_setup_time - apb_done_time;
+  endfunction
+
+  function automatic void format_write_end(input bit taken);
+    if (!taken)
+      dac_format = dac_format_old;
+    dac_format_open = 1'b0;
+  endfunction
+
+  always @(negedge rst_sample_n) begin
+    dac_format = 2'b00;
+    dac_format_old = 2'b00;
+    dac_format_open = 1'b0;
+  end
+
   // apb master
   bit apb_lock = 1'b0;
   realtime apb_setup_time = 0;
   longint apb_setup_cycle = 0;
   longint apb_done_cycle = 0;
+  realtime apb_done_time = -1.0e9;
   event apb_setup_event;
   realtime reset_event_time = 0;
 
@@ -301,6 +346,8 @@
     apb_setup_time = $realtime;
     apb_setup_cycle = cycle;
     ->apb_setup_event;
+    if (write && address[11:2] == RPL_CTRL[11:2])
+      format_write_begin(wdata[10:9]);
     apb_psel = 1'b1;
     apb_penable = 1'b0;
     apb_pwrite = write;
@@ -338,9 +385,12 @@
       error = 1'b0;
     end else begin
       apb_done_cycle = cycle;
+      apb_done_time = $realtime;
       if (apb_setup_time - reset_event_time > 300.0 && (waited < 1 || waited > 8))
         fail($sformatf("apb %s of %03h set up at %0.1f ns completed after %0d wait states, expected 1 to 8", write ? "write" : "read", address, apb_setup_time, waited));
     end
+    if (write && address[11:2] == RPL_CTRL[11:2])
+      format_write_end(!aborted && !error);
     apb_psel = 1'b0;
     apb_penable = 1'b0;
     apb_lock = 1'b0;
@@ -719,7 +769,7 @@
   endtask
 
   function automatic string dac_text(input logic [29:0] word);
-    return $sformatf("band %0d i %0d q %0d", word[29:28], $signed(word[27:14]), $signed(word[13:0]));
+    return $sformatf("band %0d i %0d q %0d (%04h %04h)", word[29:28], $signed(word[27:14]), $signed(word[13:0]), word[27:14], word[13:0]);
   endfunction
 
   function automatic logic [29:0] dac_expected(input int index);
@@ -729,6 +779,46 @@
     return word;
   endfunction
 
+  // band zeroing first, then swap, then offset binary
+  function automatic logic [29:0] dac_in_format(input logic [29:0] word, input logic [1:0] format);
+    logic [13:0] i = format[1] ? word[13:0] : word[27:14];
+    logic [13:0] q = format[1] ? word[27:14] : word[13:0];
+    i[13] = i[13] ^ format[0];
+    q[13] = q[13] ^ format[0];
+    return {word[29:28], i, q};
+  endfunction
+
+  function automatic string format_text(input logic [1:0] format);
+    string text = format[0] ? "offset binary" : "two's complement";
+    if (format[1])
+      text = {text, ", swapped"};
+    return text;
+  endfunction
+
+  // one output against the format in force, or during a write against the old format until the first new output
+  function automatic void dac_check(input int index, input logic [29:0] seen);
+    logic [29:0] base = dac_expected(index);
+    logic [29:0] in_new = dac_in_format(base, dac_format);
+    logic [29:0] in_old = dac_in_format(base, dac_format_old);
+    bit old_allowed = dac_format_open && dac_format_first_edge < 0;
+    bit i_new = seen[29:14] === in_new[29:14] && seen[13:0] === in_old[13:0];
+    bit q_new = seen[29:14] === in_old[29:14] && seen[13:0] === in_new[13:0];
+    if (seen === in_new) begin
+      if (dac_format_open && seen !== in_old && dac_format_first_edge < 0)
+        dac_format_first_edge = cycle;
+    end else if (old_allowed && seen === in_old) begin
+      dac_format_last_old_edge = cycle;
+    end else if (dac_format_open && (i_new || q_new)) begin
+      fail($sformatf("dac output %0d (round %0d) mixes two formats: %s in %s and %s in %s, seen %s", index, index / 4,
+                     i_new ? "dac_i" : "dac_q", format_text(dac_format), i_new ? "dac_q" : "dac_i", format_text(dac_format_old),
+                     dac_text(seen)));
+    end else begin
+      fail($sformatf("dac output %0d (round %0d): expected %s in %s%s, seen %s", index, index / 4, dac_text(in_new),
+                     format_text(dac_format), old_allowed ? $sformatf(" or %s in %s", dac_text(in_old), format_text(dac_format_old)) : "",
+                     dac_text(seen)));
+    end
+  endfunction
+
   function automatic void note_latency(input int value);
     if (latency_cycles < 0)
       latency_cycles = value;
@@ -741,7 +831,6 @@
 
   always @(negedge clk_sample) begin
     logic [29:0] seen;
-    logic [29:0] expected;
     if (sample_in_reset()) begin
       dac_running = 1'b0;
       start_pending = 1'b0;
@@ -759,11 +848,8 @@
         end
         if (dac_band !== dac_outputs[1:0])
           fail($sformatf("dac output %0d has band %0d, expected %0d", dac_outputs, dac_band, dac_outputs[1:0]));
-        if (dac_compare && dac_outputs < dac_compare_limit) begin
-          expected = dac_expected(dac_outputs);
-          if (seen !== expected)
-            fail($sformatf("dac output %0d (round %0d): expected %s, seen %s", dac_outputs, dac_outputs / 4, dac_text(expected), dac_text(seen)));
-        end
+        if (dac_compare && dac_outputs < dac_compare_limit)
+          dac_check(dac_outputs, seen);
         if (dac_store && dac_outputs >= dac_store_base && dac_outputs < dac_store_base + 512)
           dac_stored[dac_outputs - dac_store_base] = seen;
         if (dac_outputs % 80 == 0 && dac_outputs / 80 < 256)
@@ -1378,16 +1464,16 @@
     dac_store = 1'b0;
 
     for (int k = base; k < base + 4 * (apply_candidates + 33) && deviation < 0; k++)
-      if (dac_stored[k - base] !== dac_table[k])
+      if (dac_stored[k - base] !== dac_in_format(dac_table[k], dac_format))
         deviation = k / 4;
     for (int c = 0; c < apply_candidates && found < 0; c++) begin
       int round = apply_first + c;
       ok = 1'b1;
       for (int k = base; k < 4 * round; k++)
-        if (dac_stored[k - base] !== dac_table[k])
+        if (dac_stored[k - base] !== dac_in_format(dac_table[k], dac_format))
           ok = 1'b0;
       for (int j = 0; j < 128; j++)
-        if (dac_stored[4 * round - base + j] !== apply_dac_table[128 * c + j])
+        if (dac_stored[4 * round - base + j] !== dac_in_format(apply_dac_table[128 * c + j], dac_format))
           ok = 1'b0;
       if (ok)
         found = round;
@@ -1398,11 +1484,12 @@
         int c = deviation - 1 - apply_first;
         first_bad = -1;
         for (int j = 0; j < 128 && first_bad < 0; j++)
-          if (dac_stored[4 * (deviation - 1) - base + j] !== apply_dac_table[128 * c + j])
+          if (dac_stored[4 * (deviation - 1) - base + j] !== dac_in_format(apply_dac_table[128 * c + j], dac_format))
             first_bad = j;
         if (first_bad >= 0)
           fail($sformatf("apply at round %0d: output %0d expected %s, seen %s", deviation - 1, 4 * (deviation - 1) + first_bad,
-                         dac_text(apply_dac_table[128 * c + first_bad]), dac_text(dac_stored[4 * (deviation - 1) - base + first_bad])));
+                         dac_text(dac_in_format(apply_dac_table[128 * c + first_bad], dac_format)),
+                         dac_text(dac_stored[4 * (deviation - 1) - base + first_bad])));
       end
     end else begin
       note($sformatf("apply took effect at the start of round %0d (write issued at output round %0d, done at %0d)", found, round_issued, round_done));
@@ -1504,6 +1591,110 @@
     check_replay_idle(32'h10, "RPL_STATUS after the coef_map run (underrun set)");
   endtask
 
+  // dac format
+  task automatic format_replay(input logic [1:0] format, input logic [3:0] bands, input int outputs);
+    reg_write(RPL_CTRL, {21'd0, format, 1'b1, 4'd0, bands});
+    for (int b = 0; b < 4; b++)
+      send_bank(b, 0, replay_lines[b], 1'b1);
+    wait_replay_state(1, 20000, $sformatf("arming in %s", format_text(format)));
+    dac_expect(outputs, bands);
+    strobe_replay(1'b1);
+    wait_dac_outputs(outputs);
+    note($sformatf("%0d outputs compared in %s with band enables %b", outputs, format_text(format), bands));
+    stop_replay();
+    wait_run_end(200);
+  endtask
+
+  task automatic test_dac_format();
+    int order [12] = '{1, 0, 2, 0, 3, 1, 2, 1, 3, 2, 3, 0};
+    logic [1:0] previous;
+    int edges;
+    int last_edge;
+    bit isolated;
+    int isolated_min = 1 << 30;
+    int isolated_max = -1;
+    int following_max = -1;
+    load_replay_case("format");
+    begin_test();
+
+    // reset values and read back
+    reg_check(RPL_CTRL, 32'hFFFF_FFFF, 32'h0000_000F, "RPL_CTRL after reset");
+    reg_write(RPL_CTRL, 32'hFFFF_FFFF);
+    reg_check(RPL_CTRL, 32'hFFFF_FFFF, 32'h0000_070F, "RPL_CTRL with every bit written 1");
+    reg_write(RPL_CTRL, 32'hFFFF_F8F0);
+    reg_check(RPL_CTRL, 32'hFFFF_FFFF, 32'h0000_0000, "RPL_CTRL with only the unused bits written 1");
+    reg_write(RPL_CTRL, 32'h0000_0200);
+    reg_check(RPL_CTRL, 32'hFFFF_FFFF, 32'h0000_0200, "RPL_CTRL with dac_offset_binary alone");
+    reg_write(RPL_CTRL, 32'h0000_0400);
+    reg_check(RPL_CTRL, 32'hFFFF_FFFF, 32'h0000_0400, "RPL_CTRL with dac_swap_iq alone");
+
+    // the fields live in the sample domain
+    reg_write(RPL_CTRL, 32'h0000_0605);
+    apb_presetn = 1'b0;
+    #(APB_RESET_NS);
+    apb_presetn = 1'b1;
+    wait_domains_out();
+    reg_check(RPL_CTRL, 32'hFFFF_FFFF, 32'h0000_0605, "RPL_CTRL after apb_presetn alone");
+    pulse_sample_reset(SAMPLE_RESET_NS);
+    wait_domains_out();
+    reg_check(RPL_CTRL, 32'hFFFF_FFFF, 32'h0000_000F, "RPL_CTRL after rst_sample_n alone");
+
+    // a replay in each format, each with another band disabled
+    load_coefficients(1);
+    load_config();
+    for (int format = 0; format < 4; format++)
+      format_replay(2'(format), 4'hF ^ (4'd1 << format), 4 * 120);
+
+    // every change of format during one run, twice, at drifting phases of the two clocks and at three
+    // distances from the transfer before
+    reg_write(RPL_CTRL, 32'h0000_010F);
+    for (int b = 0; b < 4; b++)
+      send_bank(b, 0, replay_lines[b], 1'b1);
+    wait_replay_state(1, 20000, "arming for format changes");
+    dac_expect(dac_lines, 4'hF);
+    strobe_replay(1'b1);
+    wait_dac_outputs(40);
+    for (int trial = 0; trial < 24; trial++) begin
+      previous = dac_format;
+      reg_write(RPL_CTRL, {21'd0, 2'(order[trial % 12]), 1'b1, 4'd0, 4'hF});
+      isolated = dac_format_gap_ns >= FORMAT_ISOLATED_NS - 1.0;
+      last_edge = isolated ? FORMAT_LAST_EDGE : FORMAT_LAST_EDGE_FOLLOWING;
+      edges = int'(dac_format_first_edge - dac_format_setup_edges);
+      if (dac_format_first_edge < 0) begin
+        fail($sformatf("write from %s to %s: no output in the new format before the write completed", format_text(previous), format_text(dac_format)));
+      end else begin
+        note($sformatf("write from %s to %s, set up %0.0f ns after the previous transfer: first output in the new format at clk_sample edge %0d of the setup phase, last in the old format at edge %0d",
+                       format_text(previous), format_text(dac_format), dac_format_gap_ns, edges, dac_format_last_old_edge - dac_format_setup_edges));
+        if (edges < FORMAT_FIRST_EDGE || edges > last_edge)
+          fail($sformatf("write from %s to %s, set up %0.0f ns after the previous transfer: first output in the new format at edge %0d of the setup phase, expected %0d to %0d",
+                         format_text(previous), format_text(dac_format), dac_format_gap_ns, edges, FORMAT_FIRST_EDGE, last_edge));
+        if (isolated) begin
+          isolated_min = edges < isolated_min ? edges : isolated_min;
+          isolated_max = edges > isolated_max ? edges : isolated_max;
+        end else begin
+          following_max = edges > following_max ? edges : following_max;
+        end
+      end
+
+      // the next setup phase one, two or four apb_pclk cycles after this write completes
+      case ((trial + trial / 12) % 3)
+        0: ;
+        1: #(APB_PERIOD + 5.0);
+        default: #(FORMAT_ISOLATED_NS - 15.0);
+      endcase
+    end
+    if (isolated_max < 0 || following_max < 0)
+      fail("bench timing: the format changes lack an isolated write or a write that follows another closely");
+    if (dac_outputs >= dac_lines)
+      fail($sformatf("bench timing: the format changes ran past the %0d compared outputs", dac_lines));
+    stop_replay();
+    wait_run_end(200);
+    reg_write(RPL_CTRL, 32'h0000_000F);
+    $display("FIGURE format_window_min_cycles %0d", isolated_min);
+    $display("FIGURE format_window_max_cycles %0d", isolated_max);
+    $display("FIGURE format_window_following_max_cycles %0d", following_max);
+  endtask
+
   // replay control
   function automatic int format_rounds(input int band, input int words);
     return rounds_available(band, words / 4 * 20);
@@ -2434,7 +2625,7 @@
       reg_check(RPL_CTRL, 32'hFFFF_FFFF, pattern & 32'h0000_000F, "RPL_CTRL read back");
     end
     reg_write(RPL_CTRL, 32'hFFFF_FEFF);
-    reg_check(RPL_CTRL, 32'hFFFF_FFFF, 32'h0000_000F, "RPL_CTRL unused bits");
+    reg_check(RPL_CTRL, 32'hFFFF_FFFF, 32'h0000_060F, "RPL_CTRL unused bits");
     reg_write(RPL_CTRL, 32'h0000_0105);
     reg_check(RPL_CTRL, 32'hFFFF_FFFF, 32'h0000_0105, "RPL_CTRL with load_enable");
     reg_check(RPL_STATUS, 32'h100, 32'h100, "RPL_STATUS.load_enable");
@@ -2975,6 +3166,7 @@
       "format": test_format();
       "steps": test_steps();
       "coef_map": test_coef_map();
+      "dac_format": test_dac_format();
       "replay_control": test_replay_control();
       "record_control": test_record_control();
       "bist": test_bist();
