module regfile #(
  parameter logic [31:0] IDCODE = 32'h10E5A0C3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             reg_req,
  input  logic             reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             reg_error,
  output logic             rec_enable,
  output logic [3:0]       band_enable,
  output logic             load_enable,
  output logic             stop_pulse,
  output logic             apply_pulse,
  output logic             coef_wr_pulse,
  output logic [7:0]       coef_phase,
  output logic [2:0]       coef_tap,
  output logic [11:0]      coef_data,
  output logic             coef_valid,
  output logic [3:0][40:0] step_shadow,
  output logic [3:0][39:0] phase_init,
  output logic [3:0][31:0] nco_inc_shadow,
  output logic [3:0][31:0] nco_init,
  output logic             bist_start_pulse,
  input  logic [1:0]       replay_state,
  input  logic             underrun_pulse,
  input  logic             strobe_ignored_pulse,
  input  logic             format_error_pulse,
  input  logic [3:0][1:0]  free_banks,
  input  logic             overrun_pulse,
  input  logic             band_error_pulse,
  input  logic [10:0]      last_count,
  input  logic             last_count_valid,
  input  logic             record_empty,
  input  logic             load_disable_pulse,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic             bist_refused,
  input  logic [14:0]      bist_fail,
  input  logic [14:0][8:0] bist_fail_addr,
  input  logic             bist_end_pulse
);

  logic        access_q;
  logic [9:0]  addr_q;
  logic [5:0]  offset;
  logic        page_misc;
  logic        page_band;
  logic        page_bist;
  logic [1:0]  band;
  logic [2:0]  band_reg;
  logic [3:0]  macro;
  logic        mapped;
  logic        read_only;
  logic        refused;
  logic        error;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] misc_hit_q;
  logic [15:0] misc_write;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][5:0] band_hit_q;
  logic [3:0][5:0] band_write;
  logic        bist_hit_q;
  logic [31:0] misc_rdata;
  logic [31:0] band_rdata;
  logic [31:0] bist_rdata;
  logic [31:0] read_data;
  logic        overrun_q;
  logic        band_error_q;
  logic [15:0] overrun_count_q;
  logic [10:0] last_count_q;
  logic        underrun_q;
  logic        strobe_ignored_q;
  logic        format_error_q;
  logic        clear_overrun;
  logic        address_clk;
  logic        hit_enable;
  logic        hit_clk;
  logic        response_clk;
  logic        count_enable;
  logic        count_clk;
  logic        last_count_clk;
  logic        coef_address_clk;
  logic        coef_data_clk;

  // the bridge holds address and data until the acknowledge, so only the
  // word address is registered here and the access completes a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= 1'b0;
    end else begin
      access_q <= reg_req;
    end
  end

  clock_gate u_address_gate (
    .clk     (clk),
    .en      (reg_req),
    .test_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= 10'd0;
    end else begin
      addr_q <= reg_addr[11:2];
    end
  end

  // write hits, set by a request and cleared in the access cycle
  assign hit_enable = reg_req || access_q;

  clock_gate u_hit_gate (
    .clk     (clk),
    .en      (hit_enable),
    .test_en (scan_en),
    .gclk    (hit_clk)
  );

  // write targets are decoded in the request cycle, so the wide register
  // enables of the access cycle only wait for reg_write and the refusal rules
  always_ff @(posedge hit_clk or negedge rst_n) begin
    if (!rst_n) begin
      misc_hit_q <= '0;
      band_hit_q <= '0;
      bist_hit_q <= 1'b0;
    end else begin
      for (int o = 0; o < 16; o++) begin
        misc_hit_q[o] <= reg_req && reg_addr[11:2] == 10'(o);
      end
      for (int b = 0; b < 4; b++) begin
        for (int r = 0; r < 6; r++) begin
          band_hit_q[b][r] <= reg_req && reg_addr[11:2] == {5'b00010, 2'(b), 3'(r)};
        end
      end
      bist_hit_q <= reg_req && reg_addr[11:2] == 10'h080;
    end
  end

  assign misc_write = misc_hit_q & {16{reg_write}};
  assign band_write = band_hit_q & {24{reg_write}};

  // address decode
  assign offset = addr_q[5:0];
  assign page_misc = (addr_q[9:6] == 4'h0);
  assign page_band = (addr_q[9:6] == 4'h1) && !addr_q[5];
  assign page_bist = (addr_q[9:6] == 4'h2);
  assign band = addr_q[4:3];
  assign band_reg = addr_q[2:0];
  assign macro = addr_q[3:0];

  always_comb begin
    mapped = 1'b0;
    read_only = 1'b0;
    if (page_misc) begin
      case (offset)
        6'd0: begin
          mapped = 1'b1;
          read_only = 1'b1;
        end
        6'd3, 6'd4: begin
          mapped = 1'b1;
          read_only = 1'b1;
        end
        6'd1, 6'd2, 6'd8, 6'd9, 6'd10, 6'd12, 6'd13, 6'd14: begin
          mapped = 1'b1;
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end else if (page_band) begin
      mapped = (band_reg <= 3'd5);
    end else if (page_bist) begin
      if (offset == 6'd0) begin
        mapped = 1'b1;
      end else if (offset == 6'd1 || offset == 6'd2) begin
        mapped = 1'b1;
        read_only = 1'b1;
      end else if (offset[5:4] == 2'b01 && macro != 4'd15) begin
        mapped = 1'b1;
        read_only = 1'b1;
      end
    end
  end

  // refused writes: record enable while bist runs, coefficients outside replay idle or during bist
  assign refused = page_misc && ((offset == 6'd1 && reg_wdata[0] && bist_busy) || (offset == 6'd13 && (replay_state != 2'd0 || bist_busy)));
  assign error = !mapped || (reg_write && (read_only || refused));

  // read data
  always_comb begin
    case (offset[3:0])
      4'd0: misc_rdata = IDCODE;
      4'd1: misc_rdata = {31'd0, rec_enable};
      4'd2: misc_rdata = {28'd0, record_empty, band_error_q, overrun_q, rec_enable || !record_empty};
      4'd3: misc_rdata = {16'd0, overrun_count_q};
      4'd4: misc_rdata = {21'd0, last_count_q};
      4'd8: misc_rdata = {23'd0, load_enable, 4'd0, band_enable};
      4'd10: misc_rdata = {8'd0, free_banks, 7'd0, load_enable, coef_valid, format_error_q, strobe_ignored_q, underrun_q, 2'd0, replay_state};
      4'd12: misc_rdata = {21'd0, coef_tap, coef_phase};
      4'd14: misc_rdata = {31'd0, coef_valid};
      default: misc_rdata = 32'd0;
    endcase
  end

  always_comb begin
    case (band_reg)
      3'd0: band_rdata = step_shadow[band][31:0];
      3'd1: band_rdata = {23'd0, step_shadow[band][40:32]};
      3'd2: band_rdata = phase_init[band][31:0];
      3'd3: band_rdata = {24'd0, phase_init[band][39:32]};
      3'd4: band_rdata = nco_inc_shadow[band];
      3'd5: band_rdata = nco_init[band];
      default: band_rdata = 32'd0;
    endcase
  end

  always_comb begin
    if (offset[5:4] == 2'b01) begin
      bist_rdata = {23'd0, bist_fail_addr[macro]};
    end else if (offset == 6'd1) begin
      bist_rdata = {28'd0, bist_done && (bist_fail == 15'd0), bist_refused, bist_done, bist_busy};
    end else if (offset == 6'd2) begin
      bist_rdata = {17'd0, bist_fail};
    end else begin
      bist_rdata = 32'd0;
    end
  end

  always_comb begin
    if (!mapped) begin
      read_data = 32'd0;
    end else if (page_misc) begin
      read_data = misc_rdata;
    end else if (page_band) begin
      read_data = band_rdata;
    end else begin
      read_data = bist_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= access_q;
    end
  end

  clock_gate u_response_gate (
    .clk     (clk),
    .en      (access_q),
    .test_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_error <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_error <= error;
      reg_rdata <= read_data;
    end
  end

  // record control and status
  assign clear_overrun = misc_write[2] && reg_wdata[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_enable <= 1'b0;
      overrun_q <= 1'b0;
      band_error_q <= 1'b0;
    end else begin
      if (misc_write[1] && !refused) begin
        rec_enable <= reg_wdata[0];
      end
      overrun_q <= (overrun_q && !clear_overrun) || overrun_pulse;
      band_error_q <= (band_error_q && !(misc_write[2] && reg_wdata[2])) || band_error_pulse;
    end
  end

  // overrun count
  assign count_enable = misc_write[2] || overrun_pulse;

  clock_gate u_count_gate (
    .clk     (clk),
    .en      (count_enable),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count_q <= 16'd0;
    end else if (clear_overrun) begin
      overrun_count_q <= {15'd0, overrun_pulse};
    end else if (overrun_pulse && overrun_count_q != 16'hFFFF) begin
      overrun_count_q <= overrun_count_q + 16'd1;
    end
  end

  // last record count
  clock_gate u_last_count_gate (
    .clk     (clk),
    .en      (last_count_valid),
    .test_en (scan_en),
    .gclk    (last_count_clk)
  );

  always_ff @(posedge last_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_count_q <= 11'd0;
    end else begin
      last_count_q <= last_count;
    end
  end

  // replay control and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_enable <= 4'hF;
      load_enable <= 1'b0;
      stop_pulse <= 1'b0;
      apply_pulse <= 1'b0;
      underrun_q <= 1'b0;
      strobe_ignored_q <= 1'b0;
      format_error_q <= 1'b0;
    end else begin
      if (misc_write[8]) begin
        band_enable <= reg_wdata[3:0];
      end
      if (load_disable_pulse) begin
        load_enable <= 1'b0;
      end else if (misc_write[8]) begin
        load_enable <= reg_wdata[8];
      end
      // stop wins over apply in one write
      stop_pulse <= misc_write[9] && reg_wdata[0];
      apply_pulse <= misc_write[9] && reg_wdata[1] && !reg_wdata[0];
      underrun_q <= (underrun_q && !(misc_write[10] && reg_wdata[4])) || underrun_pulse;
      strobe_ignored_q <= (strobe_ignored_q && !(misc_write[10] && reg_wdata[5])) || strobe_ignored_pulse;
      format_error_q <= (format_error_q && !(misc_write[10] && reg_wdata[6])) || format_error_pulse;
    end
  end

  // coefficient address
  clock_gate u_coef_address_gate (
    .clk     (clk),
    .en      (misc_write[12]),
    .test_en (scan_en),
    .gclk    (coef_address_clk)
  );

  always_ff @(posedge coef_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_phase <= 8'd0;
      coef_tap <= 3'd0;
    end else begin
      coef_phase <= reg_wdata[7:0];
      coef_tap <= reg_wdata[10:8];
    end
  end

  // coefficient data, the refusal decode is too deep for the gate and stays in the register
  clock_gate u_coef_data_gate (
    .clk     (clk),
    .en      (misc_write[13]),
    .test_en (scan_en),
    .gclk    (coef_data_clk)
  );

  always_ff @(posedge coef_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_data <= 12'd0;
    end else if (!refused) begin
      coef_data <= reg_wdata[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_wr_pulse <= 1'b0;
      coef_valid <= 1'b0;
    end else begin
      coef_wr_pulse <= misc_write[13] && !refused;
      if (bist_end_pulse) begin
        coef_valid <= 1'b0;
      end else if (misc_write[14]) begin
        coef_valid <= reg_wdata[0];
      end
    end
  end

  // per-band shadows and initial phases, one gate for each band and register word
  for (genvar b = 0; b < 4; b++) begin : gen_band

    logic step_low_clk;
    logic step_high_clk;
    logic phase_low_clk;
    logic phase_high_clk;
    logic nco_inc_clk;
    logic nco_init_clk;

    clock_gate u_step_low_gate (
      .clk     (clk),
      .en      (band_write[b][0]),
      .test_en (scan_en),
      .gclk    (step_low_clk)
    );

    clock_gate u_step_high_gate (
      .clk     (clk),
      .en      (band_write[b][1]),
      .test_en (scan_en),
      .gclk    (step_high_clk)
    );

    clock_gate u_phase_low_gate (
      .clk     (clk),
      .en      (band_write[b][2]),
      .test_en (scan_en),
      .gclk    (phase_low_clk)
    );

    clock_gate u_phase_high_gate (
      .clk     (clk),
      .en      (band_write[b][3]),
      .test_en (scan_en),
      .gclk    (phase_high_clk)
    );

    clock_gate u_nco_inc_gate (
      .clk     (clk),
      .en      (band_write[b][4]),
      .test_en (scan_en),
      .gclk    (nco_inc_clk)
    );

    clock_gate u_nco_init_gate (
      .clk     (clk),
      .en      (band_write[b][5]),
      .test_en (scan_en),
      .gclk    (nco_init_clk)
    );

    always_ff @(posedge step_low_clk or negedge rst_n) begin
      if (!rst_n) begin
        step_shadow[b][31:0] <= 32'd0;
      end else begin
        step_shadow[b][31:0] <= reg_wdata;
      end
    end

    always_ff @(posedge step_high_clk or negedge rst_n) begin
      if (!rst_n) begin
        step_shadow[b][40:32] <= 9'd0;
      end else begin
        step_shadow[b][40:32] <= reg_wdata[8:0];
      end
    end

    always_ff @(posedge phase_low_clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_init[b][31:0] <= 32'd0;
      end else begin
        phase_init[b][31:0] <= reg_wdata;
      end
    end

    always_ff @(posedge phase_high_clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_init[b][39:32] <= 8'd0;
      end else begin
        phase_init[b][39:32] <= reg_wdata[7:0];
      end
    end

    always_ff @(posedge nco_inc_clk or negedge rst_n) begin
      if (!rst_n) begin
        nco_inc_shadow[b] <= 32'd0;
      end else begin
        nco_inc_shadow[b] <= reg_wdata;
      end
    end

    always_ff @(posedge nco_init_clk or negedge rst_n) begin
      if (!rst_n) begin
        nco_init[b] <= 32'd0;
      end else begin
        nco_init[b] <= reg_wdata;
      end
    end

  end

  // bist start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start_pulse <= 1'b0;
    end else begin
      bist_start_pulse <= bist_hit_q && reg_write && reg_wdata[0];
    end
  end

endmodule
