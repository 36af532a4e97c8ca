module mbist_collar #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 64,
  parameter int TWO_PORT  = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 f_men,
  input  logic                 f_wen,
  input  logic                 f_ren,
  input  logic [ADDR_BITS-1:0] f_addr,
  input  logic [DATA_BITS-1:0] f_din,
  input  logic [DATA_BITS-1:0] f_bm,
  output logic [DATA_BITS-1:0] f_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 f_b_men,
  input  logic                 f_b_ren,
  input  logic [ADDR_BITS-1:0] f_b_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [DATA_BITS-1:0] f_b_rdata,
  input  logic                 bist_select,
  input  logic                 bist_active,
  input  logic                 bist_valid,
  input  logic                 bist_write,
  input  logic [8:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_compare,
  input  logic                 bist_expect,
  input  logic                 bist_clear,
  output logic                 fail,
  output logic [8:0]           fail_addr
);

  logic                 block;
  logic                 in_range;
  logic                 bist_op;
  logic [DATA_BITS-1:0] bist_din;
  logic [DATA_BITS-1:0] dout;
  logic [DATA_BITS-1:0] rdata_q;
  logic                 read;
  logic                 read_q;
  logic                 read_clk;
  logic                 fail_enable;
  logic                 fail_clk;
  logic                 check1_q;
  logic                 expect1_q;
  logic [8:0]           addr1_q;
  logic                 check2_q;
  logic                 expect2_q;
  logic [8:0]           addr2_q;
  logic                 mismatch;

  // functional accesses stay off while the select is high and in the
  // cycles around its edges (the controller raises bist_active there)
  assign block = bist_select || bist_active;

  // the 256-word macros skip the upper half of the bist address range
  assign in_range = (ADDR_BITS == 9) || !bist_addr[8];
  assign bist_op = bist_valid && bist_active && in_range;
  assign bist_din = {DATA_BITS{bist_data}};

  // read register, fed straight from the macro output in the cycle after a read
  // The macro output changes only at an edge with the macro and read enables high (a read or a
  // write-through), so the register still equals the output of the cycle before in every cycle.
  assign read = (f_men && f_ren && !block) || (bist_op && !bist_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read;
    end
  end

  clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_q),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata_q <= dout;
  end

  assign f_rdata = rdata_q;

  // compare pipeline: operation at the macro, read register, compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check1_q <= 1'b0;
      expect1_q <= 1'b0;
      addr1_q <= 9'd0;
      addr2_q <= 9'd0;
    end else begin
      check1_q <= bist_op && bist_compare && !bist_write;
      expect1_q <= bist_expect;
      addr1_q <= bist_addr;
      addr2_q <= addr1_q;
    end
  end

  // every collar has an equal compare stage, which synthesis would merge into
  // one register that reaches all 15 macros. Keep holds one copy per collar
  // beside its read register.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check2_q <= 1'b0;
      expect2_q <= 1'b0;
    end else begin
      check2_q <= check1_q;
      expect2_q <= expect1_q;
    end
  end

  // fail state
  assign fail_enable = bist_clear || check2_q;

  clock_gate u_fail_gate (
    .clk     (clk),
    .en      (fail_enable),
    .test_en (scan_en),
    .gclk    (fail_clk)
  );

  always_ff @(posedge fail_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      fail_addr <= 9'd0;
    end else if (bist_clear) begin
      fail <= 1'b0;
      fail_addr <= 9'd0;
    end else if (check2_q && mismatch && !fail) begin
      fail <= 1'b1;
      fail_addr <= addr2_q;
    end
  end

  if (ADDR_BITS == 9) begin : g_sp512

    sram_sp_512x64 u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .men       (f_men && !block),
      .wen       (f_wen),
      .ren       (f_ren),
      .addr      (f_addr),
      .din       (f_din),
      .bm        (f_bm),
      .dout      (dout),
      .bist_en   (bist_select),
      .bist_men  (bist_op),
      .bist_wen  (bist_write),
      .bist_ren  (!bist_write),
      .bist_addr (bist_addr[ADDR_BITS-1:0]),
      .bist_din  (bist_din),
      .bist_bm   ({DATA_BITS{1'b1}})
    );

  end else if (TWO_PORT == 0) begin : g_sp256

    sram_sp_256x64 u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .men       (f_men && !block),
      .wen       (f_wen),
      .ren       (f_ren),
      .addr      (f_addr),
      .din       (f_din),
      .bm        (f_bm),
      .dout      (dout),
      .bist_en   (bist_select),
      .bist_men  (bist_op),
      .bist_wen  (bist_write),
      .bist_ren  (!bist_write),
      .bist_addr (bist_addr[ADDR_BITS-1:0]),
      .bist_din  (bist_din),
      .bist_bm   ({DATA_BITS{1'b1}})
    );

  end else begin : g_tp256

    logic [DATA_BITS-1:0] b_dout;
    logic [DATA_BITS-1:0] b_rdata_q;
    logic                 b_read;
    logic                 b_read_q;
    logic                 b_read_clk;

    // port b is read-only, in bist it reads alongside port a
    sram_tp_256x32 u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .a_men       (f_men && !block),
      .a_wen       (f_wen),
      .a_ren       (f_ren),
      .a_addr      (f_addr),
      .a_din       (f_din),
      .a_bm        (f_bm),
      .a_dout      (dout),
      .b_men       (f_b_men && !block),
      .b_wen       (1'b0),
      .b_ren       (f_b_ren),
      .b_addr      (f_b_addr),
      .b_din       ({DATA_BITS{1'b0}}),
      .b_bm        ({DATA_BITS{1'b0}}),
      .b_dout      (b_dout),
      .bist_en     (bist_select),
      .a_bist_men  (bist_op),
      .a_bist_wen  (bist_write),
      .a_bist_ren  (!bist_write),
      .a_bist_addr (bist_addr[ADDR_BITS-1:0]),
      .a_bist_din  (bist_din),
      .a_bist_bm   ({DATA_BITS{1'b1}}),
      .b_bist_men  (bist_op && !bist_write),
      .b_bist_wen  (1'b0),
      .b_bist_ren  (1'b1),
      .b_bist_addr (bist_addr[ADDR_BITS-1:0]),
      .b_bist_din  ({DATA_BITS{1'b0}}),
      .b_bist_bm   ({DATA_BITS{1'b0}})
    );

    // port b read register, loaded after a read like port a
    assign b_read = (f_b_men && f_b_ren && !block) || (bist_op && !bist_write);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        b_read_q <= 1'b0;
      end else begin
        b_read_q <= b_read;
      end
    end

    clock_gate u_b_read_gate (
      .clk     (clk),
      .en      (b_read_q),
      .test_en (scan_en),
      .gclk    (b_read_clk)
    );

    always_ff @(posedge b_read_clk) begin
      b_rdata_q <= b_dout;
    end

    assign f_b_rdata = b_rdata_q;
    assign mismatch = (rdata_q != {DATA_BITS{expect2_q}}) || (b_rdata_q != {DATA_BITS{expect2_q}});

  end

  if (TWO_PORT == 0) begin : g_no_port_b

    assign f_b_rdata = {DATA_BITS{1'b0}};
    assign mismatch = rdata_q != {DATA_BITS{expect2_q}};

  end

endmodule
