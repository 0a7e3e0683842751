// Reset synchronizer

module pra_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic rst_synced;

  pra_sync u_sync (
    .clk (clk),
    .d   (!rst_n_pin),
    .q   (rst_synced)
  );

  // Bypass the synchronizer in test mode so that scan controls the reset
  assign rst = test_mode ? !rst_n_pin : rst_synced;

endmodule
