// Allocation lane

module pra_lane
  import pra_pkg::*;
(
  input  logic        clk,

  // Bank word, valid in cycle I+1
  input  logic [63:0] bank_rdata,

  // Row flags, valid in cycle I+2
  input  logic        slot_valid,
  input  logic        slot_top,

  // Pass parameters
  input  logic        pass_sweep,
  input  logic [15:0] pass_top,
  input  logic [16:0] pass_r_ord,
  input  logic [16:0] pass_r_lmm,
  input  logic [15:0] pass_min,

  // Order, registered at the end of I+2
  output logic [15:0] order_handle,
  output logic        order_lmm,
  output logic [15:0] quantity_net,

  // Pro-rata share, registered at the end of I+3 apart for ordinary and
  // LMM orders
  output logic [15:0] share_ordinary,
  output logic [15:0] share_lmm
);

  logic [15:0] bank_handle;
  logic [15:0] bank_quantity;
  logic        bank_lmm;
  logic [15:0] quantity;
  logic [15:0] top;
  logic [15:0] net;
  logic [16:0] ratio;
  logic        ratio_whole;
  logic [23:0] product_low;
  logic [23:0] product_high;
  logic [15:0] share_raw;

  // Register the bank word. The LMM flag also picks the ratio here, one
  // multiplexer ahead of the register, so the multiplier starts from a
  // register in the next cycle.
  always_ff @(posedge clk) begin
    bank_handle <= bank_rdata[BANK_HANDLE_LSB +: 16];
    bank_quantity <= bank_rdata[BANK_QTY_LSB +: 16];
    bank_lmm <= bank_rdata[BANK_LMM_BIT];
    if (pass_sweep) begin
      ratio <= 17'd0;
    end else if (bank_rdata[BANK_LMM_BIT]) begin
      ratio <= pass_r_lmm;
    end else begin
      ratio <= pass_r_ord;
    end
  end

  // Take the top slice off the oldest order
  assign quantity = slot_valid ? bank_quantity : 16'd0;
  assign top = slot_top ? pass_top : 16'd0;
  assign net = quantity - top;

  // Multiply, first stage. A ratio of 2^16 has no other bit set and gives
  // the whole net quantity, so only its low 16 bits are multiplied.
  always_ff @(posedge clk) begin
    order_handle <= bank_handle;
    order_lmm <= bank_lmm;
    quantity_net <= net;
    ratio_whole <= ratio[16];
    product_low <= net * ratio[7:0];
    product_high <= net * ratio[15:8];
  end

  // Multiply, second stage
  always_comb begin
    if (ratio_whole) begin
      share_raw = quantity_net;
    end else begin
      share_raw = 16'(({8'd0, product_low} + {product_high, 8'd0}) >> 16);
    end
  end

  // Drop a share under the minimum
  always_ff @(posedge clk) begin
    if (share_raw < pass_min || order_lmm) begin
      share_ordinary <= 16'd0;
    end else begin
      share_ordinary <= share_raw;
    end
    if (share_raw < pass_min || !order_lmm) begin
      share_lmm <= 16'd0;
    end else begin
      share_lmm <= share_raw;
    end
  end

endmodule
