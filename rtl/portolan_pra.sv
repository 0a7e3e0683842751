// Portolan-PRA top level

module portolan_pra #(
  parameter int LANES = 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         agg_valid,
  output logic         agg_ready,
  input  logic [127:0] agg_data,

  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [95:0]  upd_data,

  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [255:0] fill_data,
  output logic [6:0]   fill_level,
  output logic         fill_last,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import pra_pkg::*;

  logic rst;
  logic apb_rst;

  // Arbiter
  logic agg_take;
  logic upd_take;
  logic agg_busy;
  logic upd_busy;

  // Book map
  logic [127:0] occupied;
  logic level_set;
  logic [6:0] level_set_idx;
  logic level_clr;
  logic [6:0] level_clr_idx;
  logic free_any;
  logic [6:0] free_first;
  logic [8:0] free_count;
  logic row_alloc;
  logic row_free;
  logic [6:0] row_free_idx;

  // Memories as seen by the macros
  logic [LANES-1:0] bank_rd_en;
  logic [6:0] bank_rd_addr;
  logic [LANES-1:0][63:0] bank_rdata;
  logic [LANES-1:0] bank_wr_en;
  logic [6:0] bank_wr_addr;
  logic [LANES-1:0][63:0] bank_wr_data;
  logic hdr_rd_en;
  logic [6:0] hdr_rd_addr;
  logic [63:0] hdr_rdata;
  logic hdr_wr_en;
  logic [6:0] hdr_wr_addr;
  logic [63:0] hdr_wr_data;
  logic lvl_en;
  logic lvl_we;
  logic [6:0] lvl_addr;
  logic [63:0] lvl_wdata;
  logic [63:0] lvl_rdata;

  // Aggressor control
  logic control_level_clr;
  logic [6:0] control_level_clr_idx;
  logic control_lvl_en;
  logic control_lvl_we;
  logic [6:0] control_lvl_addr;
  logic [63:0] control_lvl_wdata;
  logic control_hdr_rd_en;
  logic [6:0] control_hdr_rd_addr;
  logic [LANES-1:0] control_bank_rd_en;
  logic [6:0] control_bank_rd_addr;

  // Pass and row hand-over
  logic pass_start;
  logic pass_sweep;
  logic [6:0] pass_level;
  logic [15:0] pass_top;
  logic [16:0] pass_r_ord;
  logic [16:0] pass_r_lmm;
  logic [15:0] pass_min;
  logic [23:0] pass_fifo;
  logic [23:0] pass_budget_all;
  logic [23:0] pass_budget_ord;
  logic row_issue;
  logic [6:0] row_addr;
  logic row_first;
  logic row_last;
  logic [LANES-1:0] row_mask;
  logic row_credit;
  logic pass_done;
  logic [23:0] pass_alloc;
  logic [23:0] pass_alloc_lmm;
  logic pass_head_valid;
  logic [6:0] pass_head;
  logic [6:0] pass_tail;
  logic sum_valid;
  logic [31:0] sum_id;
  logic [23:0] sum_filled;
  logic [23:0] sum_unfilled;
  logic sum_ready;

  // Row pipeline
  logic pipe_bank_wr_en;
  logic [6:0] pipe_bank_wr_addr;
  logic [LANES-1:0][63:0] pipe_bank_wr_data;
  logic pipe_hdr_wr_en;
  logic [6:0] pipe_hdr_wr_addr;
  logic [63:0] pipe_hdr_wr_data;
  logic pipe_row_free;
  logic [6:0] pipe_row_free_idx;

  // Book update
  logic update_level_clr;
  logic [6:0] update_level_clr_idx;
  logic update_row_free;
  logic [6:0] update_row_free_idx;
  logic update_lvl_en;
  logic update_lvl_we;
  logic [6:0] update_lvl_addr;
  logic [63:0] update_lvl_wdata;
  logic update_hdr_rd_en;
  logic [6:0] update_hdr_rd_addr;
  logic update_hdr_wr_en;
  logic [6:0] update_hdr_wr_addr;
  logic [63:0] update_hdr_wr_data;
  logic update_bank_rd_en;
  logic [6:0] update_bank_rd_addr;
  logic [LANES-1:0] update_bank_wr_en;
  logic [6:0] update_bank_wr_addr;
  logic [LANES-1:0][63:0] update_bank_wr_data;
  logic evt_add_zero;
  logic evt_add_overflow;
  logic evt_add_no_row;
  logic evt_cancel_miss;

  // Registers and their crossing
  logic [PROFILES*PROF_W-1:0] profiles;
  logic xfer_req;
  logic [5:0] xfer_addr;
  logic xfer_write;
  logic [31:0] xfer_wdata;
  logic xfer_ack;
  logic [31:0] xfer_rdata;
  logic core_reset;

  // Synchronize the resets
  pra_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  pra_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_pin (apb_rst_n),
    .test_mode (test_mode),
    .rst       (apb_rst)
  );

  pra_arbiter u_arbiter (
    .clk       (clk),
    .rst       (rst),
    .agg_valid (agg_valid),
    .upd_valid (upd_valid),
    .agg_busy  (agg_busy),
    .upd_busy  (upd_busy),
    .agg_ready (agg_ready),
    .upd_ready (upd_ready),
    .agg_take  (agg_take),
    .upd_take  (upd_take)
  );

  pra_agg_ctrl #(
    .LANES (LANES)
  ) u_agg_ctrl (
    .clk             (clk),
    .rst             (rst),
    .agg_take        (agg_take),
    .agg_data        (agg_data),
    .agg_busy        (agg_busy),
    .profiles        (profiles),
    .occupied        (occupied),
    .level_clr       (control_level_clr),
    .level_clr_idx   (control_level_clr_idx),
    .lvl_en          (control_lvl_en),
    .lvl_we          (control_lvl_we),
    .lvl_addr        (control_lvl_addr),
    .lvl_wdata       (control_lvl_wdata),
    .lvl_rdata       (lvl_rdata),
    .hdr_rd_en       (control_hdr_rd_en),
    .hdr_rd_addr     (control_hdr_rd_addr),
    .hdr_rdata       (hdr_rdata),
    .bank_rd_en      (control_bank_rd_en),
    .bank_rd_addr    (control_bank_rd_addr),
    .bank0_rdata     (bank_rdata[0]),
    .pass_start      (pass_start),
    .pass_sweep      (pass_sweep),
    .pass_level      (pass_level),
    .pass_top        (pass_top),
    .pass_r_ord      (pass_r_ord),
    .pass_r_lmm      (pass_r_lmm),
    .pass_min        (pass_min),
    .pass_fifo       (pass_fifo),
    .pass_budget_all (pass_budget_all),
    .pass_budget_ord (pass_budget_ord),
    .row_issue       (row_issue),
    .row_addr        (row_addr),
    .row_first       (row_first),
    .row_last        (row_last),
    .row_mask        (row_mask),
    .row_credit      (row_credit),
    .pass_done       (pass_done),
    .pass_alloc      (pass_alloc),
    .pass_alloc_lmm  (pass_alloc_lmm),
    .pass_head_valid (pass_head_valid),
    .pass_head       (pass_head),
    .pass_tail       (pass_tail),
    .sum_valid       (sum_valid),
    .sum_id          (sum_id),
    .sum_filled      (sum_filled),
    .sum_unfilled    (sum_unfilled),
    .sum_ready       (sum_ready)
  );

  pra_row_pipe #(
    .LANES (LANES)
  ) u_row_pipe (
    .clk             (clk),
    .rst             (rst),
    .pass_start      (pass_start),
    .pass_sweep      (pass_sweep),
    .pass_level      (pass_level),
    .pass_top        (pass_top),
    .pass_r_ord      (pass_r_ord),
    .pass_r_lmm      (pass_r_lmm),
    .pass_min        (pass_min),
    .pass_fifo       (pass_fifo),
    .pass_budget_all (pass_budget_all),
    .pass_budget_ord (pass_budget_ord),
    .row_issue       (row_issue),
    .row_addr        (row_addr),
    .row_first       (row_first),
    .row_last        (row_last),
    .row_mask        (row_mask),
    .row_credit      (row_credit),
    .pass_done       (pass_done),
    .pass_alloc      (pass_alloc),
    .pass_alloc_lmm  (pass_alloc_lmm),
    .pass_head_valid (pass_head_valid),
    .pass_head       (pass_head),
    .pass_tail       (pass_tail),
    .bank_rdata      (bank_rdata),
    .bank_wr_en      (pipe_bank_wr_en),
    .bank_wr_addr    (pipe_bank_wr_addr),
    .bank_wr_data    (pipe_bank_wr_data),
    .hdr_wr_en       (pipe_hdr_wr_en),
    .hdr_wr_addr     (pipe_hdr_wr_addr),
    .hdr_wr_data     (pipe_hdr_wr_data),
    .row_free        (pipe_row_free),
    .row_free_idx    (pipe_row_free_idx),
    .sum_valid       (sum_valid),
    .sum_id          (sum_id),
    .sum_filled      (sum_filled),
    .sum_unfilled    (sum_unfilled),
    .sum_ready       (sum_ready),
    .fill_ready      (fill_ready),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .fill_level      (fill_level),
    .fill_last       (fill_last)
  );

  pra_book_update #(
    .LANES (LANES)
  ) u_book_update (
    .clk              (clk),
    .rst              (rst),
    .upd_take         (upd_take),
    .upd_data         (upd_data),
    .upd_busy         (upd_busy),
    .occupied         (occupied),
    .level_set        (level_set),
    .level_set_idx    (level_set_idx),
    .level_clr        (update_level_clr),
    .level_clr_idx    (update_level_clr_idx),
    .free_any         (free_any),
    .free_first       (free_first),
    .row_alloc        (row_alloc),
    .row_free         (update_row_free),
    .row_free_idx     (update_row_free_idx),
    .lvl_en           (update_lvl_en),
    .lvl_we           (update_lvl_we),
    .lvl_addr         (update_lvl_addr),
    .lvl_wdata        (update_lvl_wdata),
    .lvl_rdata        (lvl_rdata),
    .hdr_rd_en        (update_hdr_rd_en),
    .hdr_rd_addr      (update_hdr_rd_addr),
    .hdr_rdata        (hdr_rdata),
    .hdr_wr_en        (update_hdr_wr_en),
    .hdr_wr_addr      (update_hdr_wr_addr),
    .hdr_wr_data      (update_hdr_wr_data),
    .bank_rd_en       (update_bank_rd_en),
    .bank_rd_addr     (update_bank_rd_addr),
    .bank_rdata       (bank_rdata),
    .bank_wr_en       (update_bank_wr_en),
    .bank_wr_addr     (update_bank_wr_addr),
    .bank_wr_data     (update_bank_wr_data),
    .evt_add_zero     (evt_add_zero),
    .evt_add_overflow (evt_add_overflow),
    .evt_add_no_row   (evt_add_no_row),
    .evt_cancel_miss  (evt_cancel_miss)
  );

  // Merge the book map requests. Only a row allocation and a row free on
  // different rows ever meet, so each index is qualified by its own request.
  assign level_clr = control_level_clr | update_level_clr;
  assign level_clr_idx = ({7{control_level_clr}} & control_level_clr_idx) | ({7{update_level_clr}} & update_level_clr_idx);
  assign row_free = pipe_row_free | update_row_free;
  assign row_free_idx = ({7{pipe_row_free}} & pipe_row_free_idx) | ({7{update_row_free}} & update_row_free_idx);

  pra_book_map u_book_map (
    .clk           (clk),
    .rst           (rst),
    .occupied      (occupied),
    .level_set     (level_set),
    .level_set_idx (level_set_idx),
    .level_clr     (level_clr),
    .level_clr_idx (level_clr_idx),
    .free_any      (free_any),
    .free_first    (free_first),
    .free_count    (free_count),
    .row_alloc     (row_alloc),
    .row_free      (row_free),
    .row_free_idx  (row_free_idx)
  );

  // Hand every memory port to the update unit while it runs
  always_comb begin
    if (upd_busy) begin
      bank_rd_en = {LANES{update_bank_rd_en}};
      bank_rd_addr = update_bank_rd_addr;
      bank_wr_en = update_bank_wr_en;
      bank_wr_addr = update_bank_wr_addr;
      bank_wr_data = update_bank_wr_data;
      hdr_rd_en = update_hdr_rd_en;
      hdr_rd_addr = update_hdr_rd_addr;
      hdr_wr_en = update_hdr_wr_en;
      hdr_wr_addr = update_hdr_wr_addr;
      hdr_wr_data = update_hdr_wr_data;
      lvl_en = update_lvl_en;
      lvl_we = update_lvl_we;
      lvl_addr = update_lvl_addr;
      lvl_wdata = update_lvl_wdata;
    end else begin
      bank_rd_en = control_bank_rd_en;
      bank_rd_addr = control_bank_rd_addr;
      bank_wr_en = {LANES{pipe_bank_wr_en}};
      bank_wr_addr = pipe_bank_wr_addr;
      bank_wr_data = pipe_bank_wr_data;
      hdr_rd_en = control_hdr_rd_en;
      hdr_rd_addr = control_hdr_rd_addr;
      hdr_wr_en = pipe_hdr_wr_en;
      hdr_wr_addr = pipe_hdr_wr_addr;
      hdr_wr_data = pipe_hdr_wr_data;
      lvl_en = control_lvl_en;
      lvl_we = control_lvl_we;
      lvl_addr = control_lvl_addr;
      lvl_wdata = control_lvl_wdata;
    end
  end

  // Order banks, one per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_bank
    pra_bank_mem u_bank (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .rd_en   (bank_rd_en[lane]),
      .rd_addr (bank_rd_addr),
      .rd_data (bank_rdata[lane]),
      .wr_en   (bank_wr_en[lane]),
      .wr_addr (bank_wr_addr),
      .wr_data (bank_wr_data[lane])
    );
  end

  pra_bank_mem u_header (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .rd_en   (hdr_rd_en),
    .rd_addr (hdr_rd_addr),
    .rd_data (hdr_rdata),
    .wr_en   (hdr_wr_en),
    .wr_addr (hdr_wr_addr),
    .wr_data (hdr_wr_data)
  );

  pra_level_mem u_level (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .en      (lvl_en),
    .we      (lvl_we),
    .addr    (lvl_addr),
    .wdata   (lvl_wdata),
    .rdata   (lvl_rdata)
  );

  pra_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk              (clk),
    .rst              (rst),
    .xfer_req         (xfer_req),
    .xfer_addr        (xfer_addr),
    .xfer_write       (xfer_write),
    .xfer_wdata       (xfer_wdata),
    .xfer_ack         (xfer_ack),
    .xfer_rdata       (xfer_rdata),
    .core_reset       (core_reset),
    .evt_add_zero     (evt_add_zero),
    .evt_add_overflow (evt_add_overflow),
    .evt_add_no_row   (evt_add_no_row),
    .evt_cancel_miss  (evt_cancel_miss),
    .free_count       (free_count),
    .profiles         (profiles)
  );

  pra_apb_slave u_apb_slave (
    .apb_clk     (apb_clk),
    .apb_rst     (apb_rst),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .xfer_req    (xfer_req),
    .xfer_addr   (xfer_addr),
    .xfer_write  (xfer_write),
    .xfer_wdata  (xfer_wdata),
    .xfer_ack    (xfer_ack),
    .xfer_rdata  (xfer_rdata),
    .core_reset  (core_reset)
  );

  // Scan chains are stitched in layout
  assign scan_out = '0;

endmodule
