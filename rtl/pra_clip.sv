// FIFO and budget clip

module pra_clip #(
  parameter int LANES = 7
) (
  input  logic                    clk,

  // Pass parameters
  input  logic                    pass_start,
  input  logic [15:0]             pass_top,
  input  logic [15:0]             pass_min,
  input  logic [23:0]             pass_fifo,
  input  logic [23:0]             pass_budget_all,
  input  logic [23:0]             pass_budget_ord,

  // Row from the prefix stage, valid in cycle I+5
  input  logic                    row_valid,
  input  logic                    row_top,
  input  logic [LANES-1:0][15:0]  quantity_net,
  input  logic [LANES-1:0][15:0]  share,
  input  logic [LANES-1:0]        order_lmm,
  input  logic [LANES:0][18:0]    prefix_quantity,
  input  logic [LANES:0][18:0]    prefix_ordinary,
  input  logic [LANES:0][18:0]    prefix_lmm,

  // Row in the second stage, valid in cycle I+6
  input  logic                    row_valid_late,

  // Lane results, registered at the end of I+6
  output logic [LANES-1:0][15:0]  filled,
  output logic [LANES-1:0][15:0]  remainder,
  output logic [LANES-1:0][15:0]  prorata,
  output logic [LANES-1:0]        allocated
);

  // Running amounts
  logic [23:0] fifo_left;
  logic [23:0] ordinary_left;
  logic [23:0] common_left;
  logic [15:0] minimum;
  logic [15:0] minimum_cut;

  // First stage
  logic [LANES-1:0]       fifo_none;
  logic [LANES-1:0]       fifo_all;
  logic [LANES-1:0]       budget_none;
  logic [LANES-1:0]       budget_all;
  logic [LANES-1:0]       budget_keep;
  logic [LANES-1:0]       budget_zeroed;
  logic [LANES-1:0]       after_cut;
  logic [LANES-1:0]       capped_by_fifo;
  logic [LANES-1:0][15:0] fifo_share;
  logic [LANES-1:0][15:0] filled_next;
  logic [LANES-1:0][15:0] remainder_next;
  logic [LANES-1:0][15:0] ordinary_cut;
  logic [LANES-1:0][15:0] capped_next;
  logic [LANES-1:0][18:0] used_next;
  logic [18:0]            zeroed_prefix;
  logic [18:0]            ordinary_spent;
  logic [18:0]            row_used_next;

  // Between the stages
  logic [LANES-1:0][15:0] filled_held;
  logic [LANES-1:0][15:0] remainder_held;
  logic [LANES-1:0][15:0] capped;
  logic [LANES-1:0][18:0] used;
  logic [LANES-1:0][18:0] lmm_before;
  logic [18:0]            row_used;
  logic [18:0]            row_lmm;

  // Second stage
  logic [LANES-1:0][25:0] room;
  logic [LANES-1:0]       common_none;
  logic [LANES-1:0]       common_all;
  logic [25:0]            common_next;

  // Load the minimum. The zero test of a cut uses at least 1, because a cut
  // to nothing is no share even when the minimum is 0.
  always_ff @(posedge clk) begin
    if (pass_start) begin
      minimum <= pass_min;
      minimum_cut <= (pass_min == 16'd0) ? 16'd1 : pass_min;
    end
  end

  // Cut each lane by the FIFO remainder and the ordinary budget
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] top;
      logic [23:0] quantity_before;
      logic [23:0] quantity_through;
      logic [23:0] ordinary_before;
      logic [23:0] ordinary_through;
      logic [23:0] share_wide;

      top = (lane == 0 && row_top) ? pass_top : 16'd0;
      quantity_before = 24'(prefix_quantity[lane]);
      quantity_through = 24'(prefix_quantity[lane+1]);
      ordinary_before = 24'(prefix_ordinary[lane]);
      ordinary_through = 24'(prefix_ordinary[lane+1]);
      share_wide = 24'(share[lane]);

      // Take the FIFO share
      fifo_none[lane] = fifo_left <= quantity_before;
      fifo_all[lane] = fifo_left >= quantity_through;
      if (fifo_none[lane]) begin
        fifo_share[lane] = 16'd0;
        remainder_next[lane] = quantity_net[lane];
      end else if (fifo_all[lane]) begin
        fifo_share[lane] = quantity_net[lane];
        remainder_next[lane] = 16'd0;
      end else begin
        fifo_share[lane] = 16'(fifo_left - quantity_before);
        remainder_next[lane] = 16'(quantity_through - fifo_left);
      end
      filled_next[lane] = top + fifo_share[lane];

      // Cut an ordinary share to the ordinary budget
      budget_none[lane] = ordinary_left <= ordinary_before;
      budget_all[lane] = ordinary_left >= ordinary_through;
      budget_keep[lane] = ordinary_left >= ordinary_before + 24'(minimum);
      budget_zeroed[lane] = !order_lmm[lane] && !budget_none[lane] && !budget_all[lane]
                            && !budget_keep[lane];
      after_cut[lane] = ordinary_left < ordinary_before;
      ordinary_cut[lane] = 16'(ordinary_left - ordinary_before);

      // Cap the share by what the FIFO share left
      capped_by_fifo[lane] = 1'b0;
      if (order_lmm[lane] || budget_all[lane]) begin
        capped_by_fifo[lane] = fifo_left + share_wide >= quantity_through;
      end else if (budget_keep[lane]) begin
        capped_by_fifo[lane] = fifo_left + ordinary_left >= quantity_through + ordinary_before;
      end
      if (fifo_all[lane]) begin
        capped_next[lane] = 16'd0;
      end else if (!fifo_none[lane] && capped_by_fifo[lane]) begin
        capped_next[lane] = remainder_next[lane];
      end else if (order_lmm[lane]) begin
        capped_next[lane] = share[lane];
      end else if (budget_none[lane]) begin
        capped_next[lane] = 16'd0;
      end else if (budget_all[lane]) begin
        capped_next[lane] = share[lane];
      end else if (budget_keep[lane]) begin
        capped_next[lane] = ordinary_cut[lane];
      end else begin
        capped_next[lane] = 16'd0;
      end
    end
  end

  // Find what the ordinary orders of the row really used. Only one lane can
  // be cut, and a cut under the minimum leaves the budget at that lane's
  // prefix. The spent amount is read only where it is below a prefix, so
  // 19 bits hold it.
  always_comb begin
    zeroed_prefix = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      zeroed_prefix = zeroed_prefix | (budget_zeroed[lane] ? prefix_ordinary[lane] : 19'd0);
    end
    if (|budget_zeroed) begin
      ordinary_spent = zeroed_prefix;
    end else begin
      ordinary_spent = ordinary_left[18:0];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      used_next[lane] = after_cut[lane] ? ordinary_spent : prefix_ordinary[lane];
    end
    if (ordinary_left < 24'(prefix_ordinary[LANES])) begin
      row_used_next = ordinary_spent;
    end else begin
      row_used_next = prefix_ordinary[LANES];
    end
  end

  // Step the FIFO remainder and the ordinary budget. Clear the budget when
  // the row cuts it, since what a cut leaves is under the minimum and every
  // later share would be cut to 0 anyway.
  always_ff @(posedge clk) begin
    if (pass_start) begin
      fifo_left <= pass_fifo;
      ordinary_left <= pass_budget_ord;
    end else if (row_valid) begin
      if (fifo_left >= 24'(prefix_quantity[LANES])) begin
        fifo_left <= fifo_left - 24'(prefix_quantity[LANES]);
      end else begin
        fifo_left <= 24'd0;
      end
      if (ordinary_left >= 24'(prefix_ordinary[LANES])) begin
        ordinary_left <= ordinary_left - 24'(prefix_ordinary[LANES]);
      end else begin
        ordinary_left <= 24'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    filled_held <= filled_next;
    remainder_held <= remainder_next;
    capped <= capped_next;
    used <= used_next;
    lmm_before <= prefix_lmm[LANES-1:0];
    row_used <= row_used_next;
    row_lmm <= prefix_lmm[LANES];
  end

  // Cut each lane by the common budget. Ahead of a lane the budget has paid
  // the LMM shares and what the ordinary orders really used.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      room[lane] = 26'(common_left) - 26'(lmm_before[lane]) - 26'(used[lane]);
      common_none[lane] = $signed(26'(common_left) - 26'(lmm_before[lane]) - 26'(used[lane])
                                  - 26'(minimum_cut)) < 0;
      common_all[lane] = $signed(26'(common_left) - 26'(lmm_before[lane]) - 26'(used[lane])
                                 - 26'(capped[lane])) >= 0;
    end
    common_next = 26'(common_left) - 26'(row_lmm) - 26'(row_used);
  end

  // Step the common budget, cleared after a cut as the ordinary one
  always_ff @(posedge clk) begin
    if (pass_start) begin
      common_left <= pass_budget_all;
    end else if (row_valid_late) begin
      if ($signed(common_next) < 0) begin
        common_left <= 24'd0;
      end else begin
        common_left <= common_next[23:0];
      end
    end
  end

  // Register the lane results
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      filled[lane] <= filled_held[lane];
      remainder[lane] <= remainder_held[lane];
      if (common_none[lane]) begin
        prorata[lane] <= 16'd0;
      end else if (common_all[lane]) begin
        prorata[lane] <= capped[lane];
      end else begin
        prorata[lane] <= room[lane][15:0];
      end
      allocated[lane] <= (filled_held[lane] != 16'd0)
                         || (!common_none[lane] && (!common_all[lane] || capped[lane] != 16'd0));
    end
  end

endmodule
