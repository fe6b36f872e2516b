// Reset synchronizer with a test-mode bypass.
module ine_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  // Both edges pass through the two stages, so the domain enters and leaves
  // reset on its own clock edges.
  always_ff @(posedge clk) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
  end

  assign reset_out_n = test_mode ? reset_in_n : stage2;

endmodule
