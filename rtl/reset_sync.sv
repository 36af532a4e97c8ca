module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      // the raw reset, high here, stands in for a constant so that the first stage has a timed data path
      stage1_q <= rst_n;
      stage2_q <= stage1_q;
    end
  end

  // the tester drives the reset directly in scan modes
  assign rst_sync_n = test_mode ? rst_n : stage2_q;

endmodule
