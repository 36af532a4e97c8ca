module gnss_rre_corner_tb;

  localparam logic [31:0] IDCODE = 32'h10E5A0C3;
  localparam real APB_PERIOD = 20.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam int BLOCK_SAMPLES = 20;

  // register map
  localparam logic [11:0] REC_CTRL = 12'h004;
  localparam logic [11:0] REC_STATUS = 12'h008;
  localparam logic [11:0] REC_LAST_COUNT = 12'h010;
  localparam logic [11:0] BIST_CTRL = 12'h200;
  localparam logic [11:0] BIST_STATUS = 12'h204;
  localparam logic [11:0] BIST_FAIL = 12'h208;
  localparam logic [11:0] BIST_ADDR = 12'h240;

  localparam logic [31:0] REC_STATUS_EMPTY = 32'h8;
  localparam logic [31:0] REC_STATUS_ORDER = 32'h4;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  // clocks, jtag_tck only moves inside a TAP step so that it can be held at 0
  real sample_period = 8.4268;
  logic clk_sample = 1'b0;
  logic apb_pclk = 1'b0;
  logic jtag_tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", sample_period));
    forever #(sample_period / 2.0) clk_sample = ~clk_sample;
  end

  initial forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;

  // design
  logic rst_sample_n = 1'b1;
  logic apb_presetn = 1'b1;
  logic jtag_trst_n = 1'b1;
  logic cap_valid = 1'b0;
  logic [1:0] cap_band = 2'd0;
  logic [11:0] cap_i = 12'd0;
  logic [11:0] cap_q = 12'd0;
  logic replay_start = 1'b0;
  logic dac_valid;
  logic [1:0] dac_band;
  logic [13:0] dac_i;
  logic [13:0] dac_q;
  logic [63:0] rec_axis_tdata;
  logic rec_axis_tvalid;
  logic rec_axis_tlast;
  logic rec_axis_tready = 1'b0;
  logic [63:0] rpl_axis_tdata = 64'd0;
  logic rpl_axis_tvalid = 1'b0;
  logic rpl_axis_tlast = 1'b0;
  logic [1:0] rpl_axis_tdest = 2'd0;
  logic rpl_axis_tready;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;
  logic jtag_tdo_en;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = 12'd0;
  logic [11:0] scan_out;

  gnss_rre dut (
    .clk_sample(clk_sample),
    .rst_sample_n(rst_sample_n),
    .cap_valid(cap_valid),
    .cap_band(cap_band),
    .cap_i(cap_i),
    .cap_q(cap_q),
    .replay_start(replay_start),
    .dac_valid(dac_valid),
    .dac_band(dac_band),
    .dac_i(dac_i),
    .dac_q(dac_q),
    .rec_axis_tdata(rec_axis_tdata),
    .rec_axis_tvalid(rec_axis_tvalid),
    .rec_axis_tlast(rec_axis_tlast),
    .rec_axis_tready(rec_axis_tready),
    .rpl_axis_tdata(rpl_axis_tdata),
    .rpl_axis_tvalid(rpl_axis_tvalid),
    .rpl_axis_tlast(rpl_axis_tlast),
    .rpl_axis_tdest(rpl_axis_tdest),
    .rpl_axis_tready(rpl_axis_tready),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .jtag_tdo_en(jtag_tdo_en),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "band_order";
  int unsigned seed = 1;
  int errors = 0;
  longint cycle = 0;
  bit monitors_on = 1'b0;

  always @(posedge clk_sample)
    cycle <= cycle + 1;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %s cycle %0d (%0.1f ns): %s", test_name, cycle, $realtime, text);
    if (errors >= 40) begin
      $display("BENCH FAIL %s: stopped at %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(input string text);
    $display("NOTE %s cycle %0d: %s", test_name, cycle, text);
  endfunction

  task automatic sample_cycles(input int count);
    repeat (count) @(posedge clk_sample);
  endtask

  task automatic drive_point();
    @(posedge clk_sample);
    #(DRIVE_DELAY);
  endtask

  // apb master
  longint apb_done_cycle = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waited = 0;
    bit ready;
    @(posedge apb_pclk);
    #(DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge apb_pclk);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    forever begin
      @(negedge apb_pclk);
      #(APB_PERIOD / 2.0 - 0.1);
      ready = apb_pready;
      rdata = apb_prdata;
      error = apb_pslverr;
      @(posedge apb_pclk);
      #(DRIVE_DELAY);
      if (ready)
        break;
      if (++waited > 400) begin
        fail($sformatf("apb %s of %03h: no pready after 400 cycles", write ? "write" : "read", address));
        break;
      end
    end
    apb_done_cycle = cycle;
    if (waited < 1 || waited > 8)
      fail($sformatf("apb %s of %03h completed after %0d wait states, expected 1 to 8", write ? "write" : "read", address, waited));
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, address, data, rdata, error);
    if (error)
      fail($sformatf("write %03h = %08h: pslverr 1, expected 0", address, data));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error)
      fail($sformatf("read %03h: pslverr 1, expected 0", address));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: %03h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  // jtag driver
  typedef enum logic [3:0] {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TLR;

  function automatic tap_state_t tap_next(input tap_state_t state, input bit tms);
    case (state)
      TLR: return tms ? TLR : RTI;
      RTI: return tms ? SELECT_DR : RTI;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RTI;
      SELECT_IR: return tms ? TLR : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      default: return tms ? SELECT_DR : RTI;
    endcase
  endfunction

  // one TCK period from low to low: tms and tdi set after the falling edge, tdo taken before the rise
  task automatic tck_step(input bit tms, input bit tdi, output bit tdo);
    #(DRIVE_DELAY);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_PERIOD / 2.0 - DRIVE_DELAY);
    tdo = jtag_tdo;
    if (jtag_tdo_en !== (tap_state == SHIFT_DR || tap_state == SHIFT_IR))
      fail($sformatf("jtag_tdo_en is %b in TAP state %s", jtag_tdo_en, tap_state.name()));
    jtag_tck = 1'b1;
    tap_state = tap_next(tap_state, tms);
    #(TCK_PERIOD / 2.0);
    jtag_tck = 1'b0;
  endtask

  task automatic tap_expect_state(input tap_state_t state, input string what);
    if (tap_state != state)
      fail($sformatf("bench TAP model in %s %s, expected %s", tap_state.name(), what, state.name()));
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    bit tdo;
    tap_expect_state(RTI, "before an IR scan");
    tck_step(1'b1, 1'b0, tdo);
    tck_step(1'b1, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tck_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tck_step(1'b1, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
    if (captured !== 4'b0101)
      fail($sformatf("Capture-IR shifted out %b, expected 0101", captured));
  endtask

  // Run-Test/Idle to Shift-DR: the capture is taken at the third rising edge
  task automatic tap_capture();
    bit tdo;
    tap_expect_state(RTI, "before a DR scan");
    tck_step(1'b1, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_shift(input int length, input logic [255:0] tdi_bits, output logic [255:0] tdo_bits);
    bit tdo;
    tap_expect_state(SHIFT_DR, "before a shift");
    tdo_bits = '0;
    for (int i = 0; i < length; i++) begin
      tck_step(i == length - 1, tdi_bits[i], tdo);
      tdo_bits[i] = tdo;
    end
    tck_step(1'b1, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_check_idcode(input string when);
    logic [255:0] tdo_bits;
    logic [255:0] pattern = {8{32'h5C3A_9E17}};
    tap_capture();
    tap_shift(40, pattern, tdo_bits);
    if (tdo_bits[31:0] !== IDCODE)
      fail($sformatf("IDCODE %s: read %08h, expected %08h", when, tdo_bits[31:0], IDCODE));
    if (tdo_bits[39:32] !== pattern[7:0])
      fail($sformatf("IDCODE %s: bits 32 to 39 are %02h, expected the TDI bits %02h", when, tdo_bits[39:32], pattern[7:0]));
  endtask

  typedef struct {
    logic busy;
    logic done;
    logic refused;
    logic [14:0] fail;
    logic [134:0] addresses;
  } tap_status_t;

  task automatic tap_shift_status(output tap_status_t status);
    logic [255:0] tdo_bits;
    logic [255:0] pattern = {8{32'hA7E1_3B6D}};
    tap_shift(160, pattern, tdo_bits);
    status.busy = tdo_bits[0];
    status.done = tdo_bits[1];
    status.refused = tdo_bits[2];
    status.fail = tdo_bits[17:3];
    status.addresses = tdo_bits[152:18];
    if (tdo_bits[159:153] !== pattern[6:0])
      fail($sformatf("MBIST_STATUS: bits 153 to 159 are %02h, expected the TDI bits %02h (register not 153 bits long)", tdo_bits[159:153], pattern[6:0]));
  endtask

  task automatic tap_scan_status(output tap_status_t status);
    tap_capture();
    tap_shift_status(status);
  endtask

  task automatic check_flags(input tap_status_t status, input logic [2:0] expected, input string what);
    if ({status.refused, status.done, status.busy} !== expected)
      fail($sformatf("%s: MBIST_STATUS busy %b done %b refused %b, expected %b %b %b", what,
                     status.busy, status.done, status.refused, expected[0], expected[1], expected[2]));
  endtask

  task automatic bist_wait(input logic [31:0] mask, input logic [31:0] expected, input int limit_ns, input int poll_ns, input string what);
    logic [31:0] status;
    realtime start = $realtime;
    forever begin
      reg_read(BIST_STATUS, status);
      if ((status & mask) == expected)
        break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: BIST_STATUS %08h after %0d ns", what, status, limit_ns));
        break;
      end
      #(poll_ns);
    end
  endtask

  // resets, the TAP reset released with TCK stopped
  task automatic begin_test();
    #(2.0);
    rst_sample_n = 1'b0;
    apb_presetn = 1'b0;
    jtag_trst_n = 1'b0;
    #(200.0);
    jtag_trst_n = 1'b1;
    apb_presetn = 1'b1;
    rst_sample_n = 1'b1;
    tap_state = TLR;
    #(300.0);
    monitors_on = 1'b1;
  endtask

  // capture driver, one entry {cap_valid, cap_band, cap_i, cap_q} per cycle
  logic [26:0] capture_entries [0:4095];
  int capture_count = 0;
  int capture_index = 0;
  bit capture_on = 1'b0;
  int block_scale [4];
  int band_samples [4];

  initial forever begin
    drive_point();
    if (capture_on) begin
      if (capture_index < capture_count) begin
        {cap_valid, cap_band, cap_i, cap_q} = capture_entries[capture_index];
        capture_index++;
      end else begin
        cap_valid = 1'b0;
        capture_on = 1'b0;
      end
    end
  end

  // each block draws a range, so that the exponents cover 0 to 6
  function automatic void add_sample(input int band);
    int limit;
    int value_i;
    int value_q;
    if (band_samples[band] % BLOCK_SAMPLES == 0)
      block_scale[band] = $urandom_range(0, 6);
    band_samples[band]++;
    limit = 32 << block_scale[band];
    value_i = int'($urandom_range(0, 2 * limit - 1)) - limit;
    value_q = int'($urandom_range(0, 2 * limit - 1)) - limit;
    capture_entries[capture_count] = {1'b1, 2'(band), 12'(value_i), 12'(value_q)};
    capture_count++;
    if ($urandom_range(0, 15) == 0) begin
      capture_entries[capture_count] = {1'b0, 2'(band), 24'd0};
      capture_count++;
    end
  endfunction

  function automatic void clear_capture();
    capture_count = 0;
    capture_index = 0;
    for (int b = 0; b < 4; b++)
      band_samples[b] = 0;
  endfunction

  task automatic start_capture();
    drive_point();
    capture_index = 0;
    capture_on = 1'b1;
  endtask

  task automatic wait_capture_done();
    int waited = 0;
    while (capture_on) begin
      @(posedge clk_sample);
      if (++waited > 20000) begin
        fail("capture did not finish");
        capture_on = 1'b0;
      end
    end
  endtask

  // expected record stream, from the block floating point rules and the block format
  logic [63:0] model_words [0:1023];
  bit model_clean [0:63];
  int model_end [0:63];
  int model_rounds = 0;

  function automatic logic [255:0] encode_block(input int band, input int number,
                                                input logic [19:0][11:0] values_i, input logic [19:0][11:0] values_q);
    logic [255:0] block = '0;
    int exponent = 6;
    int value_i;
    int value_q;
    bit fits;
    for (int shift = 6; shift >= 0; shift--) begin
      fits = 1'b1;
      for (int j = 0; j < BLOCK_SAMPLES; j++) begin
        value_i = $signed(values_i[j]);
        value_q = $signed(values_q[j]);
        if ((value_i >>> shift) < -32 || (value_i >>> shift) > 31 || (value_q >>> shift) < -32 || (value_q >>> shift) > 31)
          fits = 1'b0;
      end
      if (fits)
        exponent = shift;
    end
    block[15:0] = {10'(number), 2'(band), 4'(exponent)};
    for (int j = 0; j < BLOCK_SAMPLES; j++) begin
      value_i = $signed(values_i[j]);
      value_q = $signed(values_q[j]);
      block[16 + 12 * j +: 6] = 6'(value_i >>> exponent);
      block[22 + 12 * j +: 6] = 6'(value_q >>> exponent);
    end
    return block;
  endfunction

  // rounds from the first band-order error on are marked unclean, their contents are not specified
  function automatic void model_recording();
    logic [3:0][19:0][11:0] values_i;
    logic [3:0][19:0][11:0] values_q;
    logic [255:0] block;
    int count [4] = '{0, 0, 0, 0};
    int previous = -1;
    int band;
    bit broken = 1'b0;
    bit started = 1'b0;
    model_rounds = 0;
    for (int e = 0; e < capture_count && model_rounds < 64; e++) begin
      if (!capture_entries[e][26])
        continue;
      band = int'(capture_entries[e][25:24]);
      if (previous >= 0 && band != (previous + 1) % 4)
        broken = 1'b1;
      previous = band;
      if (!started && band != 0)
        continue;
      started = 1'b1;
      if (count[band] == BLOCK_SAMPLES) begin
        fail($sformatf("bench case: capture entry %0d finds the band %0d block of round %0d full", e, band, model_rounds));
        continue;
      end
      values_i[band][count[band]] = capture_entries[e][23:12];
      values_q[band][count[band]] = capture_entries[e][11:0];
      count[band]++;
      if (count[0] == BLOCK_SAMPLES && count[1] == BLOCK_SAMPLES && count[2] == BLOCK_SAMPLES && count[3] == BLOCK_SAMPLES) begin
        model_end[model_rounds] = e;
        model_clean[model_rounds] = !broken;
        for (int b = 0; b < 4; b++) begin
          block = encode_block(b, model_rounds, values_i[b], values_q[b]);
          for (int w = 0; w < 4; w++)
            model_words[16 * model_rounds + 4 * b + w] = block[64 * w +: 64];
          count[b] = 0;
        end
        model_rounds++;
      end
    end
  endfunction

  // record monitor, the host taking words with random back-pressure
  logic [64:0] record_words [0:2047];
  int record_count = 0;
  bit record_hold = 1'b0;
  logic [64:0] record_held;

  always @(negedge clk_sample) begin
    if (monitors_on) begin
      if (record_hold && (!rec_axis_tvalid || {rec_axis_tlast, rec_axis_tdata} !== record_held))
        fail("rec_axis_tvalid, tdata or tlast changed before the word was taken");
      record_hold = rec_axis_tvalid && !rec_axis_tready;
      record_held = {rec_axis_tlast, rec_axis_tdata};
      if (rec_axis_tvalid && rec_axis_tready) begin
        if (record_count < 2048)
          record_words[record_count] = {rec_axis_tlast, rec_axis_tdata};
        record_count++;
      end
    end
  end

  initial forever begin
    drive_point();
    if (monitors_on)
      rec_axis_tready = $urandom_range(0, 3) != 0;
  end

  // the enable is cleared 20 entries into round final_round, which is then the last one recorded
  task automatic record_and_stop(input int final_round, input string what);
    int issued;
    int first_word = record_count;
    int words = 16 * (final_round + 1);
    int waited = 0;
    int compared = 0;
    logic [63:0] data;
    bit last;
    if (model_rounds < final_round + 1)
      fail($sformatf("bench case: %s holds %0d rounds, %0d are needed", what, model_rounds, final_round + 1));
    reg_write(REC_CTRL, 32'd1);
    reg_check(REC_STATUS, 32'h1, 32'h1, {what, ": REC_STATUS.active with the enable set"});
    start_capture();
    wait (capture_index > model_end[final_round - 1] + 20);
    issued = capture_index;
    reg_write(REC_CTRL, 32'd0);
    if (capture_index > model_end[final_round] - 10)
      fail($sformatf("bench timing: %s cleared the enable from entry %0d to %0d, round %0d ends at %0d",
                     what, issued, capture_index, final_round, model_end[final_round]));
    wait_capture_done();
    while (record_count < first_word + words && waited < 4000) begin
      @(posedge clk_sample);
      waited++;
    end
    sample_cycles(400);
    if (record_count != first_word + words)
      fail($sformatf("%s: %0d words reached the host, expected %0d rounds of 16", what, record_count - first_word, final_round + 1));

    // framing, band and sequence of every round, and the whole word where the contents are specified
    for (int k = 0; k < words && first_word + k < record_count; k++) begin
      {last, data} = record_words[first_word + k];
      if (last !== (k == words - 1))
        fail($sformatf("%s: rec_axis_tlast %b on word %0d of %0d", what, last, k, words));
      if (k % 4 == 0 && (data[5:4] !== 2'((k / 4) % 4) || data[15:6] !== 10'(k / 16)))
        fail($sformatf("%s: round %0d block %0d has header %04h, band %0d and sequence %0d, expected band %0d and sequence %0d",
                       what, k / 16, (k / 4) % 4, data[15:0], data[5:4], data[15:6], (k / 4) % 4, k / 16));
      if (model_clean[k / 16] && data !== model_words[k])
        fail($sformatf("%s: round %0d word %0d is %016h, expected %016h", what, k / 16, k % 16, data, model_words[k]));
    end
    for (int r = 0; r <= final_round; r++)
      compared += model_clean[r];
    note($sformatf("%s: %0d words, %0d of %0d rounds compared whole", what, record_count - first_word, compared, final_round + 1));
    reg_check(REC_LAST_COUNT, 32'h7FF, words, {what, ": REC_LAST_COUNT"});
  endtask

  // band 0 left out once, so every later round completes on its band 0 block
  task automatic test_band_order();
    begin_test();
    void'($urandom(seed ^ 32'h0B5E));

    clear_capture();
    for (int n = 0; n < 3 * 80 + 40; n++)
      add_sample(n % 4);
    for (int n = 0; n < 5 * 80 + 63; n++)
      add_sample((n + 1) % 4);
    model_recording();
    if (!model_clean[2] || model_clean[3])
      fail("bench case: the band order error is not in round 3");
    record_and_stop(7, "recording with a band 0 sample left out");
    reg_check(REC_STATUS, 32'hF, REC_STATUS_EMPTY | REC_STATUS_ORDER, "REC_STATUS after the band order error");
    reg_write(REC_STATUS, REC_STATUS_ORDER);
    reg_check(REC_STATUS, 32'hF, REC_STATUS_EMPTY, "REC_STATUS after clearing band_order_error");

    // the next recording starts on band 0 after band 3, so its contents are specified again
    clear_capture();
    for (int n = 0; n < 5 * 80 + 32; n++)
      add_sample(n % 4);
    model_recording();
    record_and_stop(4, "recording after the band order error");
    reg_check(REC_STATUS, 32'hF, REC_STATUS_EMPTY, "REC_STATUS after the second recording");
  endtask

  // The flags reach the TAP through synchronizers that only move on TCK edges, so each change is made
  // with TCK held at 0 and the capture that follows comes at the third rising edge after it.
  task automatic test_tap_status();
    tap_status_t status;
    bit tdo;
    begin_test();
    tck_step(1'b0, 1'b0, tdo);
    tap_check_idcode("after jtag_trst_n");
    tap_instruction(IR_MBIST_STATUS);
    tap_scan_status(status);
    check_flags(status, 3'b000, "after reset");
    if (status.fail !== 15'd0 || status.addresses !== '0)
      fail("MBIST_STATUS fail fields not clear after reset");

    // start with TCK stopped in Shift-DR, after the capture
    tap_capture();
    reg_write(BIST_CTRL, 32'd1);
    bist_wait(32'h1, 32'h1, 2000, 50, "accepted start");
    sample_cycles(20);
    tap_shift_status(status);
    check_flags(status, 3'b000, "captured before the start, shifted after it");

    // refused start with TCK stopped in Run-Test/Idle
    reg_write(BIST_CTRL, 32'd1);
    bist_wait(32'h7, 32'h5, 2000, 50, "start during the run");
    sample_cycles(20);
    tap_scan_status(status);
    check_flags(status, 3'b101, "refused start made with TCK stopped in Run-Test/Idle");

    // end of the run with TCK stopped in Run-Test/Idle
    bist_wait(32'h3, 32'h2, 400000, 2000, "end of the run");
    sample_cycles(20);
    tap_scan_status(status);
    check_flags(status, 3'b110, "run ended with TCK stopped in Run-Test/Idle");

    // fail fields from a later capture
    tap_scan_status(status);
    check_flags(status, 3'b110, "second capture after the run");
    if (status.fail !== 15'd0 || status.addresses !== '0)
      fail($sformatf("MBIST_STATUS after the run: fail flags %04h, addresses %035h, expected 0", status.fail, status.addresses));
    reg_check(BIST_STATUS, 32'hF, 32'hE, "BIST_STATUS after the run");
    reg_check(BIST_FAIL, 32'h7FFF, 32'd0, "BIST_FAIL after the run");
    for (int m = 0; m < 15; m++)
      reg_check(BIST_ADDR + 12'(4 * m), 32'h1FF, 32'd0, $sformatf("BIST_ADDR_%0d after the run", m));
    tap_instruction(IR_IDCODE);
    tap_check_idcode("after the run");
  endtask

  // run
  initial begin
    real limit_ns = 1.0e6;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    fork
      begin
        #(limit_ns);
        $display("ERROR %s: watchdog at %0.0f ns", test_name, limit_ns);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none
    case (test_name)
      "band_order": test_band_order();
      "tap_status": test_tap_status();
      default: fail({"unknown test ", test_name});
    endcase
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
