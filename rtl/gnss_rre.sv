module gnss_rre #(
  parameter int          TAPS   = 4,
  parameter logic [31:0] IDCODE = 32'h10E5A0C3
) (
  input  logic        clk_sample,
  input  logic        rst_sample_n,
  input  logic        cap_valid,
  input  logic [1:0]  cap_band,
  input  logic [11:0] cap_i,
  input  logic [11:0] cap_q,
  input  logic        replay_start,
  output logic        dac_valid,
  output logic [1:0]  dac_band,
  output logic [13:0] dac_i,
  output logic [13:0] dac_q,
  output logic [63:0] rec_axis_tdata,
  output logic        rec_axis_tvalid,
  output logic        rec_axis_tlast,
  input  logic        rec_axis_tready,
  input  logic [63:0] rpl_axis_tdata,
  input  logic        rpl_axis_tvalid,
  input  logic        rpl_axis_tlast,
  input  logic [1:0]  rpl_axis_tdest,
  output logic        rpl_axis_tready,
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  output logic        jtag_tdo_en,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  // resets
  logic rst_s_n;
  logic rst_p_n;
  logic s_reset_p_n;
  logic p_reset_s_n;

  reset_sync u_rst_sample (
    .clk        (clk_sample),
    .rst_n      (rst_sample_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_s_n)
  );

  reset_sync u_rst_apb (
    .clk        (apb_pclk),
    .rst_n      (apb_presetn),
    .test_mode  (test_mode),
    .rst_sync_n (rst_p_n)
  );

  // each side of the bridge also sees the other side's reset
  reset_sync u_rst_sample_in_apb (
    .clk        (apb_pclk),
    .rst_n      (rst_sample_n),
    .test_mode  (test_mode),
    .rst_sync_n (s_reset_p_n)
  );

  reset_sync u_rst_apb_in_sample (
    .clk        (clk_sample),
    .rst_n      (apb_presetn),
    .test_mode  (test_mode),
    .rst_sync_n (p_reset_s_n)
  );

  // register access
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;

  apb_bridge u_bridge (
    .apb_pclk    (apb_pclk),
    .rst_p_n     (rst_p_n),
    .s_reset_p_n (s_reset_p_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk_sample),
    .rst_n       (rst_s_n),
    .p_reset_s_n (p_reset_s_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  logic             rec_enable;
  logic [3:0]       band_enable;
  logic             load_enable;
  logic             stop_pulse;
  logic             apply_pulse;
  logic             coef_wr_pulse;
  logic [7:0]       coef_phase;
  logic [2:0]       coef_tap;
  logic [11:0]      coef_data;
  logic             coef_valid;
  logic [3:0][40:0] step_shadow;
  logic [3:0][39:0] phase_init;
  logic [3:0][31:0] nco_inc_shadow;
  logic [3:0][31:0] nco_init;
  logic             bist_start_pulse;
  logic [1:0]       replay_state;
  logic             underrun_pulse;
  logic             strobe_ignored_pulse;
  logic             decoder_format_error;
  logic             buffer_format_error;
  logic [3:0][1:0]  free_banks;
  logic             overrun_pulse;
  logic             band_error;
  logic [10:0]      last_count;
  logic             last_count_valid;
  logic             record_empty;
  logic             encoder_empty;
  logic             load_disable;

  // bist
  logic              bist_select;
  logic              bist_busy;
  logic              bist_done;
  logic              bist_refused;
  logic [2:0]        bist_group_active;
  logic              bist_valid;
  logic              bist_write;
  logic [8:0]        bist_addr;
  logic              bist_data;
  logic              bist_compare;
  logic              bist_expect;
  logic              bist_clear;
  logic              bist_end;
  logic [14:0]       bist_fail;
  logic [14:0][8:0]  bist_fail_addr;
  logic [152:0]      bist_status;
  logic              bist_status_valid;

  regfile #(
    .IDCODE (IDCODE)
  ) u_regfile (
    .clk                  (clk_sample),
    .rst_n                (rst_s_n),
    .scan_en              (scan_en),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .reg_error            (reg_error),
    .rec_enable           (rec_enable),
    .band_enable          (band_enable),
    .load_enable          (load_enable),
    .stop_pulse           (stop_pulse),
    .apply_pulse          (apply_pulse),
    .coef_wr_pulse        (coef_wr_pulse),
    .coef_phase           (coef_phase),
    .coef_tap             (coef_tap),
    .coef_data            (coef_data),
    .coef_valid           (coef_valid),
    .step_shadow          (step_shadow),
    .phase_init           (phase_init),
    .nco_inc_shadow       (nco_inc_shadow),
    .nco_init             (nco_init),
    .bist_start_pulse     (bist_start_pulse),
    .replay_state         (replay_state),
    .underrun_pulse       (underrun_pulse),
    .strobe_ignored_pulse (strobe_ignored_pulse),
    .format_error_pulse   (decoder_format_error | buffer_format_error),
    .free_banks           (free_banks),
    .overrun_pulse        (overrun_pulse),
    .band_error_pulse     (band_error),
    .last_count           (last_count),
    .last_count_valid     (last_count_valid),
    .record_empty         (record_empty & encoder_empty),
    .load_disable_pulse   (load_disable),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_refused         (bist_refused),
    .bist_fail            (bist_fail),
    .bist_fail_addr       (bist_fail_addr),
    .bist_end_pulse       (bist_end)
  );

  // tap request and acknowledge crossings
  logic mbist_req;
  logic start_tap;
  logic start_tap_ack;
  logic mbist_ack_sync;

  jtag_tap #(
    .IDCODE (IDCODE)
  ) u_tap (
    .jtag_tck       (jtag_tck),
    .jtag_trst_n    (jtag_trst_n),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .jtag_tdo_en    (jtag_tdo_en),
    .mbist_req      (mbist_req),
    .mbist_ack_sync (mbist_ack_sync),
    .status_s       (bist_status),
    .status_valid_s (bist_status_valid)
  );

  sync_2ff u_tap_request_sync (
    .clk   (clk_sample),
    .rst_n (rst_s_n),
    .d     (mbist_req),
    .q     (start_tap)
  );

  sync_2ff u_tap_ack_sync (
    .clk   (jtag_tck),
    .rst_n (jtag_trst_n),
    .d     (start_tap_ack),
    .q     (mbist_ack_sync)
  );

  logic replay_idle;

  assign replay_idle = replay_state == 2'd0;

  mbist_controller u_mbist (
    .clk               (clk_sample),
    .rst_n             (rst_s_n),
    .scan_en           (scan_en),
    .start_apb         (bist_start_pulse),
    .start_tap         (start_tap),
    .start_tap_ack     (start_tap_ack),
    .record_enable     (rec_enable),
    .record_drained    (record_empty && encoder_empty),
    .replay_idle       (replay_idle),
    .bist_select_q     (bist_select),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_refused      (bist_refused),
    .bist_group_active (bist_group_active),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_compare      (bist_compare),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_end          (bist_end),
    .fail              (bist_fail),
    .fail_addr         (bist_fail_addr),
    .bist_status       (bist_status),
    .bist_status_valid (bist_status_valid)
  );

  // record path
  logic        smp_valid;
  logic [1:0]  smp_band;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_round_last;
  logic        record_close;

  capture_in u_capture (
    .clk        (clk_sample),
    .rst_n      (rst_s_n),
    .cap_valid  (cap_valid),
    .cap_band   (cap_band),
    .cap_i      (cap_i),
    .cap_q      (cap_q),
    .smp_valid  (smp_valid),
    .smp_band   (smp_band),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .band_error (band_error)
  );

  bfp_encoder u_encoder (
    .clk               (clk_sample),
    .rst_n             (rst_s_n),
    .scan_en           (scan_en),
    .smp_valid         (smp_valid),
    .smp_band          (smp_band),
    .smp_i             (smp_i),
    .smp_q             (smp_q),
    .rec_enable        (rec_enable && !bist_busy),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_round_last   (word_round_last),
    .record_close      (record_close),
    .encoder_empty     (encoder_empty),
    .closing           (),
    .bist_select       (bist_select),
    .bist_group_active (bist_group_active),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_compare      (bist_compare),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[4]),
    .bist_fail_addr    (bist_fail_addr[4])
  );

  // buffers
  logic             replay_flush;
  logic [3:0]       blk_avail;
  logic [3:0]       blk_req;
  logic [3:0]       block_word_valid;
  logic [3:0][63:0] block_word;
  logic [7:0]       rpl_fail;
  logic [7:0][8:0]  rpl_fail_addr;

  buffer_manager u_buffers (
    .clk                (clk_sample),
    .rst_n              (rst_s_n),
    .scan_en            (scan_en),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_round_last    (word_round_last),
    .record_close       (record_close),
    .rec_axis_tdata     (rec_axis_tdata),
    .rec_axis_tvalid    (rec_axis_tvalid),
    .rec_axis_tlast     (rec_axis_tlast),
    .rec_axis_tready    (rec_axis_tready),
    .overrun_pulse      (overrun_pulse),
    .last_count         (last_count),
    .last_count_valid   (last_count_valid),
    .record_empty       (record_empty),
    .rpl_axis_tdata     (rpl_axis_tdata),
    .rpl_axis_tvalid    (rpl_axis_tvalid),
    .rpl_axis_tlast     (rpl_axis_tlast),
    .rpl_axis_tdest     (rpl_axis_tdest),
    .rpl_axis_tready    (rpl_axis_tready),
    .load_enable        (load_enable),
    .flush              (replay_flush || bist_clear || bist_end),
    .free_banks         (free_banks),
    .load_disable       (load_disable),
    .format_error_pulse (buffer_format_error),
    .blk_avail          (blk_avail),
    .blk_req            (blk_req),
    .word_valid_r       (block_word_valid),
    .word_r             (block_word),
    .bist_busy          (bist_busy),
    .bist_select        (bist_select),
    .bist_group_active  (bist_group_active),
    .bist_valid         (bist_valid),
    .bist_write         (bist_write),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_compare       (bist_compare),
    .bist_expect        (bist_expect),
    .bist_clear         (bist_clear),
    .rec_bist_fail      (bist_fail[3:0]),
    .rec_bist_fail_addr (bist_fail_addr[3:0]),
    .rpl_bist_fail      (rpl_fail),
    .rpl_bist_fail_addr (rpl_fail_addr)
  );

  // bist result order: record banks, aligner, replay bands 0 and 1, coefficients, replay bands 2 and 3
  logic [1:0]      coef_fail;
  logic [1:0][8:0] coef_fail_addr;

  assign bist_fail[8:5]       = rpl_fail[3:0];
  assign bist_fail_addr[8:5]  = rpl_fail_addr[3:0];
  assign bist_fail[10:9]      = coef_fail;
  assign bist_fail_addr[10:9] = coef_fail_addr;
  assign bist_fail[14:11]     = rpl_fail[7:4];
  assign bist_fail_addr[14:11] = rpl_fail_addr[7:4];

  // replay path
  logic [1:0]  take_band;
  logic [1:0]  take_count;
  logic [3:0][1:0] sample_count;
  logic [11:0] sample0_i;
  logic [11:0] sample0_q;
  logic [11:0] sample1_i;
  logic [11:0] sample1_q;
  logic [3:0]  band_loaded;

  replay_decoder u_decoder (
    .clk                (clk_sample),
    .rst_n              (rst_s_n),
    .scan_en            (scan_en),
    .blk_avail          (blk_avail),
    .blk_req            (blk_req),
    .word_valid_r       (block_word_valid),
    .word_r             (block_word),
    .flush              (replay_flush),
    .bist_busy          (bist_busy),
    .bist_end           (bist_end),
    .take_band          (take_band),
    .take_count         (take_count),
    .sample_count       (sample_count),
    .sample0_i          (sample0_i),
    .sample0_q          (sample0_q),
    .sample1_i          (sample1_i),
    .sample1_q          (sample1_q),
    .band_loaded        (band_loaded),
    .format_error_pulse (decoder_format_error)
  );

  logic [1:0]  slot;
  logic [3:0]  band_active;
  logic        running;
  logic        load_init;
  logic [3:0]  band_started;
  logic [3:0]  apply_load;
  logic        fir_valid;
  logic [1:0]  fir_band;
  logic [15:0] fir_i;
  logic [15:0] fir_q;

  resampler #(
    .TAPS (TAPS)
  ) u_resampler (
    .clk                  (clk_sample),
    .rst_n                (rst_s_n),
    .scan_en              (scan_en),
    .replay_start         (replay_start),
    .band_enable          (band_enable),
    .stop_pulse           (stop_pulse),
    .apply_pulse          (apply_pulse),
    .coef_wr_pulse        (coef_wr_pulse),
    .coef_phase           (coef_phase),
    .coef_tap             (coef_tap),
    .coef_data            (coef_data),
    .coef_valid           (coef_valid),
    .step_shadow          (step_shadow),
    .phase_init           (phase_init),
    .bist_busy            (bist_busy),
    .replay_state         (replay_state),
    .underrun_pulse       (underrun_pulse),
    .strobe_ignored_pulse (strobe_ignored_pulse),
    .replay_flush         (replay_flush),
    .bist_select          (bist_select),
    .bist_active          (bist_group_active[1]),
    .bist_valid           (bist_valid),
    .bist_write           (bist_write),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect),
    .bist_clear           (bist_clear),
    .coef_fail            (coef_fail),
    .coef_fail_addr       (coef_fail_addr),
    .take_band            (take_band),
    .take_count           (take_count),
    .sample_count         (sample_count),
    .sample0_i            (sample0_i),
    .sample0_q            (sample0_q),
    .sample1_i            (sample1_i),
    .sample1_q            (sample1_q),
    .band_loaded          (band_loaded),
    .slot                 (slot),
    .band_active          (band_active),
    .running              (running),
    .load_init            (load_init),
    .band_started         (band_started),
    .apply_load           (apply_load),
    .fir_valid            (fir_valid),
    .fir_band             (fir_band),
    .fir_i                (fir_i),
    .fir_q                (fir_q)
  );

  carrier_rotator u_rotator (
    .clk            (clk_sample),
    .rst_n          (rst_s_n),
    .scan_en        (scan_en),
    .nco_inc_shadow (nco_inc_shadow),
    .nco_init       (nco_init),
    .band_active    (band_active),
    .slot           (slot),
    .running        (running),
    .load_init      (load_init),
    .band_started   (band_started),
    .apply_load     (apply_load),
    .fir_valid      (fir_valid),
    .fir_band       (fir_band),
    .fir_i          (fir_i),
    .fir_q          (fir_q),
    .dac_valid      (dac_valid),
    .dac_band       (dac_band),
    .dac_i          (dac_i),
    .dac_q          (dac_q)
  );

  // chains are stitched after placement, where scan_out gets its test_mode gate
  assign scan_out = '0;

endmodule
