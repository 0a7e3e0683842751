// Row evaluation pipeline

module pra_row_pipe
  import pra_pkg::*;
#(
  parameter int LANES = 7
) (
  input  logic                    clk,
  input  logic                    rst,

  // Pass from the aggressor control
  input  logic                    pass_start,
  input  logic                    pass_sweep,
  input  logic [6:0]              pass_level,
  input  logic [15:0]             pass_top,
  input  logic [16:0]             pass_r_ord,
  input  logic [16:0]             pass_r_lmm,
  input  logic [15:0]             pass_min,
  input  logic [23:0]             pass_fifo,
  input  logic [23:0]             pass_budget_all,
  input  logic [23:0]             pass_budget_ord,
  output logic                    pass_done,
  output logic [23:0]             pass_alloc,
  output logic [23:0]             pass_alloc_lmm,
  output logic                    pass_head_valid,
  output logic [6:0]              pass_head,
  output logic [6:0]              pass_tail,

  // Row issue
  input  logic                    row_issue,
  input  logic [6:0]              row_addr,
  input  logic                    row_first,
  input  logic                    row_last,
  input  logic [LANES-1:0]        row_mask,
  output logic                    row_credit,

  // Order banks and row header
  input  logic [LANES-1:0][63:0]  bank_rdata,
  output logic                    bank_wr_en,
  output logic [6:0]              bank_wr_addr,
  output logic [LANES-1:0][63:0]  bank_wr_data,
  output logic                    hdr_wr_en,
  output logic [6:0]              hdr_wr_addr,
  output logic [63:0]             hdr_wr_data,
  output logic                    row_free,
  output logic [6:0]              row_free_idx,

  // Aggressor summary
  input  logic                    sum_valid,
  input  logic [31:0]             sum_id,
  input  logic [23:0]             sum_filled,
  input  logic [23:0]             sum_unfilled,
  output logic                    sum_ready,

  // Fill port
  input  logic                    fill_ready,
  output logic                    fill_valid,
  output logic [255:0]            fill_data,
  output logic [6:0]              fill_level,
  output logic                    fill_last
);

  // A row's beat enters the fill path at the end of cycle I+7, so up to
  // eight rows lie between issue and packing. A slot for each keeps the walk
  // at one row a cycle while fill_ready is high, and the buffer cannot
  // overflow while it is low.
  localparam int FILL_DEPTH = 8;
  localparam int BEAT_W = LANES * 32;
  localparam int ENTRY_W = BEAT_W + 8;
  localparam int RESERVE_W = $clog2(FILL_DEPTH + 1);

  // Row stages, numbered by the cycle after issue
  logic [7:1]                   stage_valid;
  logic [6:0]                   stage_addr [1:7];
  logic [7:1]                   stage_last;
  logic [5:1]                   stage_top;
  logic [LANES-1:0]             stage_mask [1:2];

  // Orders along the stages
  logic [LANES-1:0][15:0]       lane_handle;
  logic [LANES-1:0]             lane_lmm;
  logic [LANES-1:0][15:0]       lane_quantity_net;
  logic [LANES-1:0][15:0]       lane_share_ordinary;
  logic [LANES-1:0][15:0]       lane_share_lmm;
  logic [LANES-1:0][15:0]       handle_stage [4:7];
  logic [LANES-1:0]             lmm_stage [6:7];

  // Prefix stage
  logic [LANES-1:0][15:0]       prefix_quantity_net;
  logic [LANES-1:0][15:0]       prefix_share;
  logic [LANES-1:0]             prefix_order_lmm;
  logic [LANES:0][18:0]         prefix_quantity;
  logic [LANES:0][18:0]         prefix_ordinary;
  logic [LANES:0][18:0]         prefix_lmm;

  // Clip results
  logic [LANES-1:0][15:0]       clip_filled;
  logic [LANES-1:0][15:0]       clip_remainder;
  logic [LANES-1:0][15:0]       clip_prorata;
  logic [LANES-1:0]             clip_allocated;

  // Fill path
  logic [LANES-1:0][15:0]       allocation;
  logic                         beat_valid;
  logic [BEAT_W-1:0]            beat_data;
  logic                         summary_take;
  logic                         incoming_valid;
  logic [ENTRY_W-1:0]           incoming_entry;
  logic                         buffer_empty;
  logic [ENTRY_W-1:0]           buffer_head;
  logic                         buffer_push;
  logic                         buffer_pop;
  logic                         port_free;
  logic                         port_valid;
  logic [ENTRY_W-1:0]           port_entry;
  logic [ENTRY_W-1:0]           fill_entry;
  logic                         bypass;

  // Slot reservations
  logic [RESERVE_W-1:0]         reserved;
  logic [RESERVE_W:0]           reserved_next;

  // Move the row through the stages
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], row_issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_addr[1] <= row_addr;
    stage_last[1] <= row_last;
    stage_top[1] <= row_first && !pass_sweep;
    stage_mask[1] <= row_mask;
    stage_mask[2] <= stage_mask[1];
    for (int stage = 2; stage <= 7; stage++) begin
      stage_addr[stage] <= stage_addr[stage-1];
      stage_last[stage] <= stage_last[stage-1];
    end
    for (int stage = 2; stage <= 5; stage++) begin
      stage_top[stage] <= stage_top[stage-1];
    end
  end

  // Evaluate each order
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pra_lane u_lane (
      .clk            (clk),
      .bank_rdata     (bank_rdata[lane]),
      .slot_valid     (stage_mask[2][lane]),
      .slot_top       (lane == 0 && stage_top[2]),
      .pass_sweep     (pass_sweep),
      .pass_top       (pass_top),
      .pass_r_ord     (pass_r_ord),
      .pass_r_lmm     (pass_r_lmm),
      .pass_min       (pass_min),
      .order_handle   (lane_handle[lane]),
      .order_lmm      (lane_lmm[lane]),
      .quantity_net   (lane_quantity_net[lane]),
      .share_ordinary (lane_share_ordinary[lane]),
      .share_lmm      (lane_share_lmm[lane])
    );
  end

  // Carry handles and flags to the packing stage
  always_ff @(posedge clk) begin
    handle_stage[4] <= lane_handle;
    for (int stage = 5; stage <= 7; stage++) begin
      handle_stage[stage] <= handle_stage[stage-1];
    end
    lmm_stage[6] <= prefix_order_lmm;
    lmm_stage[7] <= lmm_stage[6];
  end

  pra_prefix #(
    .LANES (LANES)
  ) u_prefix (
    .clk              (clk),
    .quantity_net     (lane_quantity_net),
    .order_lmm        (lane_lmm),
    .share_ordinary   (lane_share_ordinary),
    .share_lmm        (lane_share_lmm),
    .quantity_net_out (prefix_quantity_net),
    .share_out        (prefix_share),
    .order_lmm_out    (prefix_order_lmm),
    .prefix_quantity  (prefix_quantity),
    .prefix_ordinary  (prefix_ordinary),
    .prefix_lmm       (prefix_lmm)
  );

  pra_clip #(
    .LANES (LANES)
  ) u_clip (
    .clk             (clk),
    .pass_start      (pass_start),
    .pass_top        (pass_top),
    .pass_min        (pass_min),
    .pass_fifo       (pass_fifo),
    .pass_budget_all (pass_budget_all),
    .pass_budget_ord (pass_budget_ord),
    .row_valid       (stage_valid[5]),
    .row_top         (stage_top[5]),
    .quantity_net    (prefix_quantity_net),
    .share           (prefix_share),
    .order_lmm       (prefix_order_lmm),
    .prefix_quantity (prefix_quantity),
    .prefix_ordinary (prefix_ordinary),
    .prefix_lmm      (prefix_lmm),
    .row_valid_late  (stage_valid[6]),
    .filled          (clip_filled),
    .remainder       (clip_remainder),
    .prorata         (clip_prorata),
    .allocated       (clip_allocated)
  );

  pra_fill_compactor #(
    .LANES (LANES)
  ) u_fill_compactor (
    .row_valid    (stage_valid[7]),
    .allocated    (clip_allocated),
    .filled       (clip_filled),
    .prorata      (clip_prorata),
    .order_handle (handle_stage[7]),
    .allocation   (allocation),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data)
  );

  pra_writeback #(
    .LANES (LANES)
  ) u_writeback (
    .clk             (clk),
    .rst             (rst),
    .pass_start      (pass_start),
    .pass_level      (pass_level),
    .pass_done       (pass_done),
    .pass_alloc      (pass_alloc),
    .pass_alloc_lmm  (pass_alloc_lmm),
    .pass_head_valid (pass_head_valid),
    .pass_head       (pass_head),
    .pass_tail       (pass_tail),
    .row_valid       (stage_valid[7]),
    .row_addr        (stage_addr[7]),
    .row_last        (stage_last[7]),
    .order_handle    (handle_stage[7]),
    .order_lmm       (lmm_stage[7]),
    .remainder       (clip_remainder),
    .prorata         (clip_prorata),
    .allocation      (allocation),
    .bank_wr_en      (bank_wr_en),
    .bank_wr_addr    (bank_wr_addr),
    .bank_wr_data    (bank_wr_data),
    .hdr_wr_en       (hdr_wr_en),
    .hdr_wr_addr     (hdr_wr_addr),
    .hdr_wr_data     (hdr_wr_data),
    .row_free        (row_free),
    .row_free_idx    (row_free_idx)
  );

  // Pick the beat that enters the fill path
  assign summary_take = sum_valid && sum_ready;
  assign incoming_valid = beat_valid || summary_take;

  always_comb begin
    if (beat_valid) begin
      incoming_entry = {1'b0, pass_level, beat_data};
    end else begin
      incoming_entry = {1'b1, 7'd0, BEAT_W'({sum_unfilled, sum_filled, sum_id})};
    end
  end

  // Let a beat fall through an empty buffer
  assign bypass = buffer_empty && port_free;
  assign buffer_push = incoming_valid && !bypass;
  assign buffer_pop = port_free && !buffer_empty;
  assign port_valid = incoming_valid || !buffer_empty;
  assign port_entry = buffer_empty ? incoming_entry : buffer_head;

  pra_fill_buffer #(
    .DEPTH (FILL_DEPTH),
    .WIDTH (ENTRY_W)
  ) u_fill_buffer (
    .clk       (clk),
    .rst       (rst),
    .push      (buffer_push),
    .push_data (incoming_entry),
    .pop       (buffer_pop),
    .empty     (buffer_empty),
    .head_data (buffer_head)
  );

  pra_fill_port #(
    .WIDTH (ENTRY_W)
  ) u_fill_port (
    .clk        (clk),
    .rst        (rst),
    .fill_ready (fill_ready),
    .load_valid (port_valid),
    .load_data  (port_entry),
    .port_free  (port_free),
    .fill_valid (fill_valid),
    .fill_beat  (fill_entry)
  );

  assign fill_data = 256'(fill_entry[BEAT_W-1:0]);
  assign fill_level = fill_entry[BEAT_W +: 7];
  assign fill_last = fill_entry[ENTRY_W-1];

  // Reserve a buffer slot for every row issued and every summary taken, and
  // give it back when the beat reaches the port or the row makes no beat
  always_comb begin
    reserved_next = (RESERVE_W+1)'(reserved);
    reserved_next = reserved_next + (RESERVE_W+1)'(row_issue) + (RESERVE_W+1)'(summary_take);
    reserved_next = reserved_next - (RESERVE_W+1)'(stage_valid[7] && !beat_valid);
    reserved_next = reserved_next - (RESERVE_W+1)'(incoming_valid && bypass);
    reserved_next = reserved_next - (RESERVE_W+1)'(buffer_pop);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      row_credit <= 1'b0;
    end else begin
      reserved <= reserved_next[RESERVE_W-1:0];
      row_credit <= reserved_next < (RESERVE_W+1)'(FILL_DEPTH);
    end
  end

  // Take the summary on the same room as a row, since the aggressor control
  // offers it only after the last pass is done
  assign sum_ready = row_credit;

  // Check that a summary never meets a row beat
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(summary_take && beat_valid));

endmodule
