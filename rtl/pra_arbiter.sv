// Operation arbiter

module pra_arbiter (
  input  logic clk,
  input  logic rst,
  input  logic agg_valid,
  input  logic upd_valid,
  input  logic agg_busy,
  input  logic upd_busy,
  output logic agg_ready,
  output logic upd_ready,
  output logic agg_take,
  output logic upd_take
);

  logic agg_valid_q;
  logic upd_valid_q;
  logic idle;

  // Register the port valids
  always_ff @(posedge clk) begin
    if (rst) begin
      agg_valid_q <= 1'b0;
      upd_valid_q <= 1'b0;
    end else begin
      agg_valid_q <= agg_valid;
      upd_valid_q <= upd_valid;
    end
  end

  // Count a grant as busy until the unit's busy rises
  assign idle = !agg_busy && !upd_busy && !agg_ready && !upd_ready;

  // Grant one cycle, update first
  always_ff @(posedge clk) begin
    if (rst) begin
      agg_ready <= 1'b0;
      upd_ready <= 1'b0;
    end else begin
      upd_ready <= idle && upd_valid_q;
      agg_ready <= idle && agg_valid_q && !upd_valid_q;
    end
  end

  // Ready only follows a registered valid, and the sender holds valid until
  // the transfer, so ready alone marks the take. This keeps the valid pins
  // out of the wide port-register enables.
  assign agg_take = agg_ready;
  assign upd_take = upd_ready;

endmodule
