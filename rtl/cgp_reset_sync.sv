module cgp_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // assertion is synchronized too, so no register or macro enable ever changes inside a
  // setup or hold window when the reset pin falls; the clock must run during reset
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  // scan shift holds the resets inactive, so the synchronizer is bypassed in test mode
  assign sync_rst_n = test_mode ? async_rst_n : stage2;

endmodule
