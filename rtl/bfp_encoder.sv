module bfp_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic [1:0]  smp_band,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        rec_enable,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_round_last,
  output logic        record_close,
  output logic        encoder_empty,
  output logic        closing,
  input  logic        bist_select,
  input  logic [2:0]  bist_group_active,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail,
  output logic [8:0]  bist_fail_addr
);

  // aligner read indices whose packer write touches each 12-bit group of the assembly register
  localparam logic [4:0][31:0] GROUP_WRITES = {32'h42104, 32'h63086, 32'h31843, 32'h18C21, 32'h0C611};

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    RUN   = 2'd1,
    CLOSE = 2'd2
  } record_state_t;

  record_state_t   state_q;
  logic [3:0][4:0] index_q;
  logic [3:0]      done_q;
  logic            started_q;
  logic            write_half_q;
  logic [9:0]      sequence_q;
  logic            three_done;
  logic            sequence_enable;
  logic            sequence_clk;

  logic            start;
  logic            take;
  logic            last_sample;
  logic            complete;
  logic            final_round;
  logic            end_without_round;
  logic [3:0]      band_bit;
  logic [5:0]      magnitude;

  logic            aligner_wen_q;
  logic [7:0]      aligner_addr_q;
  logic [23:0]     aligner_din_q;

  logic            mag_valid_q;
  logic [1:0]      mag_band_q;
  logic            mag_first_q;
  logic            mag_last_q;
  logic            mag_half_q;
  logic [5:0]      mag_bits_q;
  logic [3:0][5:0] range_q;
  logic [5:0]      range_next;
  logic            blk_valid_q;
  logic [1:0]      blk_band_q;
  logic            blk_half_q;
  logic [5:0]      blk_bits_q;
  logic [2:0]      blk_exponent;
  logic [1:0][3:0][2:0] exponent_q;

  logic [1:0]      ready_q;
  logic [1:0][9:0] round_sequence_q;
  logic            reading_q;
  logic            read_half_q;
  logic [1:0]      read_band_q;
  logic [4:0]      read_index_q;
  logic            read_end;
  logic            next_half;
  logic            start_read;
  logic            pending_ready;
  logic            in_flight;
  logic            close_set;
  logic            close_set_half;
  logic            close_now;
  logic [1:0]      close_pending_q;
  logic            close_match;

  logic            tag1_valid_q;
  logic [1:0]      tag1_band_q;
  logic [4:0]      tag1_index_q;
  logic            tag1_half_q;
  logic            tag2_valid_q;
  logic [1:0]      tag2_band_q;
  logic [4:0]      tag2_index_q;
  logic            tag2_half_q;

  logic [31:0]     aligned;
  logic [11:0]     aligned_i;
  logic [11:0]     aligned_q;
  logic [7:0]      unused_pad;
  logic [1:0]      unused_groups;
  logic [31:0]     unused_port_a;
  logic [2:0]      shift;

  logic            mant_valid_q;
  logic [1:0]      mant_band_q;
  logic [4:0]      mant_index_q;
  logic            mant_half_q;
  logic [11:0]     mant_q;
  logic [15:0]     header_q;

  logic [59:0]     assembly_q;
  logic [59:0]     assembly_next;
  logic [63:0]     word_next;
  logic            word_done;
  logic            word_enable;
  logic            word_clk;
  logic            block_end;
  logic            word_valid_q;
  logic [63:0]     word_q;
  logic            word_last_q;
  logic            final_word_q;
  logic            close_q;

  // Acquisition control. The aligner holds one block per band in each half, so a band that has finished
  // its block drops further samples until the round is complete, which only happens after a band order
  // error.
  assign band_bit = 4'b0001 << smp_band;
  assign last_sample = index_q[smp_band] == 5'd19;
  assign start = (state_q == IDLE) && rec_enable && smp_valid && (smp_band == 2'd0);
  assign take = smp_valid && !done_q[smp_band]
             && (start || (state_q == CLOSE) || ((state_q == RUN) && (rec_enable || started_q)));
  assign complete = take && last_sample && ((done_q | band_bit) == 4'hF);
  assign final_round = !rec_enable || (state_q == CLOSE);
  assign end_without_round = (state_q == RUN) && !rec_enable && !started_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      index_q <= '0;
      done_q <= 4'd0;
      started_q <= 1'b0;
      write_half_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= RUN;
          end
        end
        RUN: begin
          if (complete && final_round) begin
            state_q <= IDLE;
          end else if (!rec_enable) begin
            state_q <= started_q ? CLOSE : IDLE;
          end
        end
        CLOSE: begin
          if (complete) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase

      if (complete) begin
        index_q <= '0;
        done_q <= 4'd0;
        started_q <= 1'b0;
        write_half_q <= !write_half_q;
      end else if (take) begin
        index_q[smp_band] <= last_sample ? 5'd0 : index_q[smp_band] + 5'd1;
        done_q[smp_band] <= last_sample;
        started_q <= 1'b1;
      end
    end
  end

  // a round completes only while exactly three bands are done, and start only in idle, so these
  // register decodes open the sequence gates in place of the deeper start and complete terms
  assign three_done = (done_q == 4'b0111) || (done_q == 4'b1011) || (done_q == 4'b1101) || (done_q == 4'b1110);
  assign sequence_enable = (state_q == IDLE) || three_done;

  clock_gate u_sequence_gate (
    .clk     (clk),
    .en      (sequence_enable),
    .test_en (scan_en),
    .gclk    (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_q <= 10'd0;
    end else if (start) begin
      sequence_q <= 10'd0;
    end else if (complete) begin
      sequence_q <= sequence_q + 10'd1;
    end
  end

  // aligner write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligner_wen_q <= 1'b0;
      aligner_addr_q <= 8'd0;
      aligner_din_q <= 24'd0;
    end else begin
      aligner_wen_q <= take;
      if (take) begin
        aligner_addr_q <= {write_half_q, smp_band, index_q[smp_band]};
        aligner_din_q <= {smp_q, smp_i};
      end
    end
  end

  // range tracking, bits 10:5 of each value xor its sign
  assign magnitude = (smp_i[10:5] ^ {6{smp_i[11]}}) | (smp_q[10:5] ^ {6{smp_q[11]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid_q <= 1'b0;
      mag_band_q <= 2'd0;
      mag_first_q <= 1'b0;
      mag_last_q <= 1'b0;
      mag_half_q <= 1'b0;
      mag_bits_q <= 6'd0;
    end else begin
      mag_valid_q <= take;
      mag_band_q <= smp_band;
      mag_first_q <= index_q[smp_band] == 5'd0;
      mag_last_q <= last_sample;
      mag_half_q <= write_half_q;
      mag_bits_q <= magnitude;
    end
  end

  assign range_next = (mag_first_q ? 6'd0 : range_q[mag_band_q]) | mag_bits_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_q <= '0;
      blk_valid_q <= 1'b0;
      blk_band_q <= 2'd0;
      blk_half_q <= 1'b0;
      blk_bits_q <= 6'd0;
    end else begin
      if (mag_valid_q) begin
        range_q[mag_band_q] <= range_next;
      end
      blk_valid_q <= mag_valid_q && mag_last_q;
      blk_band_q <= mag_band_q;
      blk_half_q <= mag_half_q;
      blk_bits_q <= range_next;
    end
  end

  // exponent is one above the highest set range bit
  always_comb begin
    blk_exponent = 3'd0;
    for (int k = 0; k < 6; k++) begin
      if (blk_bits_q[k]) begin
        blk_exponent = 3'(k + 1);
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : gen_exponent

    logic            exponent_enable;
    logic            exponent_clk;
    logic [3:0][2:0] exponent_half_q;

    assign exponent_enable = blk_valid_q && (blk_half_q == 1'(h));

    clock_gate u_exponent_gate (
      .clk     (clk),
      .en      (exponent_enable),
      .test_en (scan_en),
      .gclk    (exponent_clk)
    );

    always_ff @(posedge exponent_clk or negedge rst_n) begin
      if (!rst_n) begin
        exponent_half_q <= '0;
      end else begin
        exponent_half_q[blk_band_q] <= blk_exponent;
      end
    end

    assign exponent_q[h] = exponent_half_q;

  end

  // Read-out control. A round is read one sample per cycle from the cycle after it completes, and the next
  // round written into the same half starts at least 80 samples later, so the reads stay ahead of the writes.
  assign read_end = reading_q && (read_band_q == 2'd3) && (read_index_q == 5'd19);
  assign next_half = read_end ? !read_half_q : read_half_q;
  assign start_read = (!reading_q || read_end) && ready_q[next_half];

  // The close is kept per aligner half and matched by the packer against the half of the round it
  // finishes. A recording that ends between rounds closes after its newest round if that round is still
  // waiting or in the read pipeline, and at once otherwise. Two closes can be pending when a new
  // recording ends before the last word of the previous one is out, they always sit in different halves.
  assign pending_ready = ready_q[!write_half_q];
  assign in_flight = reading_q || tag1_valid_q || tag2_valid_q || mant_valid_q;
  assign close_set = (complete && final_round) || (end_without_round && (pending_ready || in_flight));
  assign close_set_half = complete ? write_half_q : !write_half_q;
  assign close_now = end_without_round && !pending_ready && !in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 2'b00;
      reading_q <= 1'b0;
      read_half_q <= 1'b0;
      read_band_q <= 2'd0;
      read_index_q <= 5'd0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (start_read && (next_half == 1'(h))) begin
          ready_q[h] <= 1'b0;
        end else if (complete && (write_half_q == 1'(h))) begin
          ready_q[h] <= 1'b1;
        end
      end

      if (start_read) begin
        reading_q <= 1'b1;
        read_half_q <= next_half;
        read_band_q <= 2'd0;
        read_index_q <= 5'd0;
      end else if (reading_q) begin
        if (read_end) begin
          reading_q <= 1'b0;
          read_half_q <= !read_half_q;
        end
        if (read_index_q == 5'd19) begin
          read_index_q <= 5'd0;
          read_band_q <= read_band_q + 2'd1;
        end else begin
          read_index_q <= read_index_q + 5'd1;
        end
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : gen_round

    logic       round_enable;
    logic       round_clk;
    logic [9:0] round_sequence_half_q;

    assign round_enable = three_done && (write_half_q == 1'(h));

    clock_gate u_round_gate (
      .clk     (clk),
      .en      (round_enable),
      .test_en (scan_en),
      .gclk    (round_clk)
    );

    always_ff @(posedge round_clk or negedge rst_n) begin
      if (!rst_n) begin
        round_sequence_half_q <= 10'd0;
      end else if (complete && !(start_read && (next_half == 1'(h)))) begin
        round_sequence_half_q <= sequence_q;
      end
    end

    assign round_sequence_q[h] = round_sequence_half_q;

  end

  // read tags, aligned with the macro access and the read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid_q <= 1'b0;
      tag1_band_q <= 2'd0;
      tag1_index_q <= 5'd0;
      tag1_half_q <= 1'b0;
      tag2_valid_q <= 1'b0;
      tag2_band_q <= 2'd0;
      tag2_index_q <= 5'd0;
      tag2_half_q <= 1'b0;
    end else begin
      tag1_valid_q <= reading_q;
      tag1_band_q <= read_band_q;
      tag1_index_q <= read_index_q;
      tag1_half_q <= read_half_q;
      tag2_valid_q <= tag1_valid_q;
      tag2_band_q <= tag1_band_q;
      tag2_index_q <= tag1_index_q;
      tag2_half_q <= tag1_half_q;
    end
  end

  mbist_collar #(
    .ADDR_BITS (8),
    .DATA_BITS (32),
    .TWO_PORT  (1)
  ) u_aligner_collar (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .f_men        (aligner_wen_q),
    .f_wen        (aligner_wen_q),
    .f_ren        (1'b0),
    .f_addr       (aligner_addr_q),
    .f_din        ({8'd0, aligner_din_q}),
    .f_bm         (32'hFFFF_FFFF),
    .f_rdata      (unused_port_a),
    .f_b_men      (reading_q),
    .f_b_ren      (reading_q),
    .f_b_addr     ({read_half_q, read_band_q, read_index_q}),
    .f_b_rdata    (aligned),
    .bist_select  (bist_select),
    .bist_active  (bist_group_active[0]),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (bist_fail),
    .fail_addr    (bist_fail_addr)
  );

  assign aligned_i = aligned[11:0];
  assign aligned_q = aligned[23:12];
  assign unused_pad = aligned[31:24];
  assign unused_groups = bist_group_active[2:1];

  // mantissa stage
  assign shift = exponent_q[tag2_half_q][tag2_band_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mant_valid_q <= 1'b0;
      mant_band_q <= 2'd0;
      mant_index_q <= 5'd0;
      mant_half_q <= 1'b0;
      mant_q <= 12'd0;
      header_q <= 16'd0;
    end else begin
      mant_valid_q <= tag2_valid_q;
      mant_band_q <= tag2_band_q;
      mant_index_q <= tag2_index_q;
      mant_half_q <= tag2_half_q;
      if (tag2_valid_q) begin
        mant_q <= {aligned_q[{1'b0, shift} +: 6], aligned_i[{1'b0, shift} +: 6]};
        header_q <= {round_sequence_q[tag2_half_q], tag2_band_q, 1'b0, shift};
      end
    end
  end

  // packer, words complete after samples 3, 9, 14 and 19 of a block
  always_comb begin
    assembly_next = assembly_q;
    word_next = {mant_q, assembly_q[51:0]};
    word_done = 1'b0;
    case (mant_index_q)
      5'd0: begin
        assembly_next[15:0] = header_q;
        assembly_next[27:16] = mant_q;
      end
      5'd1: assembly_next[39:28] = mant_q;
      5'd2: assembly_next[51:40] = mant_q;
      5'd3: word_done = 1'b1;
      5'd4: assembly_next[11:0] = mant_q;
      5'd5: assembly_next[23:12] = mant_q;
      5'd6: assembly_next[35:24] = mant_q;
      5'd7: assembly_next[47:36] = mant_q;
      5'd8: assembly_next[59:48] = mant_q;
      5'd9: begin
        word_next = {mant_q[3:0], assembly_q[59:0]};
        word_done = 1'b1;
        assembly_next[7:0] = mant_q[11:4];
      end
      5'd10: assembly_next[19:8] = mant_q;
      5'd11: assembly_next[31:20] = mant_q;
      5'd12: assembly_next[43:32] = mant_q;
      5'd13: assembly_next[55:44] = mant_q;
      5'd14: begin
        word_next = {mant_q[7:0], assembly_q[55:0]};
        word_done = 1'b1;
        assembly_next[3:0] = mant_q[11:8];
      end
      5'd15: assembly_next[15:4] = mant_q;
      5'd16: assembly_next[27:16] = mant_q;
      5'd17: assembly_next[39:28] = mant_q;
      5'd18: assembly_next[51:40] = mant_q;
      5'd19: word_done = 1'b1;
      default: begin
      end
    endcase
  end

  assign block_end = mant_valid_q && (mant_index_q == 5'd19) && (mant_band_q == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      word_last_q <= 1'b0;
      final_word_q <= 1'b0;
    end else begin
      word_valid_q <= mant_valid_q && word_done;
      word_last_q <= block_end;
      final_word_q <= block_end && close_match;
    end
  end

  // output word, loaded once per completed word
  assign word_enable = mant_valid_q && word_done;

  clock_gate u_word_gate (
    .clk     (clk),
    .en      (word_enable),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= 64'd0;
    end else begin
      word_q <= word_next;
    end
  end

  // assembly register in five 12-bit groups, each opened by the indices that write into it
  // a group is only partly written at most of its indices, so the hold path stays in assembly_next
  for (genvar g = 0; g < 5; g++) begin : gen_assembly

    logic        group_enable;
    logic        group_clk;
    logic [11:0] assembly_group_q;

    assign group_enable = mant_valid_q && GROUP_WRITES[g][mant_index_q];

    clock_gate u_group_gate (
      .clk     (clk),
      .en      (group_enable),
      .test_en (scan_en),
      .gclk    (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        assembly_group_q <= 12'd0;
      end else begin
        assembly_group_q <= assembly_next[12*g +: 12];
      end
    end

    assign assembly_q[12*g +: 12] = assembly_group_q;

  end

  // close request, one cycle after the last word or at once when nothing is pending
  assign close_match = close_pending_q[mant_half_q] || (close_set && (close_set_half == mant_half_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_pending_q <= 2'b00;
      close_q <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (mant_valid_q && (mant_index_q == 5'd19) && (mant_band_q == 2'd3) && (mant_half_q == 1'(h))) begin
          close_pending_q[h] <= 1'b0;
        end else if (close_set && (close_set_half == 1'(h))) begin
          close_pending_q[h] <= 1'b1;
        end
      end
      close_q <= final_word_q || close_now;
    end
  end

  assign word_valid = word_valid_q;
  assign word_data = word_q;
  assign word_round_last = word_last_q;
  assign record_close = close_q;
  assign closing = state_q == CLOSE;
  assign encoder_empty = (state_q == IDLE) && (ready_q == 2'b00) && !in_flight && !word_valid_q
                      && (close_pending_q == 2'b00) && !final_word_q && !close_q;

endmodule
