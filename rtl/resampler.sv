module resampler #(
  parameter int TAPS = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             replay_start,
  input  logic [3:0]       band_enable,
  input  logic             stop_pulse,
  input  logic             apply_pulse,
  input  logic             coef_wr_pulse,
  input  logic [7:0]       coef_phase,
  input  logic [2:0]       coef_tap,
  input  logic [11:0]      coef_data,
  input  logic             coef_valid,
  input  logic [3:0][40:0] step_shadow,
  input  logic [3:0][39:0] phase_init,
  input  logic             bist_busy,
  output logic [1:0]       replay_state,
  output logic             underrun_pulse,
  output logic             strobe_ignored_pulse,
  output logic             replay_flush,
  input  logic             bist_select,
  input  logic             bist_active,
  input  logic             bist_valid,
  input  logic             bist_write,
  input  logic [8:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_compare,
  input  logic             bist_expect,
  input  logic             bist_clear,
  output logic [1:0]       coef_fail,
  output logic [1:0][8:0]  coef_fail_addr,
  output logic [1:0]       take_band,
  output logic [1:0]       take_count,
  input  logic [3:0][1:0]  sample_count,
  input  logic [11:0]      sample0_i,
  input  logic [11:0]      sample0_q,
  input  logic [11:0]      sample1_i,
  input  logic [11:0]      sample1_q,
  input  logic [3:0]       band_loaded,
  output logic [1:0]       slot,
  output logic [3:0]       band_active,
  output logic             running,
  output logic             load_init,
  output logic [3:0]       band_started,
  output logic [3:0]       apply_load,
  output logic             fir_valid,
  output logic [1:0]       fir_band,
  output logic [15:0]      fir_i,
  output logic [15:0]      fir_q
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] RUNNING = 2'd2;
  localparam int LOW_TAPS = TAPS < 4 ? TAPS : 4;

  // replay latency is 11 cycles from the start_q edge to the first dac_valid
  // (12 from the pin), made up of start decode 1, macro access 2, coefficient
  // transport 1, multiply 2, sum and rounding 1, rotate 2, saturation 1 and
  // dac register 1

  logic                   start_q;
  logic [1:0]             state_q;
  logic [3:0]             band_active_q;
  logic [1:0]             slot_q;
  logic                   round_q;
  logic                   ready;
  logic                   start_accept;
  logic                   stop_boundary;
  logic                   flush_now;
  logic                   underrun;
  logic                   stop_pending_q;
  logic                   apply_pending_q;
  logic                   apply_window_q;
  logic                   flush_q;
  logic                   drop_q;
  logic                   drop_round_q;
  logic [1:0]             next_band;

  logic [3:0][39:0]       acc_q;
  logic [3:0][40:0]       step_q;
  logic [3:0][2:0]        carry_q;
  logic [3:0][1:0]        advance_q;
  logic [3:0]             started_q;
  logic [3:0][3:0]        section;
  logic [3:0][10:0]       sum0;
  logic [3:0][10:0]       sum1;
  logic [3:0][10:0]       sum2;
  logic [3:0][11:0]       sum3;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][3:0][11:0]  section_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [3:0][3:0]        history_fill_q;
  logic [3:0]             primed;
  logic [3:0]             room;
  logic [1:0]             wanted;
  logic [1:0]             advance;
  logic                   underrun_d;
  logic [1:0]             take_d;
  logic                   underrun_q;
  logic [1:0]             take_q;
  logic [3:0][TAPS-1:0][11:0] history_i_q;
  logic [3:0][TAPS-1:0][11:0] history_q_q;

  logic [7:0]             coef_addr_d;
  logic [7:0]             coef_addr_q;
  logic [1:0]             coef_wen_q;
  logic [1:0]             coef_lane_q;
  logic [11:0]            coef_data_q;
  logic                   coefficient_clk;
  logic [63:0]            coef_din;
  logic [63:0]            coef_bm;
  logic [1:0]             coef_men;
  logic [1:0]             coef_ren;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][63:0]       coef_rdata;
  logic [1:0][63:0]       coef_port_b;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [5:1]             tag_valid_q;
  logic [6:1][1:0]        tag_band_q;
  logic [5:1]             tag_round_q;

  logic [TAPS-1:0][11:0]  coef_q;
  logic [TAPS-1:0][11:0]  tap_i_q;
  logic [TAPS-1:0][11:0]  tap_q_q;
  logic [TAPS-1:0][18:0]  low_i_q;
  logic [TAPS-1:0][18:0]  low_q_q;
  logic [TAPS-1:0][17:0]  high_i_q;
  logic [TAPS-1:0][17:0]  high_q_q;
  logic signed [25:0]     part_a_i;
  logic signed [25:0]     part_a_q;
  logic signed [25:0]     part_b_i;
  logic signed [25:0]     part_b_q;
  logic signed [25:0]     part_a_i_q;
  logic signed [25:0]     part_a_q_q;
  logic signed [25:0]     part_b_i_q;
  logic signed [25:0]     part_b_q_q;
  logic [15:0]            rounded_i;
  logic [15:0]            rounded_q;
  logic [15:0]            fir_i_q;
  logic [15:0]            fir_q_q;
  logic                   fir_valid_q;

  // replay_start port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= replay_start;
    end
  end

  // arming, checked in idle only
  // the history and the decoder clear a cycle after a flush, so the flush
  // cycle itself must not arm
  always_comb begin
    ready = coef_valid && !bist_busy && !flush_q;
    for (int b = 0; b < 4; b++) begin
      if (band_enable[b] && !(primed[b] && band_loaded[b])) begin
        ready = 1'b0;
      end
    end
  end

  assign running = state_q == RUNNING;
  assign start_accept = start_q && state_q == ARMED && coef_valid && !stop_pulse;
  assign stop_boundary = running && slot_q == 2'd3 && (stop_pending_q || stop_pulse);
  assign underrun = running && underrun_q;
  assign band_active = band_active_q;
  assign flush_now = (stop_pulse && !running) || underrun || stop_boundary;

  // replay state machine
  // new data in armed never disarms, only a stop or a cleared coefficient
  // valid does, and the band enables in force are latched on arming
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      band_active_q <= 4'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (!stop_pulse && ready) begin
            state_q <= ARMED;
            band_active_q <= band_enable;
          end
        end
        ARMED: begin
          if (stop_pulse || !coef_valid) begin
            state_q <= IDLE;
          end else if (start_q) begin
            state_q <= RUNNING;
          end
        end
        RUNNING: begin
          if (underrun || stop_boundary) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // stop and apply wait for the next slot round
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_pending_q <= 1'b0;
      apply_pending_q <= 1'b0;
      apply_window_q <= 1'b0;
    end else if (!running) begin
      stop_pending_q <= 1'b0;
      apply_pending_q <= 1'b0;
      apply_window_q <= 1'b0;
    end else begin
      stop_pending_q <= stop_pending_q || stop_pulse;
      if (slot_q == 2'd3) begin
        apply_pending_q <= apply_pulse;
        apply_window_q <= apply_pending_q;
      end else begin
        apply_pending_q <= apply_pending_q || apply_pulse;
        if (slot_q == 2'd2) begin
          apply_window_q <= 1'b0;
        end
      end
    end
  end

  // each band takes its new step in the cycle of its last section, so the
  // next add of every band in that round uses it
  assign apply_load[0] = running && slot_q == 2'd3 && apply_pending_q;
  assign apply_load[1] = running && slot_q == 2'd0 && apply_window_q;
  assign apply_load[2] = running && slot_q == 2'd1 && apply_window_q;
  assign apply_load[3] = running && slot_q == 2'd2 && apply_window_q;

  // status pulses and flush
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_pulse <= 1'b0;
      strobe_ignored_pulse <= 1'b0;
      flush_q <= 1'b0;
      drop_q <= 1'b0;
      drop_round_q <= 1'b0;
    end else begin
      underrun_pulse <= underrun;
      strobe_ignored_pulse <= start_q && !start_accept;
      flush_q <= flush_now;
      if (start_accept) begin
        drop_q <= 1'b0;
      end else if (underrun) begin
        drop_q <= 1'b1;
        drop_round_q <= round_q;
      end
    end
  end

  assign replay_state = state_q;
  assign replay_flush = flush_q;
  assign load_init = start_accept;

  // slot counter, restarted by the strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 2'd0;
      round_q <= 1'b0;
    end else if (start_accept) begin
      slot_q <= 2'd0;
      round_q <= 1'b0;
    end else begin
      slot_q <= slot_q + 2'd1;
      if (slot_q == 2'd3) begin
        round_q <= !round_q;
      end
    end
  end

  assign slot = slot_q;
  assign next_band = slot_q + 2'd1;

  // timing accumulators, four 10-bit sections per band, one per slot, lowest first
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 4; s++) begin
        section[b][s] = running && slot_q == 2'(b + s) && (s == 0 || started_q[b]);
      end
      sum0[b] = {1'b0, acc_q[b][9:0]} + {1'b0, step_q[b][9:0]};
      sum1[b] = {1'b0, acc_q[b][19:10]} + {1'b0, step_q[b][19:10]} + 11'(carry_q[b][0]);
      sum2[b] = {1'b0, acc_q[b][29:20]} + {1'b0, step_q[b][29:20]} + 11'(carry_q[b][1]);
      sum3[b] = {2'b0, acc_q[b][39:30]} + {1'b0, step_q[b][40:30]} + 12'(carry_q[b][2]);
      section_sum[b] = {sum3[b], 1'b0, sum2[b], 1'b0, sum1[b], 1'b0, sum0[b]};
    end
  end

  for (genvar b = 0; b < 4; b++) begin : gen_band

    logic        step_enable;
    logic        step_clk;
    logic [40:0] step_band_q;

    assign step_enable = start_accept || apply_load[b];

    clock_gate u_step_gate (
      .clk     (clk),
      .en      (step_enable),
      .test_en (scan_en),
      .gclk    (step_clk)
    );

    always_ff @(posedge step_clk) begin
      step_band_q <= step_shadow[b];
    end

    assign step_q[b] = step_band_q;

    // one gate per section, the start load included
    for (genvar s = 0; s < 4; s++) begin : gen_section

      logic       section_enable;
      logic       section_clk;
      logic [9:0] acc_section_q;

      assign section_enable = start_accept || section[b][s];

      clock_gate u_section_gate (
        .clk     (clk),
        .en      (section_enable),
        .test_en (scan_en),
        .gclk    (section_clk)
      );

      always_ff @(posedge section_clk) begin
        acc_section_q <= start_accept ? phase_init[b][10*s +: 10] : section_sum[b][s][9:0];
      end

      assign acc_q[b][10*s +: 10] = acc_section_q;

      // carries and advance share the section's clock and keep their reset
      if (s == 0) begin : gen_first
        logic carry_section_q;
        logic started_section_q;
        always_ff @(posedge section_clk or negedge rst_n) begin
          if (!rst_n) begin
            carry_section_q <= 1'b0;
            started_section_q <= 1'b0;
          end else begin
            carry_section_q <= !start_accept && section_sum[b][0][10];
            started_section_q <= !start_accept;
          end
        end
        assign carry_q[b][0] = carry_section_q;
        assign started_q[b] = started_section_q;
      end else if (s < 3) begin : gen_middle
        logic carry_section_q;
        always_ff @(posedge section_clk or negedge rst_n) begin
          if (!rst_n) begin
            carry_section_q <= 1'b0;
          end else begin
            carry_section_q <= !start_accept && section_sum[b][s][10];
          end
        end
        assign carry_q[b][s] = carry_section_q;
      end else begin : gen_last
        logic [1:0] advance_section_q;
        always_ff @(posedge section_clk or negedge rst_n) begin
          if (!rst_n) begin
            advance_section_q <= 2'd0;
          end else begin
            advance_section_q <= start_accept ? 2'd0 : section_sum[b][3][11:10];
          end
        end
        assign advance_q[b] = advance_section_q;
      end

    end

  end

  assign band_started = started_q;

  // coefficient address from the band whose top section completes now
  always_comb begin
    if (start_accept) begin
      coef_addr_d = phase_init[0][39:32];
    end else if (running) begin
      coef_addr_d = started_q[next_band] ? sum3[next_band][9:2] : acc_q[next_band][39:32];
    end else begin
      coef_addr_d = coef_phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_addr_q <= 8'd0;
      coef_wen_q <= 2'b00;
    end else begin
      coef_addr_q <= coef_addr_d;
      coef_wen_q[0] <= coef_wr_pulse && state_q == IDLE && !bist_busy && !coef_tap[0];
      coef_wen_q[1] <= coef_wr_pulse && state_q == IDLE && !bist_busy && coef_tap[0];
    end
  end

  // write data staging, loaded only by a coefficient write
  // the macro takes these bits only with coef_wen_q, which rises at the same edge
  clock_gate u_coefficient_gate (
    .clk     (clk),
    .en      (coef_wr_pulse),
    .test_en (scan_en),
    .gclk    (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    coef_lane_q <= coef_tap[2:1];
    coef_data_q <= coef_data;
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      coef_din[12*lane +: 12] = coef_lane_q == 2'(lane) ? coef_data_q : 12'd0;
      coef_bm[12*lane +: 12] = {12{coef_lane_q == 2'(lane)}};
    end
    coef_din[63:48] = 16'd0;
    coef_bm[63:48] = 16'd0;
  end

  // coefficient macros, even and odd taps
  assign coef_men = {2{running}} | coef_wen_q;
  assign coef_ren = {2{running}};

  mbist_collar #(
    .ADDR_BITS (8),
    .DATA_BITS (64),
    .TWO_PORT  (0)
  ) u_coef_collar [1:0] (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .f_men        (coef_men),
    .f_wen        (coef_wen_q),
    .f_ren        (coef_ren),
    .f_addr       (coef_addr_q),
    .f_din        (coef_din),
    .f_bm         (coef_bm),
    .f_rdata      (coef_rdata),
    .f_b_men      (1'b0),
    .f_b_ren      (1'b0),
    .f_b_addr     (8'd0),
    .f_b_rdata    (coef_port_b),
    .bist_select  (bist_select),
    .bist_active  (bist_active),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (coef_fail),
    .fail_addr    (coef_fail_addr)
  );

  // history, primed while not running and advanced after each output
  // the take of the next slot's band is decided a cycle ahead from registers,
  // so the wide history update only sees take_q
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      primed[b] = history_fill_q[b] == 4'(TAPS);
    end
    room = 4'(TAPS) - history_fill_q[next_band];
    advance = section[next_band][3] ? sum3[next_band][11:10] : advance_q[next_band];
    underrun_d = 1'b0;
    if (running) begin
      wanted = advance;
      underrun_d = band_active_q[next_band] && advance > sample_count[next_band];
    end else if (room >= 4'd2) begin
      wanted = 2'd2;
    end else begin
      wanted = room[1:0];
    end
    if (start_accept || flush_now || flush_q || bist_busy || underrun_d) begin
      take_d = 2'd0;
    end else if (wanted > sample_count[next_band]) begin
      take_d = sample_count[next_band];
    end else begin
      take_d = wanted;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_q <= 1'b0;
      take_q <= 2'd0;
    end else begin
      underrun_q <= underrun_d && !start_accept && !flush_now;
      take_q <= take_d;
    end
  end

  assign take_band = slot_q;
  assign take_count = take_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_fill_q <= '0;
    end else if (flush_q || bist_busy) begin
      history_fill_q <= '0;
    end else if (!running && take_q != 2'd0) begin
      history_fill_q[slot_q] <= history_fill_q[slot_q] + 4'(take_q);
    end
  end

  // one gate per band, opened in the band's slot when it takes samples
  for (genvar b = 0; b < 4; b++) begin : gen_history

    logic                  history_enable;
    logic                  history_clk;
    logic [TAPS-1:0][11:0] history_i_band_q;
    logic [TAPS-1:0][11:0] history_q_band_q;

    assign history_enable = slot_q == 2'(b) && (take_q == 2'd1 || take_q == 2'd2);

    clock_gate u_history_gate (
      .clk     (clk),
      .en      (history_enable),
      .test_en (scan_en),
      .gclk    (history_clk)
    );

    always_ff @(posedge history_clk) begin
      if (take_q[1]) begin
        history_i_band_q <= {history_i_band_q[TAPS-3:0], sample0_i, sample1_i};
        history_q_band_q <= {history_q_band_q[TAPS-3:0], sample0_q, sample1_q};
      end else begin
        history_i_band_q <= {history_i_band_q[TAPS-2:0], sample0_i};
        history_q_band_q <= {history_q_band_q[TAPS-2:0], sample0_q};
      end
    end

    assign history_i_q[b] = history_i_band_q;
    assign history_q_q[b] = history_q_band_q;

  end

  // sample tags along the filter pipeline, the address register being stage 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q <= '0;
      tag_band_q <= '0;
      tag_round_q <= '0;
    end else begin
      tag_valid_q[1] <= running;
      tag_band_q[1] <= slot_q;
      tag_round_q[1] <= round_q;
      for (int d = 2; d <= 5; d++) begin
        tag_valid_q[d] <= tag_valid_q[d-1];
        tag_band_q[d] <= tag_band_q[d-1];
        tag_round_q[d] <= tag_round_q[d-1];
      end
      tag_band_q[6] <= tag_band_q[5];
    end
  end

  // coefficient transport and history select, stage 3
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      coef_q[t] <= coef_rdata[t%2][12*(t/2) +: 12];
    end
    tap_i_q <= history_i_q[slot_q + 2'd2];
    tap_q_q <= history_q_q[slot_q + 2'd2];
  end

  // multiply, stage 4, with the history sample split into a signed upper and an unsigned lower half
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      low_i_q[t] <= 19'($signed(coef_q[t])) * 19'($signed({1'b0, tap_i_q[t][5:0]}));
      low_q_q[t] <= 19'($signed(coef_q[t])) * 19'($signed({1'b0, tap_q_q[t][5:0]}));
      high_i_q[t] <= 18'($signed(coef_q[t])) * 18'($signed(tap_i_q[t][11:6]));
      high_q_q[t] <= 18'($signed(coef_q[t])) * 18'($signed(tap_q_q[t][11:6]));
    end
  end

  // halves joined and summed in two groups, stage 5, then the rounded total, stage 6
  always_comb begin
    part_a_i = '0;
    part_a_q = '0;
    part_b_i = '0;
    part_b_q = '0;
    for (int t = 0; t < LOW_TAPS; t++) begin
      part_a_i = part_a_i + (26'($signed(high_i_q[t])) <<< 6) + 26'($signed(low_i_q[t]));
      part_a_q = part_a_q + (26'($signed(high_q_q[t])) <<< 6) + 26'($signed(low_q_q[t]));
    end
    for (int t = LOW_TAPS; t < TAPS; t++) begin
      part_b_i = part_b_i + (26'($signed(high_i_q[t])) <<< 6) + 26'($signed(low_i_q[t]));
      part_b_q = part_b_q + (26'($signed(high_q_q[t])) <<< 6) + 26'($signed(low_q_q[t]));
    end
    rounded_i = 16'((27'(part_a_i_q) + 27'(part_b_i_q) + 27'sd1024) >>> 11);
    rounded_q = 16'((27'(part_a_q_q) + 27'(part_b_q_q) + 27'sd1024) >>> 11);
  end

  always_ff @(posedge clk) begin
    part_a_i_q <= part_a_i;
    part_a_q_q <= part_a_q;
    part_b_i_q <= part_b_i;
    part_b_q_q <= part_b_q;
    fir_i_q <= rounded_i;
    fir_q_q <= rounded_q;
  end

  // a band that underruns ends the run after the previous whole round, so
  // the samples of its own round that are already in flight are dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_valid_q <= 1'b0;
    end else begin
      fir_valid_q <= tag_valid_q[5] && !(drop_q && tag_round_q[5] == drop_round_q);
    end
  end

  assign fir_valid = fir_valid_q;
  assign fir_band = tag_band_q[6];
  assign fir_i = fir_i_q;
  assign fir_q = fir_q_q;

endmodule
