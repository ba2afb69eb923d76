// Reset synchronizer

module ulc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_stage1;
  logic sync_stage2;

  // Synchronize assertion and release alike, so that every register of the domain sees the reset on a clock edge
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_in;
    sync_stage2 <= sync_stage1;
  end

  // Bypass in test mode so that the tester drives the reset directly
  assign rst_n_out = test_mode ? rst_n_in : sync_stage2;

endmodule
