// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Scan needs the reset under pin control, so test_mode bypasses the flops. A mux,
  // and not an AND with the pin, keeps the raw reset off every other flop once
  // test_mode is held low; test_mode is static, so the mux cannot glitch.
  assign rst_out_n = test_mode ? rst_in_n : stage2_q;

endmodule
