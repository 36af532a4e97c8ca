module replay_decoder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       blk_avail,
  output logic [3:0]       blk_req,
  input  logic [3:0]       word_valid_r,
  input  logic [3:0][63:0] word_r,
  input  logic             flush,
  input  logic             bist_busy,
  input  logic             bist_end,
  input  logic [1:0]       take_band,
  input  logic [1:0]       take_count,
  output logic [3:0][1:0]  sample_count,
  output logic [11:0]      sample0_i,
  output logic [11:0]      sample0_q,
  output logic [11:0]      sample1_i,
  output logic [11:0]      sample1_q,
  output logic [3:0]       band_loaded,
  output logic             format_error_pulse
);

  localparam int BLOCK_SAMPLES = 20;
  localparam int MAX_EXPONENT = 6;
  localparam int SELECT_WORDS = 4;
  localparam int SELECT_COPIES = BLOCK_SAMPLES / SELECT_WORDS;

  // the block port is ignored for 15 cycles after a flush, longer than a
  // whole block read (word 3 comes 8 cycles after the request), so a read in
  // flight at the flush can never fill a fresh block
  localparam logic [3:0] FLUSH_GUARD = 4'd15;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][1:0][255:0] block;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][1:0]        block_load;
  logic [3:0]             accept;
  logic [3:0]             request;
  logic                   clear;
  logic                   guard;
  logic [3:0]             guard_q;
  logic [3:0][1:0]        full_q;
  logic [3:0]             current_q;
  logic [3:0][4:0]        pointer_q;
  logic [3:0]             fetching_q;
  logic [3:0]             fill_q;
  logic [3:0][1:0]        words_q;
  logic [3:0]             req_q;
  logic                   format_error;
  logic [4:0]             take_sum;
  logic                   take_wrap;
  logic [4:0]             take_pointer;
  logic                   take_current;

  logic [SELECT_COPIES-1:0][7:0] pick_block_q;
  logic [7:0]             pick_other_q;
  logic [19:0]            pick_sample_q;
  logic                   pick_last_q;
  logic [19:0][11:0]      current_samples;
  logic [3:0]             current_exponent;
  logic [3:0]             other_exponent;
  logic [11:0]            first_mantissa;
  logic [11:0]            second_mantissa;
  logic [11:0]            first_next;
  logic                   first_valid;
  logic                   second_valid;

  logic [1:0]             pick_band_q;
  logic [1:0]             stage_band_q;
  logic [11:0]            first_mantissa_q;
  logic [11:0]            second_mantissa_q;
  logic [3:0]             first_exponent_q;
  logic [3:0]             second_exponent_q;
  logic                   first_valid_q;
  logic                   second_valid_q;

  logic [3:0][11:0]       staged0_i_q;
  logic [3:0][11:0]       staged0_q_q;
  logic [3:0][11:0]       staged1_i_q;
  logic [3:0][11:0]       staged1_q_q;
  logic [3:0][1:0]        staged_count_q;

  function automatic logic [11:0] expand(input logic [5:0] mantissa, input logic [3:0] exponent);
    logic signed [21:0] shifted;
    shifted = $signed({{16{mantissa[5]}}, mantissa}) <<< exponent;
    if (shifted > 22'sd2047) begin
      return 12'h7FF;
    end
    if (shifted < -22'sd2048) begin
      return 12'h800;
    end
    return shifted[11:0];
  endfunction

  // flush and guard
  assign clear = flush || bist_busy || bist_end;
  assign guard = guard_q != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_q <= 4'd0;
    end else if (clear) begin
      guard_q <= FLUSH_GUARD;
    end else if (guard) begin
      guard_q <= guard_q - 4'd1;
    end
  end

  // block registers, one gated clock per band and block
  for (genvar b = 0; b < 4; b++) begin : gen_band

    assign accept[b] = word_valid_r[b] && fetching_q[b] && !guard && !clear;

    for (genvar s = 0; s < 2; s++) begin : gen_block

      logic         block_clk;
      logic [255:0] data_q;

      assign block_load[b][s] = accept[b] && fill_q[b] == 1'(s);

      clock_gate u_gate (
        .clk     (clk),
        .en      (block_load[b][s]),
        .test_en (scan_en),
        .gclk    (block_clk)
      );

      // words arrive in order 0 to 3 and shift down, so word 0 ends in bits 63:0
      always_ff @(posedge block_clk) begin
        data_q <= {word_r[b], data_q[255:64]};
      end

      assign block[b][s] = data_q;

    end

    assign request[b] = blk_avail[b] && !fetching_q[b] && !(full_q[b][0] && full_q[b][1]) && !guard && !clear;

  end

  // consumption by the resampler
  assign take_sum = pointer_q[take_band] + 5'(take_count);
  assign take_wrap = take_sum >= 5'(BLOCK_SAMPLES);
  assign take_pointer = take_wrap ? take_sum - 5'(BLOCK_SAMPLES) : take_sum;
  assign take_current = take_wrap ? !current_q[take_band] : current_q[take_band];

  // block bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_q <= '0;
      current_q <= '0;
      pointer_q <= '0;
      fetching_q <= '0;
      fill_q <= '0;
      words_q <= '0;
      req_q <= '0;
    end else if (clear) begin
      full_q <= '0;
      current_q <= '0;
      pointer_q <= '0;
      fetching_q <= '0;
      words_q <= '0;
      req_q <= '0;
    end else begin
      req_q <= request;
      for (int b = 0; b < 4; b++) begin
        if (request[b]) begin
          fetching_q[b] <= 1'b1;
          fill_q[b] <= full_q[b][current_q[b]] ? !current_q[b] : current_q[b];
        end
        if (accept[b]) begin
          words_q[b] <= words_q[b] + 2'd1;
          if (words_q[b] == 2'd3) begin
            fetching_q[b] <= 1'b0;
            full_q[b][fill_q[b]] <= 1'b1;
          end
        end
        if (take_band == 2'(b)) begin
          pointer_q[b] <= take_pointer;
          current_q[b] <= take_current;
          if (take_wrap) begin
            full_q[b][current_q[b]] <= 1'b0;
          end
        end
      end
    end
  end

  assign blk_req = req_q;

  // exponent check on the header word
  always_comb begin
    format_error = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (accept[b] && words_q[b] == 2'd0 && word_r[b][3:0] > 4'(MAX_EXPONENT)) begin
        format_error = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      format_error_pulse <= 1'b0;
    end else begin
      format_error_pulse <= format_error;
    end
  end

  // extraction, first stage
  // the band taken in the previous cycle picks its next two mantissas through
  // one-hot selects registered at the take
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_band_q <= 2'd0;
      pick_other_q <= 8'd2;
      pick_sample_q <= 20'd1;
      pick_last_q <= 1'b0;
    end else begin
      pick_band_q <= take_band;
      for (int i = 0; i < 8; i++) begin
        pick_other_q[i] <= 3'(i) == {take_band, !take_current};
      end
      for (int j = 0; j < BLOCK_SAMPLES; j++) begin
        pick_sample_q[j] <= take_pointer == 5'(j);
      end
      pick_last_q <= take_pointer == 5'(BLOCK_SAMPLES - 1);
    end
  end

  // the block select is copied once per four sample words, so that no
  // register drives the whole 240-bit select. The keep attribute stops
  // synthesis from merging the equal copies.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_block_q <= {SELECT_COPIES{8'd1}};
    end else begin
      for (int c = 0; c < SELECT_COPIES; c++) begin
        for (int i = 0; i < 8; i++) begin
          pick_block_q[c][i] <= 3'(i) == {take_band, take_current};
        end
      end
    end
  end

  always_comb begin
    current_samples = '0;
    current_exponent = 4'd0;
    first_next = 12'd0;
    other_exponent = 4'd0;
    first_valid = 1'b0;
    second_valid = 1'b0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < BLOCK_SAMPLES; j++) begin
        current_samples[j] = current_samples[j] | (block[i/2][i%2][16 + 12*j +: 12] & {12{pick_block_q[j / SELECT_WORDS][i]}});
      end
      current_exponent = current_exponent | (block[i/2][i%2][3:0] & {4{pick_block_q[0][i]}});
      first_next = first_next | (block[i/2][i%2][27:16] & {12{pick_other_q[i]}});
      other_exponent = other_exponent | (block[i/2][i%2][3:0] & {4{pick_other_q[i]}});
      first_valid = first_valid | (full_q[i/2][i%2] & pick_block_q[0][i]);
      second_valid = second_valid | (full_q[i/2][i%2] & (pick_last_q ? pick_other_q[i] : pick_block_q[0][i]));
    end
    first_mantissa = 12'd0;
    second_mantissa = 12'd0;
    for (int j = 0; j < BLOCK_SAMPLES; j++) begin
      first_mantissa = first_mantissa | (current_samples[j] & {12{pick_sample_q[j]}});
    end
    for (int j = 1; j < BLOCK_SAMPLES; j++) begin
      second_mantissa = second_mantissa | (current_samples[j] & {12{pick_sample_q[j - 1]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_band_q <= 2'd0;
      first_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
    end else begin
      stage_band_q <= pick_band_q;
      first_valid_q <= first_valid;
      second_valid_q <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_mantissa_q <= first_mantissa;
    first_exponent_q <= current_exponent;
    second_mantissa_q <= pick_last_q ? first_next : second_mantissa;
    second_exponent_q <= pick_last_q ? other_exponent : current_exponent;
  end

  // extraction, second stage, shift by the exponent and saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_count_q <= '0;
    end else if (clear || guard) begin
      staged_count_q <= '0;
    end else begin
      staged_count_q[stage_band_q] <= first_valid_q ? (second_valid_q ? 2'd2 : 2'd1) : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    staged0_i_q[stage_band_q] <= expand(first_mantissa_q[5:0], first_exponent_q);
    staged0_q_q[stage_band_q] <= expand(first_mantissa_q[11:6], first_exponent_q);
    staged1_i_q[stage_band_q] <= expand(second_mantissa_q[5:0], second_exponent_q);
    staged1_q_q[stage_band_q] <= expand(second_mantissa_q[11:6], second_exponent_q);
  end

  assign sample_count = staged_count_q;
  assign sample0_i = staged0_i_q[take_band];
  assign sample0_q = staged0_q_q[take_band];
  assign sample1_i = staged1_i_q[take_band];
  assign sample1_q = staged1_q_q[take_band];

  // loaded with both blocks, or with everything the buffers offer
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      band_loaded[b] = !guard && !clear && ((full_q[b][0] && full_q[b][1]) || (!fetching_q[b] && !blk_avail[b] && !req_q[b]));
    end
  end

endmodule
