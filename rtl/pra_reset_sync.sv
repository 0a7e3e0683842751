// Reset synchronizer

module pra_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic rst_pin;
  logic rst_synced;
  logic test_mode_n;

  // Invert the pin
  INVx1_ASAP7_75t_R u_pin_inv (
    .A (rst_n_pin),
    .Y (rst_pin)
  );

  pra_sync u_sync (
    .clk (clk),
    .d   (rst_pin),
    .q   (rst_synced)
  );

  // The bypass is built from kit cells because synthesis otherwise folds it
  // into one gate that the pin reaches twice, and the pin then seems to feed
  // every register outside test mode.
  INVx1_ASAP7_75t_R u_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_pin),
    .B1 (test_mode_n),
    .B2 (rst_synced),
    .Y  (rst)
  );

endmodule
