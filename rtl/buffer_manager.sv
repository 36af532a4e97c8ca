module buffer_manager (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 word_valid,
  input  logic [63:0]          word_data,
  input  logic                 word_round_last,
  input  logic                 record_close,
  output logic [63:0]          rec_axis_tdata,
  output logic                 rec_axis_tvalid,
  output logic                 rec_axis_tlast,
  input  logic                 rec_axis_tready,
  output logic                 overrun_pulse,
  output logic [10:0]          last_count,
  output logic                 last_count_valid,
  output logic                 record_empty,
  input  logic [63:0]          rpl_axis_tdata,
  input  logic                 rpl_axis_tvalid,
  input  logic                 rpl_axis_tlast,
  input  logic [1:0]           rpl_axis_tdest,
  output logic                 rpl_axis_tready,
  input  logic                 load_enable,
  input  logic                 flush,
  output logic [3:0][1:0]      free_banks,
  output logic                 load_disable,
  output logic                 format_error_pulse,
  output logic [3:0]           blk_avail,
  input  logic [3:0]           blk_req,
  output logic [3:0]           word_valid_r,
  output logic [3:0][63:0]     word_r,
  input  logic                 bist_busy,
  input  logic                 bist_select,
  input  logic [2:0]           bist_group_active,
  input  logic                 bist_valid,
  input  logic                 bist_write,
  input  logic [8:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_compare,
  input  logic                 bist_expect,
  input  logic                 bist_clear,
  output logic [3:0]           rec_bist_fail,
  output logic [3:0][8:0]      rec_bist_fail_addr,
  output logic [7:0]           rpl_bist_fail,
  output logic [7:0][8:0]      rpl_bist_fail_addr
);

  // Words issued and not yet taken by the host. Three sit in the read pipeline and two more cover the
  // registered count, so the drain keeps one word per cycle without tready in the issue logic.
  localparam int OUT_CREDITS = 5;

  // record bank table
  logic [1:0]       rec_host_q;
  logic [1:0][10:0] rec_length_q;
  logic             rec_fill_bank_q;
  logic [9:0]       rec_fill_count_q;
  logic             round_open_q;
  logic             round_keep_q;
  logic             full_close_q;
  logic             handover_q;
  logic             handover_bank_q;
  logic [10:0]      handover_length_q;
  logic             overrun_q;
  logic [10:0]      last_count_q;
  logic             last_count_valid_q;

  logic             first_word;
  logic             keep_word;
  logic             rec_write;
  logic             bank_full;
  logic             close_part;
  logic             fill_enable;
  logic             fill_clk;
  logic             close_clk;

  // record drain
  logic             rec_read_bank_q;
  logic [9:0]       rec_read_addr_q;
  logic             drain_bank_q;
  logic [2:0]       credit_q;
  logic             rec_issue;
  logic             rec_issue_last;
  logic             issue1_valid_q;
  logic [1:0]       issue1_macro_q;
  logic             issue1_last_q;
  logic             issue2_valid_q;
  logic [1:0]       issue2_macro_q;
  logic             issue2_last_q;
  logic             issue3_valid_q;
  logic [1:0]       issue3_macro_q;
  logic             issue3_last_q;
  logic             bank_drained;
  logic [1:0]       rec_host_on_ready;
  logic [1:0]       rec_host_on_stall;
  logic [2:0]       credit_on_ready;
  logic [2:0]       credit_on_stall;
  logic             drain_enable;
  logic             drain_clk;

  // record output stage
  logic             out_valid_q;
  logic [63:0]      out_data_q;
  logic             out_last_q;
  logic [3:0][63:0] fifo_data_q;
  logic [3:0]       fifo_last_q;
  logic [1:0]       fifo_write_q;
  logic [1:0]       fifo_read_q;
  logic [2:0]       fifo_count_q;
  logic [63:0]      land_data;
  logic             fifo_any;
  logic             from_fifo_on_ready;
  logic             from_fifo_on_stall;
  logic             from_land_on_ready;
  logic             from_land_on_stall;
  logic             push_on_ready;
  logic             push_on_stall;
  logic [63:0]      out_data_load;
  logic             out_last_load;
  logic             out_valid_on_ready;
  logic             out_valid_on_stall;
  logic [63:0]      out_data_on_stall;
  logic             out_last_on_stall;
  logic [3:0]       fill_on_ready;
  logic [3:0]       fill_on_stall;
  logic [1:0]       fifo_read_on_ready;
  logic [1:0]       fifo_read_on_stall;
  logic [1:0]       fifo_write_on_ready;
  logic [1:0]       fifo_write_on_stall;
  logic [2:0]       fifo_count_on_ready;
  logic [2:0]       fifo_count_on_stall;

  // record macros
  logic [3:0]       rec_write_hit;
  logic [3:0]       rec_read_hit;
  logic [3:0]       rec_men_q;
  logic [3:0]       rec_wen_q;
  logic [3:0]       rec_ren_q;
  logic [3:0][8:0]  rec_addr_q;
  logic [63:0]      rec_din_q;
  logic [3:0][63:0] rec_rdata;
  logic             rec_din_clk;

  // replay input register and skid buffer
  logic             rpl_ready_q;
  logic             head_valid_q;
  logic             head_keep_q;
  logic             head_last_q;
  logic [1:0]       head_dest_q;
  logic [63:0]      head_data_q;
  logic             skid_valid_q;
  logic             skid_keep_q;
  logic             skid_last_q;
  logic [1:0]       skid_dest_q;
  logic [63:0]      skid_data_q;
  logic             clear;
  logic             accept;
  logic             head_free;
  logic             skid_valid_next;
  logic             consume;
  logic             rpl_write;

  // port-side bank count
  logic [3:0][8:0]  port_count_q;
  logic [3:0][1:0]  port_open_q;
  logic [3:0][1:0]  free_live;
  logic             free_hold_q;
  logic [3:0][1:0]  free_shown_q;

  // replay bank table
  logic [3:0][1:0]      rpl_dp_q;
  logic [3:0][1:0][7:0] rpl_blocks_q;
  logic [3:0]           rpl_fill_bank_q;
  logic [3:0][8:0]      rpl_fill_count_q;
  logic [3:0]           rpl_read_bank_q;
  logic [3:0][6:0]      rpl_read_block_q;
  logic                 room;
  logic                 write_bank;
  logic [8:0]           write_count;
  logic [9:0]           write_total;
  logic                 write_close;
  logic                 write_short;
  logic [3:0]           table_close;
  logic                 format_error_q;

  // block read sequencers
  logic [3:0]       req_q;
  logic [3:0]       seq_active_q;
  logic [3:0]       seq_bank_q;
  logic [3:0][6:0]  seq_block_q;
  logic [3:0][1:0]  seq_word_q;
  logic [3:0]       seq_release_q;
  logic [3:0]       seq_issue;
  logic [3:0]       seq_issue_bank;
  logic [3:0][8:0]  seq_issue_addr;
  logic [3:0]       tag1_valid_q;
  logic [3:0]       tag1_bank_q;
  logic [3:0]       tag2_valid_q;
  logic [3:0]       tag2_bank_q;
  logic [3:0]       tag3_valid_q;
  logic [3:0]       tag3_bank_q;
  logic [3:0]       word_valid_q;
  logic [3:0][63:0] word_q;

  // replay macros
  logic [7:0]       rpl_write_hit;
  logic [7:0]       rpl_read_hit;
  logic [7:0]       rpl_men_q;
  logic [7:0]       rpl_wen_q;
  logic [7:0]       rpl_ren_q;
  logic [7:0][8:0]  rpl_addr_q;
  logic [63:0]      rpl_din_q;
  logic [7:0][63:0] rpl_rdata;
  logic             rpl_din_enable;
  logic             rpl_din_clk;

  // record fill

  // A round is kept or dropped whole, decided at its first word, so a bank freed by the host in
  // mid-round is not entered before the next round.
  assign first_word = word_valid && !round_open_q;
  assign keep_word = first_word ? !rec_host_q[rec_fill_bank_q] : round_keep_q;
  assign rec_write = word_valid && keep_word;
  assign bank_full = rec_write && word_round_last && (rec_fill_count_q == 10'd1023);
  assign close_part = record_close && (rec_fill_count_q != 10'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_close_q <= 1'b0;
      handover_q <= 1'b0;
      overrun_q <= 1'b0;
      last_count_valid_q <= 1'b0;
    end else begin
      overrun_q <= first_word && !keep_word;
      full_close_q <= bank_full;
      handover_q <= bank_full || close_part;
      last_count_valid_q <= close_part || (record_close && full_close_q);
    end
  end

  // fill state, written only with a word or a close
  assign fill_enable = word_valid || record_close;

  clock_gate u_fill_gate (
    .clk     (clk),
    .en      (fill_enable),
    .test_en (scan_en),
    .gclk    (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_fill_bank_q <= 1'b0;
      rec_fill_count_q <= 10'd0;
      round_open_q <= 1'b0;
      round_keep_q <= 1'b0;
      handover_bank_q <= 1'b0;
      handover_length_q <= 11'd0;
    end else begin
      if (word_valid) begin
        round_open_q <= !word_round_last;
        round_keep_q <= keep_word;
      end

      if (bank_full) begin
        rec_fill_count_q <= 10'd0;
        rec_fill_bank_q <= !rec_fill_bank_q;
        handover_bank_q <= rec_fill_bank_q;
        handover_length_q <= 11'd1024;
      end else if (rec_write) begin
        rec_fill_count_q <= rec_fill_count_q + 10'd1;
      end

      // The close follows the last word by one cycle when it travels with the final round. Only a bank
      // filled by that word gives a count of 1024, so a close behind an earlier full bank or behind a
      // dropped round keeps the old count.
      if (close_part) begin
        rec_fill_count_q <= 10'd0;
        rec_fill_bank_q <= !rec_fill_bank_q;
        handover_bank_q <= rec_fill_bank_q;
        handover_length_q <= {1'b0, rec_fill_count_q};
      end
    end
  end

  // last count, written only at a close
  clock_gate u_close_gate (
    .clk     (clk),
    .en      (record_close),
    .test_en (scan_en),
    .gclk    (close_clk)
  );

  always_ff @(posedge close_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_count_q <= 11'd0;
    end else if (close_part) begin
      last_count_q <= {1'b0, rec_fill_count_q};
    end else if (full_close_q) begin
      last_count_q <= 11'd1024;
    end
  end

  // record drain

  assign rec_issue = rec_host_q[rec_read_bank_q] && (credit_q < 3'(OUT_CREDITS)) && !bist_busy;
  assign rec_issue_last = {1'b0, rec_read_addr_q} == (rec_length_q[rec_read_bank_q] - 11'd1);

  // The port's input delay leaves less than half the cycle to rec_axis_tready. Every register that it
  // steers therefore gets its next value for a ready and for a stalled host from registers, and tready
  // only selects between the two. A register on tready would show a taken word once more.
  assign bank_drained = out_valid_q && out_last_q;
  assign credit_on_ready = credit_q + 3'(rec_issue) - 3'(out_valid_q);
  assign credit_on_stall = credit_q + 3'(rec_issue);

  always_comb begin
    rec_host_on_stall = rec_host_q;
    if (handover_q) begin
      rec_host_on_stall[handover_bank_q] = 1'b1;
    end
    rec_host_on_ready = rec_host_on_stall;
    if (bank_drained) begin
      rec_host_on_ready[drain_bank_q] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_host_q <= 2'b00;
      drain_bank_q <= 1'b0;
      credit_q <= 3'd0;
    end else begin
      rec_host_q <= rec_axis_tready ? rec_host_on_ready : rec_host_on_stall;
      drain_bank_q <= rec_axis_tready ? drain_bank_q ^ bank_drained : drain_bank_q;
      credit_q <= rec_axis_tready ? credit_on_ready : credit_on_stall;
    end
  end

  // bank lengths, one gate per bank
  for (genvar k = 0; k < 2; k++) begin : gen_length

    logic length_clk;

    clock_gate u_length_gate (
      .clk     (clk),
      .en      (handover_q && handover_bank_q == 1'(k)),
      .test_en (scan_en),
      .gclk    (length_clk)
    );

    always_ff @(posedge length_clk or negedge rst_n) begin
      if (!rst_n) begin
        rec_length_q[k] <= 11'd0;
      end else begin
        rec_length_q[k] <= handover_length_q;
      end
    end

  end

  // read address, only issued from a bank held by the host
  assign drain_enable = rec_host_q != 2'b00;

  clock_gate u_drain_gate (
    .clk     (clk),
    .en      (drain_enable),
    .test_en (scan_en),
    .gclk    (drain_clk)
  );

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_read_bank_q <= 1'b0;
      rec_read_addr_q <= 10'd0;
    end else if (rec_issue) begin
      if (rec_issue_last) begin
        rec_read_addr_q <= 10'd0;
        rec_read_bank_q <= !rec_read_bank_q;
      end else begin
        rec_read_addr_q <= rec_read_addr_q + 10'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue1_valid_q <= 1'b0;
      issue1_macro_q <= 2'd0;
      issue1_last_q <= 1'b0;
      issue2_valid_q <= 1'b0;
      issue2_macro_q <= 2'd0;
      issue2_last_q <= 1'b0;
      issue3_valid_q <= 1'b0;
      issue3_macro_q <= 2'd0;
      issue3_last_q <= 1'b0;
    end else begin
      issue1_valid_q <= rec_issue;
      issue1_macro_q <= {rec_read_bank_q, rec_read_addr_q[9]};
      issue1_last_q <= rec_issue_last;
      issue2_valid_q <= issue1_valid_q;
      issue2_macro_q <= issue1_macro_q;
      issue2_last_q <= issue1_last_q;
      issue3_valid_q <= issue2_valid_q;
      issue3_macro_q <= issue2_macro_q;
      issue3_last_q <= issue2_last_q;
    end
  end

  // output register and skid fifo, sized by the credit count
  assign land_data = rec_rdata[issue3_macro_q];
  assign fifo_any = fifo_count_q != 3'd0;

  // a ready host frees the output register in every cycle, a stalled one only while it is empty
  assign from_fifo_on_ready = fifo_any;
  assign from_land_on_ready = !fifo_any && issue3_valid_q;
  assign from_fifo_on_stall = !out_valid_q && fifo_any;
  assign from_land_on_stall = !out_valid_q && !fifo_any && issue3_valid_q;
  assign push_on_ready = issue3_valid_q && !from_land_on_ready;
  assign push_on_stall = issue3_valid_q && !from_land_on_stall;

  // output register
  assign out_data_load = fifo_any ? fifo_data_q[fifo_read_q] : (issue3_valid_q ? land_data : out_data_q);
  assign out_last_load = fifo_any ? fifo_last_q[fifo_read_q] : (issue3_valid_q ? issue3_last_q : out_last_q);
  assign out_valid_on_ready = fifo_any || issue3_valid_q;
  assign out_valid_on_stall = out_valid_q || out_valid_on_ready;
  assign out_data_on_stall = out_valid_q ? out_data_q : out_data_load;
  assign out_last_on_stall = out_valid_q ? out_last_q : out_last_load;

  // fifo pointers, count and entry enables
  assign fifo_read_on_ready = fifo_read_q + 2'(from_fifo_on_ready);
  assign fifo_read_on_stall = fifo_read_q + 2'(from_fifo_on_stall);
  assign fifo_write_on_ready = fifo_write_q + 2'(push_on_ready);
  assign fifo_write_on_stall = fifo_write_q + 2'(push_on_stall);
  assign fifo_count_on_ready = fifo_count_q + 3'(push_on_ready) - 3'(from_fifo_on_ready);
  assign fifo_count_on_stall = fifo_count_q + 3'(push_on_stall) - 3'(from_fifo_on_stall);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      fill_on_ready[w] = push_on_ready && (fifo_write_q == 2'(w));
      fill_on_stall[w] = push_on_stall && (fifo_write_q == 2'(w));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q <= 64'd0;
      out_last_q <= 1'b0;
      fifo_data_q <= '0;
      fifo_last_q <= 4'd0;
      fifo_write_q <= 2'd0;
      fifo_read_q <= 2'd0;
      fifo_count_q <= 3'd0;
    end else begin
      out_valid_q <= rec_axis_tready ? out_valid_on_ready : out_valid_on_stall;
      out_data_q <= rec_axis_tready ? out_data_load : out_data_on_stall;
      out_last_q <= rec_axis_tready ? out_last_load : out_last_on_stall;
      fifo_read_q <= rec_axis_tready ? fifo_read_on_ready : fifo_read_on_stall;
      fifo_write_q <= rec_axis_tready ? fifo_write_on_ready : fifo_write_on_stall;
      fifo_count_q <= rec_axis_tready ? fifo_count_on_ready : fifo_count_on_stall;

      for (int w = 0; w < 4; w++) begin
        if (rec_axis_tready ? fill_on_ready[w] : fill_on_stall[w]) begin
          fifo_data_q[w] <= land_data;
          fifo_last_q[w] <= issue3_last_q;
        end
      end
    end
  end

  // record macros

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      rec_write_hit[m] = rec_write && (rec_fill_bank_q == m[1]) && (rec_fill_count_q[9] == m[0]);
      rec_read_hit[m] = rec_issue && (rec_read_bank_q == m[1]) && (rec_read_addr_q[9] == m[0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_men_q <= 4'd0;
      rec_wen_q <= 4'd0;
      rec_ren_q <= 4'd0;
      rec_addr_q <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        rec_men_q[m] <= rec_write_hit[m] || rec_read_hit[m];
        rec_wen_q[m] <= rec_write_hit[m];
        rec_ren_q[m] <= rec_read_hit[m];
        rec_addr_q[m] <= rec_write_hit[m] ? rec_fill_count_q[8:0] : rec_read_addr_q[8:0];
      end
    end
  end

  // record write data
  clock_gate u_rec_din_gate (
    .clk     (clk),
    .en      (word_valid),
    .test_en (scan_en),
    .gclk    (rec_din_clk)
  );

  always_ff @(posedge rec_din_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_din_q <= 64'd0;
    end else begin
      rec_din_q <= word_data;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_rec

    logic [63:0] unused_port_b;

    mbist_collar #(
      .ADDR_BITS (9),
      .DATA_BITS (64),
      .TWO_PORT  (0)
    ) u_rec_collar (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .f_men        (rec_men_q[m]),
      .f_wen        (rec_wen_q[m]),
      .f_ren        (rec_ren_q[m]),
      .f_addr       (rec_addr_q[m]),
      .f_din        (rec_din_q),
      .f_bm         ({64{1'b1}}),
      .f_rdata      (rec_rdata[m]),
      .f_b_men      (1'b0),
      .f_b_ren      (1'b0),
      .f_b_addr     (9'd0),
      .f_b_rdata    (unused_port_b),
      .bist_select  (bist_select),
      .bist_active  (bist_group_active[0]),
      .bist_valid   (bist_valid),
      .bist_write   (bist_write),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .fail         (rec_bist_fail[m]),
      .fail_addr    (rec_bist_fail_addr[m])
    );

  end

  // replay input

  // A running bist empties the replay side like a flush. Its busy flag is high in the cycle in which
  // the start is accepted, so the port and the banks are empty from the first bist cycle on.
  assign clear = flush || bist_busy;

  // The load enable is sampled with each beat at the port, so an old beat still queued when
  // software sets it again is discarded rather than written into the new transfer.
  assign accept = rpl_axis_tvalid && rpl_ready_q && !clear;
  assign room = !rpl_dp_q[head_dest_q][rpl_fill_bank_q[head_dest_q]];
  assign consume = head_valid_q && (!head_keep_q || room);
  assign rpl_write = consume && head_keep_q;
  assign head_free = !head_valid_q || consume;
  assign skid_valid_next = head_free ? 1'b0 : (skid_valid_q || accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpl_ready_q <= 1'b0;
      head_valid_q <= 1'b0;
      head_keep_q <= 1'b0;
      head_last_q <= 1'b0;
      head_dest_q <= 2'd0;
      head_data_q <= 64'd0;
      skid_valid_q <= 1'b0;
      skid_keep_q <= 1'b0;
      skid_last_q <= 1'b0;
      skid_dest_q <= 2'd0;
      skid_data_q <= 64'd0;
    end else begin
      // Tready is low in the cycle after every flush, so no beat is taken before the regfile has
      // cleared the load enable that the flush withdraws.
      rpl_ready_q <= !clear && !skid_valid_next;

      if (clear) begin
        head_valid_q <= 1'b0;
        skid_valid_q <= 1'b0;
      end else if (head_free) begin
        if (skid_valid_q) begin
          head_valid_q <= 1'b1;
          head_keep_q <= skid_keep_q;
          head_last_q <= skid_last_q;
          head_dest_q <= skid_dest_q;
          head_data_q <= skid_data_q;
          skid_valid_q <= 1'b0;
        end else begin
          head_valid_q <= accept;
          head_keep_q <= load_enable;
          head_last_q <= rpl_axis_tlast;
          head_dest_q <= rpl_axis_tdest;
          head_data_q <= rpl_axis_tdata;
        end
      end else if (accept) begin
        skid_valid_q <= 1'b1;
        skid_keep_q <= load_enable;
        skid_last_q <= rpl_axis_tlast;
        skid_dest_q <= rpl_axis_tdest;
        skid_data_q <= rpl_axis_tdata;
      end
    end
  end

  // Free banks as the host sees them: a bank counts as taken from the edge at which the port accepts
  // its first beat, not from the later write into the table.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_count_q <= '0;
      port_open_q <= '0;
    end else if (clear) begin
      port_count_q <= '0;
      port_open_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (accept && load_enable && (rpl_axis_tdest == 2'(b))) begin
          port_open_q[b] <= port_open_q[b] + 2'(port_count_q[b] == 9'd0) - 2'(table_close[b]);
          if (rpl_axis_tlast || (port_count_q[b] == 9'd511)) begin
            port_count_q[b] <= 9'd0;
          end else begin
            port_count_q[b] <= port_count_q[b] + 9'd1;
          end
        end else begin
          port_open_q[b] <= port_open_q[b] - 2'(table_close[b]);
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [2:0] host_banks;
      host_banks = 3'(!rpl_dp_q[b][0]) + 3'(!rpl_dp_q[b][1]);
      free_live[b] = (host_banks > 3'(port_open_q[b])) ? 2'(host_banks - 3'(port_open_q[b])) : 2'd0;
    end
  end

  // The flush at an accepted bist start returns every bank at once, but software reads the counts from
  // before the start until the run ends. The shown value is taken in the accept cycle and held while
  // busy stays high, so the counts read 2 again from the cycle in which busy falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_hold_q <= 1'b0;
      free_shown_q <= '0;
    end else begin
      free_hold_q <= bist_busy;
      free_shown_q <= free_banks;
    end
  end

  assign free_banks = (bist_busy && free_hold_q) ? free_shown_q : free_live;

  // replay bank table

  // The lookup and the close are made in the same cycle, so a following beat of the same band
  // always sees the updated fill bank and needs no bypass.
  assign write_bank = rpl_fill_bank_q[head_dest_q];
  assign write_count = rpl_fill_count_q[head_dest_q];
  assign write_total = {1'b0, write_count} + 10'd1;
  assign write_close = head_last_q || (write_count == 9'd511);
  assign write_short = write_total[9:2] == 8'd0;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      table_close[b] = rpl_write && write_close && (head_dest_q == 2'(b));
    end
  end

  // blk_req in cycle t gives word 0 of the block on word_r in cycle t+5 and words 1 to 3 in
  // t+6 to t+8; requests of one band must be at least 4 cycles apart
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      blk_avail[b] = rpl_dp_q[b][rpl_read_bank_q[b]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpl_dp_q <= '0;
      rpl_fill_bank_q <= 4'd0;
      rpl_fill_count_q <= '0;
      rpl_read_bank_q <= 4'd0;
      rpl_read_block_q <= '0;
      format_error_q <= 1'b0;
      req_q <= 4'd0;
      seq_active_q <= 4'd0;
      seq_bank_q <= 4'd0;
      seq_block_q <= '0;
      seq_word_q <= '0;
      seq_release_q <= 4'd0;
    end else if (clear) begin
      rpl_dp_q <= '0;
      rpl_fill_bank_q <= 4'd0;
      rpl_fill_count_q <= '0;
      rpl_read_bank_q <= 4'd0;
      rpl_read_block_q <= '0;
      format_error_q <= 1'b0;
      req_q <= 4'd0;
      seq_active_q <= 4'd0;
      seq_release_q <= 4'd0;
    end else begin
      format_error_q <= rpl_write && write_close && (write_total[1:0] != 2'd0);

      // host fill
      if (rpl_write) begin
        if (!write_close) begin
          rpl_fill_count_q[head_dest_q] <= write_count + 9'd1;
        end else begin
          rpl_fill_count_q[head_dest_q] <= 9'd0;
          if (!write_short) begin
            rpl_dp_q[head_dest_q][write_bank] <= 1'b1;
            rpl_fill_bank_q[head_dest_q] <= !write_bank;
          end
        end
      end

      // datapath reads, the bank goes back to the host once the address of its last word is out
      for (int b = 0; b < 4; b++) begin
        req_q[b] <= blk_req[b] && blk_avail[b];
        if (req_q[b]) begin
          seq_active_q[b] <= 1'b1;
          seq_bank_q[b] <= rpl_read_bank_q[b];
          seq_block_q[b] <= rpl_read_block_q[b];
          seq_word_q[b] <= 2'd1;
          if ({1'b0, rpl_read_block_q[b]} + 8'd1 == rpl_blocks_q[b][rpl_read_bank_q[b]]) begin
            seq_release_q[b] <= 1'b1;
            rpl_read_bank_q[b] <= !rpl_read_bank_q[b];
            rpl_read_block_q[b] <= 7'd0;
          end else begin
            seq_release_q[b] <= 1'b0;
            rpl_read_block_q[b] <= rpl_read_block_q[b] + 7'd1;
          end
        end else if (seq_active_q[b]) begin
          seq_word_q[b] <= seq_word_q[b] + 2'd1;
          if (seq_word_q[b] == 2'd3) begin
            seq_active_q[b] <= 1'b0;
            if (seq_release_q[b]) begin
              rpl_dp_q[b][seq_bank_q[b]] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // block counts, one gate per band, opened on a kept head beat of that band
  for (genvar b = 0; b < 4; b++) begin : gen_blocks

    logic blocks_clk;

    clock_gate u_blocks_gate (
      .clk     (clk),
      .en      (rpl_din_enable && head_dest_q == 2'(b)),
      .test_en (scan_en),
      .gclk    (blocks_clk)
    );

    always_ff @(posedge blocks_clk or negedge rst_n) begin
      if (!rst_n) begin
        rpl_blocks_q[b] <= '0;
      end else if (!clear && table_close[b] && !write_short) begin
        rpl_blocks_q[b][write_bank] <= write_total[9:2];
      end
    end

  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      seq_issue[b] = req_q[b] || seq_active_q[b];
      seq_issue_bank[b] = req_q[b] ? rpl_read_bank_q[b] : seq_bank_q[b];
      seq_issue_addr[b] = req_q[b] ? {rpl_read_block_q[b], 2'd0} : {seq_block_q[b], seq_word_q[b]};
    end
  end

  // replay macros

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      rpl_write_hit[c] = rpl_write && (head_dest_q == 2'(c / 2)) && (write_bank == c[0]);
      rpl_read_hit[c] = seq_issue[c / 2] && (seq_issue_bank[c / 2] == c[0]) && !clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpl_men_q <= 8'd0;
      rpl_wen_q <= 8'd0;
      rpl_ren_q <= 8'd0;
      rpl_addr_q <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        rpl_men_q[c] <= (rpl_write_hit[c] && !clear) || rpl_read_hit[c];
        rpl_wen_q[c] <= rpl_write_hit[c] && !clear;
        rpl_ren_q[c] <= rpl_read_hit[c];
        rpl_addr_q[c] <= rpl_write_hit[c] ? write_count : seq_issue_addr[c / 2];
      end
    end
  end

  // replay write data, the gate opens on a kept head beat and the room lookup stays in the register
  assign rpl_din_enable = head_valid_q && head_keep_q;

  clock_gate u_rpl_din_gate (
    .clk     (clk),
    .en      (rpl_din_enable),
    .test_en (scan_en),
    .gclk    (rpl_din_clk)
  );

  always_ff @(posedge rpl_din_clk or negedge rst_n) begin
    if (!rst_n) begin
      rpl_din_q <= 64'd0;
    end else if (rpl_write) begin
      rpl_din_q <= head_data_q;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_rpl

    logic [63:0] unused_port_b;

    mbist_collar #(
      .ADDR_BITS (9),
      .DATA_BITS (64),
      .TWO_PORT  (0)
    ) u_rpl_collar (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .f_men        (rpl_men_q[c]),
      .f_wen        (rpl_wen_q[c]),
      .f_ren        (rpl_ren_q[c]),
      .f_addr       (rpl_addr_q[c]),
      .f_din        (rpl_din_q),
      .f_bm         ({64{1'b1}}),
      .f_rdata      (rpl_rdata[c]),
      .f_b_men      (1'b0),
      .f_b_ren      (1'b0),
      .f_b_addr     (9'd0),
      .f_b_rdata    (unused_port_b),
      .bist_select  (bist_select),
      .bist_active  (bist_group_active[1 + c / 4]),
      .bist_valid   (bist_valid),
      .bist_write   (bist_write),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .fail         (rpl_bist_fail[c]),
      .fail_addr    (rpl_bist_fail_addr[c])
    );

  end

  // block words, tagged through the macro access and the read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid_q <= 4'd0;
      tag1_bank_q <= 4'd0;
      tag2_valid_q <= 4'd0;
      tag2_bank_q <= 4'd0;
      tag3_valid_q <= 4'd0;
      tag3_bank_q <= 4'd0;
      word_valid_q <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        tag1_valid_q[b] <= seq_issue[b] && !clear;
        tag1_bank_q[b] <= seq_issue_bank[b];
        tag2_valid_q[b] <= tag1_valid_q[b] && !clear;
        tag2_bank_q[b] <= tag1_bank_q[b];
        tag3_valid_q[b] <= tag2_valid_q[b] && !clear;
        tag3_bank_q[b] <= tag2_bank_q[b];
        word_valid_q[b] <= tag3_valid_q[b] && !clear;
      end
    end
  end

  // block word registers, one gate per band
  for (genvar b = 0; b < 4; b++) begin : gen_word

    logic word_clk;

    clock_gate u_word_gate (
      .clk     (clk),
      .en      (tag3_valid_q[b]),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q[b] <= 64'd0;
      end else begin
        word_q[b] <= tag3_bank_q[b] ? rpl_rdata[2 * b + 1] : rpl_rdata[2 * b];
      end
    end

  end

  // outputs

  assign rec_axis_tdata = out_data_q;
  assign rec_axis_tvalid = out_valid_q;
  assign rec_axis_tlast = out_last_q;
  assign overrun_pulse = overrun_q;
  assign last_count = last_count_q;
  assign last_count_valid = last_count_valid_q;
  assign record_empty = (rec_host_q == 2'b00) && (rec_fill_count_q == 10'd0) && !handover_q
                     && (credit_q == 3'd0);
  assign rpl_axis_tready = rpl_ready_q;
  assign load_disable = flush;
  assign format_error_pulse = format_error_q;
  assign word_valid_r = word_valid_q;
  assign word_r = word_q;

  // checks

  for (genvar b = 0; b < 4; b++) begin : g_check
    assert property (@(posedge clk) !(blk_req[b] && (req_q[b] || (seq_active_q[b] && (seq_word_q[b] != 2'd3)))))
      else $error("buffer_manager: block request of band %0d closer than 4 cycles", b);
  end

  for (genvar m = 0; m < 4; m++) begin : g_rec_check
    assert property (@(posedge clk) !(rec_write_hit[m] && rec_read_hit[m]))
      else $error("buffer_manager: record macro %0d written and read in one cycle", m);
  end

  for (genvar c = 0; c < 8; c++) begin : g_rpl_check
    assert property (@(posedge clk) !(rpl_write_hit[c] && rpl_read_hit[c]))
      else $error("buffer_manager: replay macro %0d written and read in one cycle", c);
  end

  assert property (@(posedge clk) !(record_close && word_valid))
    else $error("buffer_manager: record close together with a word");

endmodule
