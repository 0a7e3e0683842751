// Aggressor control

module pra_agg_ctrl #(
  parameter int LANES = 7
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  agg_take,
  input  logic [127:0]          agg_data,
  output logic                  agg_busy,
  input  logic [16*47-1:0]      profiles,

  input  logic [127:0]          occupied,
  output logic                  level_clr,
  output logic [6:0]            level_clr_idx,

  output logic                  lvl_en,
  output logic                  lvl_we,
  output logic [6:0]            lvl_addr,
  output logic [63:0]           lvl_wdata,
  input  logic [63:0]           lvl_rdata,

  output logic                  hdr_rd_en,
  output logic [6:0]            hdr_rd_addr,
  input  logic [63:0]           hdr_rdata,

  output logic [LANES-1:0]      bank_rd_en,
  output logic [6:0]            bank_rd_addr,
  input  logic [63:0]           bank0_rdata,

  output logic                  pass_start,
  output logic                  pass_sweep,
  output logic [6:0]            pass_level,
  output logic [15:0]           pass_top,
  output logic [16:0]           pass_r_ord,
  output logic [16:0]           pass_r_lmm,
  output logic [15:0]           pass_min,
  output logic [23:0]           pass_fifo,
  output logic [23:0]           pass_budget_all,
  output logic [23:0]           pass_budget_ord,
  output logic                  row_issue,
  output logic [6:0]            row_addr,
  output logic                  row_first,
  output logic                  row_last,
  output logic [LANES-1:0]      row_mask,
  input  logic                  row_credit,
  input  logic                  pass_done,
  input  logic [23:0]           pass_alloc,
  input  logic [23:0]           pass_alloc_lmm,
  input  logic                  pass_head_valid,
  input  logic [6:0]            pass_head,
  input  logic [6:0]            pass_tail,

  output logic                  sum_valid,
  output logic [31:0]           sum_id,
  output logic [23:0]           sum_filled,
  output logic [23:0]           sum_unfilled,
  input  logic                  sum_ready
);

  import pra_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    SEARCH,
    PLAN,
    PASS,
    FINISH,
    SUMMARY
  } state_t;

  state_t state;

  // Register the aggressor
  logic [31:0] agg_id;
  logic [6:0]  agg_last;
  logic        agg_dir;
  logic [3:0]  agg_prof;
  logic        taken;
  logic [6:0]  cursor;
  logic [23:0] remaining;
  logic [23:0] filled;

  always_ff @(posedge clk) begin
    if (agg_take) begin
      agg_id <= agg_data[31:0];
      agg_last <= agg_data[69:63];
      agg_dir <= agg_data[70];
      agg_prof <= agg_data[74:71];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
    end else begin
      taken <= agg_take;
    end
  end

  // Snapshot the profile a cycle after acceptance
  logic [PROF_W-1:0] profile;
  logic              top_enable;
  logic [15:0]       top_cap;
  logic [6:0]        lmm_pct;
  logic [6:0]        fifo_pct;

  always_ff @(posedge clk) begin
    if (taken) begin
      profile <= profiles[PROF_W*agg_prof +: PROF_W];
    end
  end

  assign top_enable = profile[PROF_TOPEN_BIT];
  assign top_cap = profile[PROF_CAP_LSB +: 16];
  assign lmm_pct = profile[PROF_LMM_LSB +: 7];
  assign fifo_pct = profile[PROF_FIFO_LSB +: 7];

  // Search from the cursor
  logic       found;
  logic [6:0] found_level;
  logic       enter;

  pra_level_search u_search (
    .occupied (occupied),
    .from     (cursor),
    .last     (agg_last),
    .dir      (agg_dir),
    .found    (found),
    .level    (found_level)
  );

  assign enter = state == SEARCH && found && remaining != '0;

  // Enter the level
  logic [6:0]  level;
  logic        plan_start;
  logic [6:0]  level_head;
  logic [23:0] lmm_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_start <= 1'b0;
    end else begin
      plan_start <= enter;
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      level <= found_level;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_start) begin
      level_head <= lvl_rdata[LVL_HEAD_LSB +: 7];
    end
  end

  // Plan the slices and ratios
  logic [23:0] pass_qty;
  logic        full;
  logic [23:0] total_left;
  logic [15:0] plan_top;
  logic [23:0] plan_fifo;
  logic [23:0] plan_budget_all;
  logic [23:0] plan_budget_ord;
  logic        div_start;
  logic [23:0] lmm_num;
  logic [23:0] lmm_den;
  logic [23:0] pr_num;
  logic [23:0] pr_den;
  logic        div_done;
  logic [16:0] ratio_pr;
  logic [16:0] ratio_lmm;

  pra_planner u_planner (
    .clk        (clk),
    .rst        (rst),
    .start      (plan_start),
    .remaining  (remaining),
    .total      (lvl_rdata[LVL_TOTAL_LSB +: 24]),
    .lmm_total  (lvl_rdata[LVL_LMM_LSB +: 24]),
    .top_enable (top_enable),
    .top_cap    (top_cap),
    .lmm_pct    (lmm_pct),
    .fifo_pct   (fifo_pct),
    .oldest_qty (bank0_rdata[BANK_QTY_LSB +: 16]),
    .oldest_lmm (bank0_rdata[BANK_LMM_BIT]),
    .pass_qty   (pass_qty),
    .full       (full),
    .total_left (total_left),
    .top        (plan_top),
    .fifo       (plan_fifo),
    .budget_all (plan_budget_all),
    .budget_ord (plan_budget_ord),
    .div_start  (div_start),
    .lmm_num    (lmm_num),
    .lmm_den    (lmm_den),
    .pr_num     (pr_num),
    .pr_den     (pr_den)
  );

  // Divide the LMM pair first, so that both ratios are ready when the pass
  // starts
  pra_divider u_divider (
    .clk          (clk),
    .rst          (rst),
    .start        (div_start),
    .num_first    (lmm_num),
    .den_first    (lmm_den),
    .num_second   (pr_num),
    .den_second   (pr_den),
    .done         (div_done),
    .ratio_second (ratio_pr),
    .ratio_sum    (ratio_lmm)
  );

  // Walk the rows
  logic       sweep_due;
  logic       walk_start;
  logic [6:0] walk_row;
  logic       walk_active;

  assign sweep_due = state == PASS && pass_done && !pass_sweep && !full && pass_alloc != pass_qty;
  assign walk_start = (state == PLAN && div_done) || sweep_due;
  assign walk_row = sweep_due ? pass_head : level_head;

  pra_walk #(
    .LANES (LANES)
  ) u_walk (
    .clk         (clk),
    .rst         (rst),
    .start       (walk_start),
    .start_row   (walk_row),
    .row_credit  (row_credit),
    .hdr_rdata   (hdr_rdata),
    .hdr_rd_en   (hdr_rd_en),
    .hdr_rd_addr (hdr_rd_addr),
    .active      (walk_active),
    .row_issue   (row_issue),
    .row_addr    (row_addr),
    .row_first   (row_first),
    .row_last    (row_last),
    .row_mask    (row_mask)
  );

  // Read bank 0 at level entry and every bank for an issued row
  assign bank_rd_en = row_issue ? '1 : LANES'(plan_start);
  assign bank_rd_addr = plan_start ? lvl_rdata[LVL_HEAD_LSB +: 7] : row_addr;

  // Load the pass parameters
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_start <= 1'b0;
    end else begin
      pass_start <= walk_start;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_due) begin
      pass_sweep <= 1'b1;
      pass_top <= '0;
      pass_r_ord <= '0;
      pass_r_lmm <= '0;
      pass_fifo <= pass_qty - pass_alloc;
      pass_budget_all <= '0;
      pass_budget_ord <= '0;
    end else if (walk_start) begin
      pass_sweep <= 1'b0;
      pass_level <= level;
      pass_min <= profile[PROF_MIN_LSB +: 16];
      if (full) begin
        pass_top <= '0;
        pass_r_ord <= '0;
        pass_r_lmm <= '0;
        pass_fifo <= pass_qty;
        pass_budget_all <= '0;
        pass_budget_ord <= '0;
      end else begin
        pass_top <= plan_top;
        pass_r_ord <= ratio_pr;
        pass_r_lmm <= ratio_lmm;
        pass_fifo <= plan_fifo;
        pass_budget_all <= plan_budget_all;
        pass_budget_ord <= plan_budget_ord;
      end
    end
  end

  // Track the level's outcome
  logic [6:0] new_head;
  logic [6:0] new_tail;
  logic       range_done;

  always_ff @(posedge clk) begin
    if (plan_start) begin
      lmm_left <= lvl_rdata[LVL_LMM_LSB +: 24];
    end else if (state == PASS && pass_done) begin
      lmm_left <= lmm_left - pass_alloc_lmm;
    end
  end

  always_ff @(posedge clk) begin
    if (state == PASS && pass_done) begin
      new_head <= pass_head;
      new_tail <= pass_tail;
    end
  end

  // Write the level back, or clear its bit once it is empty
  assign lvl_en = enter || (state == FINISH && !full);
  assign lvl_we = state == FINISH && !full;
  assign lvl_addr = (state == FINISH) ? level : found_level;
  assign lvl_wdata = {2'b00, new_tail, new_head, lmm_left, total_left};
  assign level_clr = state == FINISH && full;
  assign level_clr_idx = level;

  assign range_done = remaining == pass_qty || level == agg_last;

  // Sequence levels and passes
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      agg_busy <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (agg_take) begin
            state <= SEARCH;
            agg_busy <= 1'b1;
          end
        end
        SEARCH: begin
          if (enter) begin
            state <= PLAN;
          end else begin
            state <= SUMMARY;
            sum_valid <= 1'b1;
          end
        end
        PLAN: begin
          if (div_done) begin
            state <= PASS;
          end
        end
        PASS: begin
          if (pass_done && !sweep_due) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (range_done) begin
            state <= SUMMARY;
            sum_valid <= 1'b1;
          end else begin
            state <= SEARCH;
          end
        end
        SUMMARY: begin
          if (sum_ready) begin
            state <= IDLE;
            agg_busy <= 1'b0;
            sum_valid <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Update the quantities and the cursor
  always_ff @(posedge clk) begin
    if (agg_take) begin
      cursor <= agg_data[62:56];
      remaining <= agg_data[55:32];
      filled <= '0;
    end else if (state == FINISH) begin
      cursor <= agg_dir ? level - 7'd1 : level + 7'd1;
      remaining <= remaining - pass_qty;
      filled <= filled + pass_qty;
    end
  end

  // Report the summary
  assign sum_id = agg_id;
  assign sum_filled = filled;
  assign sum_unfilled = remaining;

  // Check the pass handshake
  assert property (@(posedge clk) disable iff (rst !== 1'b0) pass_done |-> !walk_active);
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (state == PASS && pass_done && !sweep_due) |-> pass_head_valid == !full);

endmodule
