module mbist_controller (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start_apb,
  input  logic             start_tap,
  output logic             start_tap_ack,
  input  logic             record_enable,
  input  logic             record_drained,
  input  logic             replay_idle,
  output logic             bist_select_q,
  output logic             bist_busy,
  output logic             bist_done,
  output logic             bist_refused,
  output logic [2:0]       bist_group_active,
  output logic             bist_valid,
  output logic             bist_write,
  output logic [8:0]       bist_addr,
  output logic             bist_data,
  output logic             bist_compare,
  output logic             bist_expect,
  output logic             bist_clear,
  output logic             bist_end,
  input  logic [14:0]      fail,
  input  logic [14:0][8:0] fail_addr,
  output logic [152:0]     bist_status,
  output logic             bist_status_valid
);

  typedef enum logic [2:0] {
    IDLE,
    ARM,
    SETTLE,
    RUN,
    TAIL,
    DISARM
  } state_t;

  state_t     state_q;
  logic       busy_q;
  logic       request_q;
  logic       accept;
  logic       drained_q;
  logic [2:0] element_q;
  logic       phase_q;
  logic       two_op;
  logic       last_addr;
  logic       down;
  logic       element_done;
  logic       last_group;
  logic [2:0] element_next;
  logic       phase_next;
  logic [8:0] addr_next;
  logic       write_next;
  logic       address_clk;

  // one request register for both sources, a tap request counts on its rising level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      start_tap_ack <= 1'b0;
    end else begin
      request_q <= start_apb || (start_tap && !start_tap_ack);
      start_tap_ack <= start_tap;
    end
  end

  // the drained flags come from credit counters across the die, so they are registered. With
  // record enable low nothing enters the encoder, and the assertion below holds that claim.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained_q <= 1'b0;
    end else begin
      drained_q <= record_drained && !record_enable;
    end
  end

  assign accept = request_q && (state_q == IDLE) && drained_q && !record_enable && replay_idle;

  assert property (@(posedge clk) !(rst_n && drained_q && !record_enable && !record_drained));

  // a start counts as running in the cycle it is accepted, so a record enable
  // or coefficient write or replay arming in that cycle is held off
  assign bist_busy = busy_q || accept;

  // march c- sequencing
  // elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign two_op = (element_q != 3'd0) && (element_q != 3'd5);
  assign down = (element_q == 3'd3) || (element_q == 3'd4);
  assign last_addr = down ? (bist_addr == 9'd0) : (bist_addr == 9'd511);
  assign element_done = last_addr && (!two_op || phase_q);
  assign last_group = bist_group_active[2];

  always_comb begin
    element_next = element_q;
    phase_next = 1'b0;
    addr_next = bist_addr;
    if (two_op && !phase_q) begin
      phase_next = 1'b1;
    end else if (!last_addr) begin
      addr_next = down ? bist_addr - 9'd1 : bist_addr + 9'd1;
    end else if (element_q == 3'd5) begin
      element_next = 3'd0;
      addr_next = 9'd0;
    end else begin
      element_next = element_q + 3'd1;
      addr_next = (element_q == 3'd2 || element_q == 3'd3) ? 9'd511 : 9'd0;
    end
  end

  assign write_next = (element_next == 3'd0) || phase_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      bist_select_q <= 1'b0;
      busy_q <= 1'b0;
      bist_done <= 1'b0;
      bist_refused <= 1'b0;
      bist_group_active <= 3'b000;
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_data <= 1'b0;
      bist_compare <= 1'b0;
      bist_expect <= 1'b0;
      bist_clear <= 1'b0;
      bist_end <= 1'b0;
      element_q <= 3'd0;
      phase_q <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      bist_end <= 1'b0;
      if (request_q && !accept) begin
        bist_refused <= 1'b1;
      end
      case (state_q)
        IDLE: begin
          if (accept) begin
            state_q <= ARM;
            busy_q <= 1'b1;
            bist_clear <= 1'b1;
            bist_done <= 1'b0;
            bist_refused <= 1'b0;
            bist_group_active <= 3'b111;
          end
        end

        // the select changes with no access in the cycle on either side
        ARM: begin
          state_q <= SETTLE;
          bist_select_q <= 1'b1;
          bist_group_active <= 3'b001;
          element_q <= 3'd0;
          phase_q <= 1'b0;
        end

        SETTLE: begin
          state_q <= RUN;
          bist_valid <= 1'b1;
          bist_write <= 1'b1;
          bist_data <= 1'b0;
          bist_compare <= 1'b0;
          bist_expect <= 1'b1;
        end

        RUN: begin
          if (element_done && element_q == 3'd5 && last_group) begin
            state_q <= TAIL;
            bist_valid <= 1'b0;
            bist_compare <= 1'b0;
          end else begin
            if (element_done && element_q == 3'd5) begin
              bist_group_active <= {bist_group_active[1:0], 1'b0};
            end
            element_q <= element_next;
            phase_q <= phase_next;
            bist_write <= write_next;
            bist_data <= element_next[0];
            bist_compare <= !write_next;
            bist_expect <= !element_next[0];
          end
        end

        TAIL: begin
          state_q <= DISARM;
          bist_select_q <= 1'b0;
          bist_group_active <= 3'b111;
        end

        DISARM: begin
          state_q <= IDLE;
          bist_group_active <= 3'b000;
          busy_q <= 1'b0;
          bist_done <= 1'b1;
          bist_end <= 1'b1;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // march address, idle outside a run
  clock_gate u_address_gate (
    .clk     (clk),
    .en      (busy_q),
    .test_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_addr <= 9'd0;
    end else if (state_q == ARM) begin
      bist_addr <= 9'd0;
    end else if (state_q == RUN && !(element_done && element_q == 3'd5 && last_group)) begin
      bist_addr <= addr_next;
    end
  end

  // status for the tap, from registers only, fail fields valid while not busy
  always_comb begin
    bist_status[0] = busy_q;
    bist_status[1] = bist_done;
    bist_status[2] = bist_refused;
    bist_status[17:3] = fail;
    for (int m = 0; m < 15; m++) begin
      bist_status[18 + 9 * m +: 9] = fail_addr[m];
    end
  end

  assign bist_status_valid = !busy_q;

endmodule
