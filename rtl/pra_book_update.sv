// Book update unit

module pra_book_update
  import pra_pkg::*;
#(
  parameter int LANES = 7
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   upd_take,
  input  logic [95:0]            upd_data,
  output logic                   upd_busy,

  input  logic [LEVELS-1:0]      occupied,
  output logic                   level_set,
  output logic [6:0]             level_set_idx,
  output logic                   level_clr,
  output logic [6:0]             level_clr_idx,
  input  logic                   free_any,
  input  logic [6:0]             free_first,
  output logic                   row_alloc,
  output logic                   row_free,
  output logic [6:0]             row_free_idx,

  output logic                   lvl_en,
  output logic                   lvl_we,
  output logic [6:0]             lvl_addr,
  output logic [63:0]            lvl_wdata,
  input  logic [63:0]            lvl_rdata,

  output logic                   hdr_rd_en,
  output logic [6:0]             hdr_rd_addr,
  input  logic [63:0]            hdr_rdata,
  output logic                   hdr_wr_en,
  output logic [6:0]             hdr_wr_addr,
  output logic [63:0]            hdr_wr_data,

  output logic                   bank_rd_en,
  output logic [6:0]             bank_rd_addr,
  input  logic [LANES-1:0][63:0] bank_rdata,
  output logic [LANES-1:0]       bank_wr_en,
  output logic [6:0]             bank_wr_addr,
  output logic [LANES-1:0][63:0] bank_wr_data,

  output logic                   evt_add_zero,
  output logic                   evt_add_overflow,
  output logic                   evt_add_no_row,
  output logic                   evt_cancel_miss
);

  // Four bits hold a row count for LANES up to 15, five the count of two rows
  localparam int COUNT_W = 4;
  localparam int PAIR_W = 5;
  localparam int ORDER_W = BANK_LMM_BIT + 1;
  localparam int TOTAL_W = 24;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_START,
    ST_LEVEL,
    ST_TAIL,
    ST_WALK,
    ST_PLAN,
    ST_WRITE,
    ST_WRITE2
  } state_t;

  // Count a valid mask at its top edge, since it is a run of ones from lane 0
  function automatic logic [COUNT_W-1:0] lane_count(input logic [LANES-1:0] mask);
    logic [LANES:0] extended;
    extended = {1'b0, mask};
    lane_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (extended[lane] && !extended[lane + 1]) begin
        lane_count = lane_count | COUNT_W'(lane + 1);
      end
    end
  endfunction

  function automatic logic [LANES-1:0] lane_mask(input logic [COUNT_W-1:0] count);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_mask[lane] = COUNT_W'(lane) < count;
    end
  endfunction

  state_t state;

  // Port register
  logic                  req_cancel;
  logic [6:0]            req_level;
  logic                  req_lmm;
  logic [15:0]           req_handle;
  logic [15:0]           req_qty;

  // Level entry, read and then updated in place
  logic [TOTAL_W-1:0]    lvl_total;
  logic [TOTAL_W-1:0]    lvl_lmm_total;
  logic [6:0]            lvl_head;
  logic [6:0]            lvl_tail;

  // Free row seen at the start
  logic                  new_row_ok;
  logic [6:0]            new_row;

  // Walked rows
  logic [6:0]            issued_row;
  logic                  cur_valid;
  logic [6:0]            cur_row;
  logic [6:0]            cur_link;
  logic                  cur_last;
  logic [COUNT_W-1:0]    cur_count;
  logic [HDR_SUM_W-1:0]  cur_sum;
  logic [LANES-1:0]      cur_hit;
  logic [ORDER_W-1:0]    cur_order [LANES];
  logic                  has_prev;
  logic [6:0]            prev_row;
  logic [COUNT_W-1:0]    prev_count;
  logic [HDR_SUM_W-1:0]  prev_sum;
  logic [6:0]            next_link;
  logic                  next_last;
  logic [COUNT_W-1:0]    next_count;
  logic [HDR_SUM_W-1:0]  next_sum;
  logic [15:0]           removed_qty;
  logic                  removed_lmm;
  logic                  drop_row;
  logic                  merge_prev;
  logic                  merge_next;
  logic [ORDER_W-1:0]    low_order [LANES];

  // Planned writes
  logic                  wr_bank;
  logic [6:0]            wr_bank_row;
  logic [COUNT_W-1:0]    wr_split;
  logic [COUNT_W-1:0]    wr_high_end;
  logic                  wr_hdr;
  logic [6:0]            wr_hdr_row;
  logic [6:0]            wr_link;
  logic                  wr_last;
  logic [LANES-1:0]      wr_mask;
  logic [HDR_SUM_W-1:0]  wr_sum;
  logic                  wr_new_hdr;
  logic                  wr_alloc;
  logic                  wr_free;
  logic [6:0]            wr_free_row;
  logic                  wr_set;
  logic                  wr_clr;

  // Read buses
  logic [TOTAL_W-1:0]    bus_total;
  logic [TOTAL_W-1:0]    bus_lmm_total;
  logic [6:0]            bus_head;
  logic [6:0]            bus_tail;
  logic [6:0]            bus_link;
  logic                  bus_last;
  logic [LANES-1:0]      bus_mask;
  logic [COUNT_W-1:0]    bus_count;
  logic [HDR_SUM_W-1:0]  bus_sum;
  logic [ORDER_W-1:0]    bus_order [LANES];
  logic [LANES-1:0]      bus_hit;

  assign bus_total = lvl_rdata[LVL_TOTAL_LSB +: TOTAL_W];
  assign bus_lmm_total = lvl_rdata[LVL_LMM_LSB +: TOTAL_W];
  assign bus_head = lvl_rdata[LVL_HEAD_LSB +: 7];
  assign bus_tail = lvl_rdata[LVL_TAIL_LSB +: 7];
  assign bus_link = hdr_rdata[HDR_LINK_LSB +: 7];
  assign bus_last = hdr_rdata[HDR_LAST_BIT];
  assign bus_mask = hdr_rdata[HDR_MASK_LSB +: LANES];
  assign bus_count = lane_count(bus_mask);
  assign bus_sum = hdr_rdata[HDR_SUM_LSB +: HDR_SUM_W];

  // Find the oldest order with the handle
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      bus_order[lane] = bank_rdata[lane][ORDER_W-1:0];
      bus_hit[lane] = bus_mask[lane] && bank_rdata[lane][BANK_HANDLE_LSB +: 16] == req_handle && !seen;
      seen = seen || bus_hit[lane];
    end
  end

  // Start decisions
  logic level_occupied;
  logic add_zero;
  logic start_add_new;
  logic start_no_row;
  logic start_read;

  assign level_occupied = occupied[req_level];
  assign add_zero = !req_cancel && req_qty == '0;
  assign start_add_new = !req_cancel && !add_zero && !level_occupied && free_any;
  assign start_no_row = !req_cancel && !add_zero && !level_occupied && !free_any;
  assign start_read = !add_zero && level_occupied;

  // Tail decisions
  logic [TOTAL_W:0]      added_total;
  logic                  tail_full;
  logic                  tail_no_row;

  assign added_total = (TOTAL_W + 1)'(lvl_total) + (TOTAL_W + 1)'(req_qty);
  assign tail_full = bus_mask[LANES-1];
  assign tail_no_row = tail_full && !new_row_ok;

  // Walk progress
  logic walk_found;
  logic walk_miss;
  logic walk_step;

  assign walk_found = cur_valid && |cur_hit;
  assign walk_miss = cur_valid && !(|cur_hit) && cur_last;
  assign walk_step = !walk_found && !walk_miss;

  // Judge the row rules on the row that holds the order
  logic [COUNT_W-1:0]    remain;
  logic                  fit_prev;
  logic                  fit_next;

  assign remain = cur_count - 1'b1;
  assign fit_prev = has_prev && PAIR_W'(prev_count) + PAIR_W'(remain) <= PAIR_W'(LANES);

  // Test the next row's lane LANES - remain, since its mask is a run of ones
  always_comb begin
    fit_next = 1'b0;
    for (int lane = 1; lane < LANES; lane++) begin
      if (COUNT_W'(LANES - lane) == remain) begin
        fit_next = !cur_last && !bus_mask[lane];
      end
    end
  end

  // Take the order out and close the gap
  logic [ORDER_W-1:0]    removed;
  logic [ORDER_W-1:0]    compact_order [LANES];

  always_comb begin
    logic behind;
    behind = 1'b0;
    removed = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      behind = behind || cur_hit[lane];
      if (cur_hit[lane]) begin
        removed = cur_order[lane];
      end
      if (behind && lane < LANES - 1) begin
        compact_order[lane] = cur_order[lane + 1];
      end else begin
        compact_order[lane] = cur_order[lane];
      end
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
      evt_add_zero <= 1'b0;
      evt_add_overflow <= 1'b0;
      evt_add_no_row <= 1'b0;
      evt_cancel_miss <= 1'b0;
    end else begin
      evt_add_zero <= 1'b0;
      evt_add_overflow <= 1'b0;
      evt_add_no_row <= 1'b0;
      evt_cancel_miss <= 1'b0;

      case (state)
        ST_IDLE: begin
          if (upd_take) begin
            state <= ST_START;
          end
        end

        ST_START: begin
          evt_add_zero <= add_zero;
          evt_add_no_row <= start_no_row;
          evt_cancel_miss <= req_cancel && !level_occupied;
          if (start_read) begin
            state <= ST_LEVEL;
          end else if (start_add_new) begin
            state <= ST_WRITE;
          end else begin
            state <= ST_IDLE;
          end
        end

        ST_LEVEL: begin
          state <= req_cancel ? ST_WALK : ST_TAIL;
        end

        ST_TAIL: begin
          evt_add_overflow <= added_total[TOTAL_W];
          evt_add_no_row <= !added_total[TOTAL_W] && tail_no_row;
          if (added_total[TOTAL_W] || tail_no_row) begin
            state <= ST_IDLE;
          end else begin
            state <= ST_WRITE;
          end
        end

        ST_WALK: begin
          evt_cancel_miss <= walk_miss;
          if (walk_miss) begin
            state <= ST_IDLE;
          end else if (walk_found) begin
            state <= ST_PLAN;
          end
        end

        ST_PLAN: begin
          state <= ST_WRITE;
        end

        ST_WRITE: begin
          state <= wr_new_hdr ? ST_WRITE2 : ST_IDLE;
        end

        ST_WRITE2: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  assign upd_busy = state != ST_IDLE;

  // Port register
  always_ff @(posedge clk) begin
    if (upd_take) begin
      req_cancel <= upd_data[0];
      req_level <= upd_data[14:8];
      req_lmm <= upd_data[16];
      req_handle <= upd_data[47:32];
      req_qty <= upd_data[63:48];
    end
  end

  // Walk and plan
  always_ff @(posedge clk) begin
    if (hdr_rd_en) begin
      issued_row <= hdr_rd_addr;
    end

    case (state)
      ST_START: begin
        new_row_ok <= free_any;
        new_row <= free_first;
        cur_order[0] <= {req_lmm, req_qty, req_handle};

        // Plan an empty level's first row
        lvl_total <= TOTAL_W'(req_qty);
        lvl_lmm_total <= req_lmm ? TOTAL_W'(req_qty) : '0;
        lvl_head <= free_first;
        lvl_tail <= free_first;
        wr_bank <= 1'b1;
        wr_bank_row <= free_first;
        wr_split <= '0;
        wr_high_end <= COUNT_W'(1);
        wr_hdr <= 1'b1;
        wr_hdr_row <= free_first;
        wr_link <= '0;
        wr_last <= 1'b1;
        wr_mask <= LANES'(1);
        wr_sum <= HDR_SUM_W'(req_qty);
        wr_new_hdr <= 1'b0;
        wr_alloc <= 1'b1;
        wr_free <= 1'b0;
        wr_set <= 1'b1;
        wr_clr <= 1'b0;
      end

      ST_LEVEL: begin
        lvl_total <= bus_total;
        lvl_lmm_total <= bus_lmm_total;
        lvl_head <= bus_head;
        lvl_tail <= bus_tail;
        cur_valid <= 1'b0;
        has_prev <= 1'b0;
        wr_set <= 1'b0;
      end

      ST_TAIL: begin
        lvl_total <= added_total[TOTAL_W-1:0];
        if (req_lmm) begin
          lvl_lmm_total <= lvl_lmm_total + TOTAL_W'(req_qty);
        end
        low_order <= bus_order;
        wr_hdr <= 1'b1;
        wr_hdr_row <= lvl_tail;

        // Chain a new row behind a full tail, else append to the tail
        if (tail_full) begin
          lvl_tail <= new_row;
          wr_bank_row <= new_row;
          wr_split <= '0;
          wr_high_end <= COUNT_W'(1);
          wr_link <= new_row;
          wr_last <= 1'b0;
          wr_mask <= bus_mask;
          wr_sum <= bus_sum;
          wr_new_hdr <= 1'b1;
          wr_alloc <= 1'b1;
        end else begin
          wr_bank_row <= lvl_tail;
          wr_split <= bus_count;
          wr_high_end <= bus_count + 1'b1;
          wr_link <= bus_link;
          wr_last <= bus_last;
          wr_mask <= lane_mask(bus_count + 1'b1);
          wr_sum <= bus_sum + HDR_SUM_W'(req_qty);
          wr_new_hdr <= 1'b0;
          wr_alloc <= 1'b0;
        end
      end

      ST_WALK: begin
        if (walk_step) begin
          // Take the row on the buses and keep the one before it
          cur_valid <= 1'b1;
          cur_row <= issued_row;
          cur_link <= bus_link;
          cur_last <= bus_last;
          cur_count <= bus_count;
          cur_sum <= bus_sum;
          cur_hit <= bus_hit;
          cur_order <= bus_order;
          low_order <= cur_order;
          has_prev <= cur_valid;
          prev_row <= cur_row;
          prev_count <= cur_count;
          prev_sum <= cur_sum;
        end else begin
          // Stack the previous row and this row less the order when they merge,
          // else this row less the order and the next row, which is on the buses now
          if (fit_prev) begin
            cur_order <= compact_order;
          end else begin
            low_order <= compact_order;
            cur_order <= bus_order;
          end
          removed_qty <= removed[BANK_QTY_LSB +: 16];
          removed_lmm <= removed[BANK_LMM_BIT];
          next_link <= bus_link;
          next_last <= bus_last;
          next_count <= bus_count;
          next_sum <= bus_sum;
          drop_row <= remain == '0;
          merge_prev <= remain != '0 && fit_prev;
          merge_next <= remain != '0 && !fit_prev && fit_next;
        end
      end

      ST_PLAN: begin
        lvl_total <= lvl_total - TOTAL_W'(removed_qty);
        if (removed_lmm) begin
          lvl_lmm_total <= lvl_lmm_total - TOTAL_W'(removed_qty);
        end
        wr_bank <= !drop_row;
        wr_bank_row <= merge_prev ? prev_row : cur_row;
        wr_split <= merge_prev ? prev_count : remain;
        wr_hdr <= !drop_row || has_prev;
        wr_hdr_row <= (drop_row || merge_prev) ? prev_row : cur_row;
        wr_link <= merge_next ? next_link : cur_link;
        wr_last <= merge_next ? next_last : cur_last;
        wr_alloc <= 1'b0;
        wr_free <= drop_row || merge_prev || merge_next;
        wr_free_row <= merge_next ? cur_link : cur_row;
        wr_clr <= drop_row && !has_prev && cur_last;

        // An emptied row adds nothing, so the previous row keeps its own sum
        if (drop_row || merge_prev) begin
          wr_sum <= cur_sum - HDR_SUM_W'(removed_qty) + prev_sum;
        end else if (merge_next) begin
          wr_sum <= cur_sum - HDR_SUM_W'(removed_qty) + next_sum;
        end else begin
          wr_sum <= cur_sum - HDR_SUM_W'(removed_qty);
        end

        // Size the written row
        if (drop_row) begin
          wr_mask <= lane_mask(prev_count);
        end else if (merge_prev) begin
          wr_high_end <= prev_count + remain;
          wr_mask <= lane_mask(prev_count + remain);
        end else if (merge_next) begin
          wr_high_end <= remain + next_count;
          wr_mask <= lane_mask(remain + next_count);
        end else begin
          wr_high_end <= remain;
          wr_mask <= lane_mask(remain);
        end

        // Move the head past a dropped head row, and the tail onto the row that ends the level
        if (drop_row && !has_prev) begin
          lvl_head <= cur_link;
        end
        if ((drop_row || merge_prev) && cur_last) begin
          lvl_tail <= prev_row;
        end
        if (merge_next && next_last) begin
          lvl_tail <= cur_row;
        end
      end

      ST_WRITE: begin
        // Queue the new row's header behind the old tail's
        wr_hdr_row <= wr_bank_row;
        wr_link <= '0;
        wr_last <= 1'b1;
        wr_mask <= LANES'(1);
        wr_sum <= HDR_SUM_W'(req_qty);
      end

      default: begin
      end
    endcase
  end

  // Chase the link in every walk cycle, before the match is known, so that the
  // next row is on the buses when the order is found
  always_comb begin
    hdr_rd_en = 1'b0;
    bank_rd_en = 1'b0;
    hdr_rd_addr = bus_link;
    if (state == ST_LEVEL) begin
      hdr_rd_en = 1'b1;
      bank_rd_en = 1'b1;
      hdr_rd_addr = req_cancel ? bus_head : bus_tail;
    end
    if (state == ST_WALK && walk_step && !bus_last) begin
      hdr_rd_en = 1'b1;
      bank_rd_en = 1'b1;
    end
  end

  assign bank_rd_addr = hdr_rd_addr;

  // Level table
  assign lvl_en = (state == ST_START && start_read) || state == ST_WRITE;
  assign lvl_we = state == ST_WRITE;
  assign lvl_addr = req_level;

  always_comb begin
    lvl_wdata = '0;
    lvl_wdata[LVL_TOTAL_LSB +: TOTAL_W] = lvl_total;
    lvl_wdata[LVL_LMM_LSB +: TOTAL_W] = lvl_lmm_total;
    lvl_wdata[LVL_HEAD_LSB +: 7] = lvl_head;
    lvl_wdata[LVL_TAIL_LSB +: 7] = lvl_tail;
  end

  // Header write
  assign hdr_wr_en = (state == ST_WRITE && wr_hdr) || state == ST_WRITE2;
  assign hdr_wr_addr = wr_hdr_row;

  always_comb begin
    hdr_wr_data = '0;
    hdr_wr_data[HDR_LEVEL_LSB +: 7] = req_level;
    hdr_wr_data[HDR_LINK_LSB +: 7] = wr_link;
    hdr_wr_data[HDR_LAST_BIT] = wr_last;
    hdr_wr_data[HDR_MASK_LSB +: LANES] = wr_mask;
    hdr_wr_data[HDR_SUM_LSB +: HDR_SUM_W] = wr_sum;
  end

  // Bank write: low orders below wr_split, then the current ones up to wr_high_end, then zeros
  assign bank_wr_addr = wr_bank_row;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [ORDER_W-1:0] placed;
      placed = '0;
      for (int shift = 0; shift <= lane; shift++) begin
        if (wr_split == COUNT_W'(shift)) begin
          placed = cur_order[lane - shift];
        end
      end

      bank_wr_en[lane] = state == ST_WRITE && wr_bank;
      bank_wr_data[lane] = '0;
      if (COUNT_W'(lane) < wr_split) begin
        bank_wr_data[lane][ORDER_W-1:0] = low_order[lane];
      end else if (COUNT_W'(lane) < wr_high_end) begin
        bank_wr_data[lane][ORDER_W-1:0] = placed;
      end
    end
  end

  // Book map requests
  assign level_set = state == ST_WRITE && wr_set;
  assign level_set_idx = req_level;
  assign level_clr = state == ST_WRITE && wr_clr;
  assign level_clr_idx = req_level;
  assign row_alloc = state == ST_WRITE && wr_alloc;
  assign row_free = state == ST_WRITE && wr_free;
  assign row_free_idx = wr_free_row;

endmodule
