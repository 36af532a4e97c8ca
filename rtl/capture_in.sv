module capture_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cap_valid,
  input  logic [1:0]  cap_band,
  input  logic [11:0] cap_i,
  input  logic [11:0] cap_q,
  output logic        smp_valid,
  output logic [1:0]  smp_band,
  output logic [11:0] smp_i,
  output logic [11:0] smp_q,
  output logic        band_error
);

  logic        valid_q;
  logic [1:0]  band_q;
  logic [11:0] i_q;
  logic [11:0] q_q;
  logic        seen_q;
  logic [1:0]  expect_q;
  logic        error_q;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      band_q <= 2'd0;
      i_q <= 12'd0;
      q_q <= 12'd0;
    end else begin
      valid_q <= cap_valid;
      band_q <= cap_band;
      i_q <= cap_i;
      q_q <= cap_q;
    end
  end

  // band order check, the first sample after reset sets the sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_q <= 1'b0;
      expect_q <= 2'd0;
      error_q <= 1'b0;
    end else begin
      error_q <= valid_q && seen_q && (band_q != expect_q);
      if (valid_q) begin
        seen_q <= 1'b1;
        expect_q <= band_q + 2'd1;
      end
    end
  end

  assign smp_valid = valid_q;
  assign smp_band = band_q;
  assign smp_i = i_q;
  assign smp_q = q_q;
  assign band_error = error_q;

endmodule
