module jtag_tap #(
  parameter logic [31:0] IDCODE = 32'h10E5A0C3
) (
  input  logic         jtag_tck,
  input  logic         jtag_trst_n,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  output logic         jtag_tdo_en,
  output logic         mbist_req,
  input  logic         mbist_ack_sync,
  input  logic [152:0] status_s,
  input  logic         status_valid_s
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_START  = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  tap_state_t     state_q;
  tap_state_t     state_next;
  logic [3:0]     ir_shift_q;
  logic [3:0]     ir_q;
  logic           sel_idcode;
  logic           sel_status;
  logic [152:0]   dr_q;
  logic           bypass_q;
  logic           dr_out;
  logic           status_valid;
  logic           status_busy;
  logic           status_done;
  logic           status_refused;
  logic [152:3]   status_copy_q;

  // tap controller
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ir_shift_q <= 4'b0101;
    end else if (state_q == CAPTURE_IR) begin
      ir_shift_q <= 4'b0101;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {jtag_tdi, ir_shift_q[3:1]};
    end
  end

  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  assign sel_idcode = (ir_q == IR_IDCODE);
  assign sel_status = (ir_q == IR_MBIST_STATUS);

  // data registers, idcode and status share one shift register
  // (loaded at capture-dr before any bit of it reaches tdo, so it has no reset)
  always_ff @(posedge jtag_tck) begin
    if (state_q == CAPTURE_DR) begin
      if (sel_status) begin
        dr_q <= {status_copy_q, status_refused, status_done, status_busy};
      end else if (sel_idcode) begin
        dr_q[31:0] <= IDCODE;
      end
    end else if (state_q == SHIFT_DR && (sel_status || sel_idcode)) begin
      dr_q <= {jtag_tdi, dr_q[152:1]};
      if (sel_idcode) begin
        dr_q[31] <= jtag_tdi;
      end
    end
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      bypass_q <= 1'b0;
    end else if (state_q == CAPTURE_DR) begin
      bypass_q <= 1'b0;
    end else if (state_q == SHIFT_DR) begin
      bypass_q <= jtag_tdi;
    end
  end

  assign dr_out = (sel_status || sel_idcode) ? dr_q[0] : bypass_q;

  // tdo and its enable change on the falling edge
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      jtag_tdo <= 1'b0;
      jtag_tdo_en <= 1'b0;
    end else begin
      jtag_tdo <= (state_q == SHIFT_IR) ? ir_shift_q[0] : dr_out;
      jtag_tdo_en <= (state_q == SHIFT_IR) || (state_q == SHIFT_DR);
    end
  end

  // bist start request, four-phase towards the sample domain. An update
  // while the previous handshake is still open is ignored.
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      mbist_req <= 1'b0;
    end else if (state_q == UPDATE_IR && ir_q == IR_MBIST_START && !mbist_req && !mbist_ack_sync) begin
      mbist_req <= 1'b1;
    end else if (mbist_req && mbist_ack_sync) begin
      mbist_req <= 1'b0;
    end
  end

  // bist status crossing: flags through synchronizers, the fail fields
  // copied only while the synchronized valid is high
  sync_2ff u_sync_valid (
    .clk   (jtag_tck),
    .rst_n (jtag_trst_n),
    .d     (status_valid_s),
    .q     (status_valid)
  );

  sync_2ff u_sync_busy (
    .clk   (jtag_tck),
    .rst_n (jtag_trst_n),
    .d     (status_s[0]),
    .q     (status_busy)
  );

  sync_2ff u_sync_done (
    .clk   (jtag_tck),
    .rst_n (jtag_trst_n),
    .d     (status_s[1]),
    .q     (status_done)
  );

  sync_2ff u_sync_refused (
    .clk   (jtag_tck),
    .rst_n (jtag_trst_n),
    .d     (status_s[2]),
    .q     (status_refused)
  );

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      status_copy_q <= '0;
    end else if (status_valid) begin
      status_copy_q <= status_s[152:3];
    end
  end

endmodule
