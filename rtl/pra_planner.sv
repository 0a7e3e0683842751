// Slice planner

module pra_planner (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [23:0] remaining,
  input  logic [23:0] total,
  input  logic [23:0] lmm_total,
  input  logic        top_enable,
  input  logic [15:0] top_cap,
  input  logic [6:0]  lmm_pct,
  input  logic [6:0]  fifo_pct,
  input  logic [15:0] oldest_qty,
  input  logic        oldest_lmm,
  output logic [23:0] pass_qty,
  output logic        full,
  output logic [23:0] total_left,
  output logic [15:0] top,
  output logic [23:0] fifo,
  output logic [23:0] budget_all,
  output logic [23:0] budget_ord,
  output logic        div_start,
  output logic [23:0] lmm_num,
  output logic [23:0] lmm_den,
  output logic [23:0] pr_num,
  output logic [23:0] pr_den
);

  // Divide by 100 exactly as floor(floor(x / 4) * M / 2^30), with
  // M = (2^30 + 1) / 25. For a quarter below 2^29 the product overshoots by
  // less than 1/50, which cannot carry a remainder of at most 24/25 past the
  // next integer.
  localparam logic [25:0] RECIPROCAL_25 = 26'd42949673;

  function automatic logic [23:0] div100(input logic [28:0] quarter);
    logic [54:0] scaled;
    scaled = 55'(quarter) * 55'(RECIPROCAL_25);
    return scaled[53:30];
  endfunction

  // Track the stages
  logic [4:1] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:1], start};
    end
  end

  // Take the pass quantity and bound the top slice
  logic [15:0] capped;
  logic [15:0] top_bound;
  logic [23:0] level_total;
  logic [23:0] level_lmm;

  assign capped = (remaining < 24'(top_cap)) ? remaining[15:0] : top_cap;

  always_ff @(posedge clk) begin
    if (start) begin
      full <= remaining >= total;
      pass_qty <= (remaining >= total) ? total : remaining;
      level_total <= total;
      level_lmm <= lmm_total;
      if (!top_enable) begin
        top_bound <= '0;
      end else if (24'(capped) <= total) begin
        top_bound <= capped;
      end else begin
        top_bound <= total[15:0];
      end
    end
  end

  // Pick the top slice. Only a compare and a select follow the bank 0 read,
  // so the subtractions wait for the next stage.
  logic oldest_is_lmm;

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      top <= (top_bound <= oldest_qty) ? top_bound : oldest_qty;
      oldest_is_lmm <= oldest_lmm;
      total_left <= level_total - pass_qty;
    end
  end

  // Subtract the top slice and apply the percents
  logic [23:0] rest;
  logic [23:0] rest_now;
  logic [30:0] lmm_product;
  logic [30:0] fifo_product;
  logic [28:0] lmm_quarter;
  logic [28:0] fifo_quarter;

  assign rest_now = pass_qty - 24'(top);
  assign lmm_product = 31'(rest_now) * 31'(lmm_pct);
  assign fifo_product = 31'(rest_now) * 31'(fifo_pct);

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      rest <= rest_now;
      lmm_quarter <= lmm_product[30:2];
      fifo_quarter <= fifo_product[30:2];
      pr_den <= level_total - 24'(top);
      lmm_den <= oldest_is_lmm ? level_lmm - 24'(top) : level_lmm;
    end
  end

  // Divide by 100
  always_ff @(posedge clk) begin
    if (valid[3]) begin
      lmm_num <= div100(lmm_quarter);
      fifo <= div100(fifo_quarter);
    end
  end

  // Fold the LMM excess into the pro-rata slice. The LMM slice is
  // min(S_lmm, T'_lmm), which is also right for a level without LMM orders.
  always_ff @(posedge clk) begin
    if (valid[4]) begin
      budget_all <= rest - fifo;
      if (lmm_num >= lmm_den) begin
        pr_num <= rest - fifo - lmm_den;
      end else begin
        pr_num <= rest - fifo - lmm_num;
      end
    end
  end

  assign budget_ord = pr_num;
  assign div_start = valid[4];

endmodule
