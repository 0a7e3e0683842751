// Two-flop synchronizer

module pra_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The stages have no reset, so that right after a reset they already show
  // the live level of the other domain and a stale request is never missed.
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= d;
    sync_stage2 <= sync_stage1;
  end

  assign q = sync_stage2;

endmodule
