// ----------------------------------------------------------------------
// dscd_reset_sync.sv
// Reset synchronizer, synchronous assertion and release
// ----------------------------------------------------------------------
module dscd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // The input drives the reset directly in test mode, so that scan controls it
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
