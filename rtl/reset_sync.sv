// Reset synchroniser that asserts and releases on the clock.
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  // The pin is sampled as data, so internal registers clear just after an
  // edge and never see a reset that lands in the middle of a transfer.
  always_ff @(posedge clk) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
  end

  // Scan bypass
  assign reset_out_n = test_mode ? reset_in_n : stage2;

endmodule
