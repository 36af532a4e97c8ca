module carrier_rotator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0][31:0] nco_inc_shadow,
  input  logic [3:0][31:0] nco_init,
  input  logic [3:0]       band_active,
  input  logic [1:0]       slot,
  input  logic             running,
  input  logic             load_init,
  input  logic [3:0]       band_started,
  input  logic [3:0]       apply_load,
  input  logic             fir_valid,
  input  logic [1:0]       fir_band,
  input  logic [15:0]      fir_i,
  input  logic [15:0]      fir_q,
  output logic             dac_valid,
  output logic [1:0]       dac_band,
  output logic [13:0]      dac_i,
  output logic [13:0]      dac_q
);

  logic [3:0][31:0]   phase_q;
  logic [3:0][31:0]   increment_q;
  logic [3:0][2:0]    carry_q;
  logic [3:0][3:0]    carry_in;
  logic [3:0][3:0]    section;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][3:0][8:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]         pick_band;

  logic [9:0]         sine_phase_q;
  logic [7:0]         sin_index_q;
  logic [7:0]         cos_index_q;
  logic               sin_negate_q;
  logic               cos_negate_q;
  logic [12:0]        sin_table;
  logic [12:0]        cos_table;
  logic [12:0]        sin_magnitude_q;
  logic [12:0]        cos_magnitude_q;
  logic               sin_negate2_q;
  logic               cos_negate2_q;
  logic signed [13:0] sin_q;
  logic signed [13:0] cos_q;

  logic signed [23:0] i_cos_low_q;
  logic signed [22:0] i_cos_high_q;
  logic signed [23:0] q_sin_low_q;
  logic signed [22:0] q_sin_high_q;
  logic signed [23:0] i_sin_low_q;
  logic signed [22:0] i_sin_high_q;
  logic signed [23:0] q_cos_low_q;
  logic signed [22:0] q_cos_high_q;
  logic signed [20:0] rotated_i_q;
  logic signed [20:0] rotated_q_q;
  logic [13:0]        limited_i_q;
  logic [13:0]        limited_q_q;

  logic               rotate_valid_q;
  logic [1:0]         rotate_band_q;
  logic               sum_valid_q;
  logic [1:0]         sum_band_q;
  logic               limit_valid_q;
  logic [1:0]         limit_band_q;

  function automatic logic [13:0] limit14(input logic signed [20:0] value);
    if (value > 21'sd8191) begin
      return 14'h1FFF;
    end
    if (value < -21'sd8192) begin
      return 14'h2000;
    end
    return value[13:0];
  endfunction

  // nco, four 8-bit sections per band on the accumulator schedule
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      carry_in[b] = {carry_q[b], 1'b0};
      for (int s = 0; s < 4; s++) begin
        section[b][s] = running && slot == 2'(b + s) && (s == 0 || band_started[b]);
        sum[b][s] = {1'b0, phase_q[b][8*s +: 8]} + {1'b0, increment_q[b][8*s +: 8]} + 9'(carry_in[b][s]);
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : gen_band

    logic        increment_enable;
    logic        increment_clk;
    logic [31:0] increment_band_q;

    assign increment_enable = load_init || apply_load[b];

    clock_gate u_increment_gate (
      .clk     (clk),
      .en      (increment_enable),
      .test_en (scan_en),
      .gclk    (increment_clk)
    );

    always_ff @(posedge increment_clk) begin
      increment_band_q <= nco_inc_shadow[b];
    end

    assign increment_q[b] = increment_band_q;

    // one gate per section, the start load included
    for (genvar s = 0; s < 4; s++) begin : gen_section

      logic       section_enable;
      logic       section_clk;
      logic [7:0] phase_section_q;

      assign section_enable = load_init || section[b][s];

      clock_gate u_section_gate (
        .clk     (clk),
        .en      (section_enable),
        .test_en (scan_en),
        .gclk    (section_clk)
      );

      always_ff @(posedge section_clk) begin
        phase_section_q <= load_init ? nco_init[b][8*s +: 8] : sum[b][s][7:0];
      end

      assign phase_q[b][8*s +: 8] = phase_section_q;

      // the carry out of the lower three sections shares their clock and keeps its reset
      if (s < 3) begin : gen_carry
        logic carry_section_q;
        always_ff @(posedge section_clk or negedge rst_n) begin
          if (!rst_n) begin
            carry_section_q <= 1'b0;
          end else begin
            carry_section_q <= !load_init && sum[b][s][8];
          end
        end
        assign carry_q[b][s] = carry_section_q;
      end

    end

  end

  // sine and cosine
  // bits 31:22 span the two upper sections, so the phase is picked while the
  // slot is two past the band, before its third section lands, and it reaches
  // the multipliers together with the filter output
  assign pick_band = slot + 2'd2;

  always_ff @(posedge clk) begin
    sine_phase_q <= phase_q[pick_band][31:22];
    sin_index_q <= sine_phase_q[7:0] ^ {8{sine_phase_q[8]}};
    cos_index_q <= sine_phase_q[7:0] ^ {8{!sine_phase_q[8]}};
    sin_negate_q <= sine_phase_q[9];
    cos_negate_q <= sine_phase_q[9] ^ sine_phase_q[8];
    sin_magnitude_q <= sin_table;
    cos_magnitude_q <= cos_table;
    sin_negate2_q <= sin_negate_q;
    cos_negate2_q <= cos_negate_q;
    sin_q <= sin_negate2_q ? -$signed({1'b0, sin_magnitude_q}) : $signed({1'b0, sin_magnitude_q});
    cos_q <= cos_negate2_q ? -$signed({1'b0, cos_magnitude_q}) : $signed({1'b0, cos_magnitude_q});
  end

  sine_table u_sin_table (
    .index (sin_index_q),
    .value (sin_table)
  );

  sine_table u_cos_table (
    .index (cos_index_q),
    .value (cos_table)
  );

  // rotate, with sine and cosine split into a signed upper and an unsigned lower half
  always_ff @(posedge clk) begin
    i_cos_low_q <= 24'($signed(fir_i)) * 24'($signed({1'b0, cos_q[6:0]}));
    i_cos_high_q <= 23'($signed(fir_i)) * 23'($signed(cos_q[13:7]));
    q_sin_low_q <= 24'($signed(fir_q)) * 24'($signed({1'b0, sin_q[6:0]}));
    q_sin_high_q <= 23'($signed(fir_q)) * 23'($signed(sin_q[13:7]));
    i_sin_low_q <= 24'($signed(fir_i)) * 24'($signed({1'b0, sin_q[6:0]}));
    i_sin_high_q <= 23'($signed(fir_i)) * 23'($signed(sin_q[13:7]));
    q_cos_low_q <= 24'($signed(fir_q)) * 24'($signed({1'b0, cos_q[6:0]}));
    q_cos_high_q <= 23'($signed(fir_q)) * 23'($signed(cos_q[13:7]));
  end

  always_ff @(posedge clk) begin
    rotated_i_q <= 21'(((32'(i_cos_high_q) <<< 7) + 32'(i_cos_low_q) - (32'(q_sin_high_q) <<< 7) - 32'(q_sin_low_q) + 32'sd1024) >>> 11);
    rotated_q_q <= 21'(((32'(i_sin_high_q) <<< 7) + 32'(i_sin_low_q) + (32'(q_cos_high_q) <<< 7) + 32'(q_cos_low_q) + 32'sd1024) >>> 11);
  end

  // saturate
  always_ff @(posedge clk) begin
    limited_i_q <= limit14(rotated_i_q);
    limited_q_q <= limit14(rotated_q_q);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_valid_q <= 1'b0;
      rotate_band_q <= 2'd0;
      sum_valid_q <= 1'b0;
      sum_band_q <= 2'd0;
      limit_valid_q <= 1'b0;
      limit_band_q <= 2'd0;
    end else begin
      rotate_valid_q <= fir_valid;
      rotate_band_q <= fir_band;
      sum_valid_q <= rotate_valid_q;
      sum_band_q <= rotate_band_q;
      limit_valid_q <= sum_valid_q;
      limit_band_q <= sum_band_q;
    end
  end

  // dac output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_valid <= 1'b0;
      dac_band <= 2'd0;
      dac_i <= 14'd0;
      dac_q <= 14'd0;
    end else begin
      dac_valid <= limit_valid_q;
      dac_band <= limit_valid_q ? limit_band_q : 2'd0;
      dac_i <= limit_valid_q && band_active[limit_band_q] ? limited_i_q : 14'd0;
      dac_q <= limit_valid_q && band_active[limit_band_q] ? limited_q_q : 14'd0;
    end
  end

endmodule
