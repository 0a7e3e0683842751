// Survivor write-back

module pra_writeback
  import pra_pkg::*;
#(
  parameter int LANES = 7
) (
  input  logic                          clk,
  input  logic                          rst,

  // Pass
  input  logic                          pass_start,
  input  logic [6:0]                    pass_level,
  output logic                          pass_done,
  output logic [23:0]                   pass_alloc,
  output logic [23:0]                   pass_alloc_lmm,
  output logic                          pass_head_valid,
  output logic [6:0]                    pass_head,
  output logic [6:0]                    pass_tail,

  // Row from the clip, valid in cycle I+7
  input  logic                          row_valid,
  input  logic [6:0]                    row_addr,
  input  logic                          row_last,
  input  logic [LANES-1:0][15:0]        order_handle,
  input  logic [LANES-1:0]              order_lmm,
  input  logic [LANES-1:0][15:0]        remainder,
  input  logic [LANES-1:0][15:0]        prorata,
  input  logic [LANES-1:0][15:0]        allocation,

  // Memories and free rows
  output logic                          bank_wr_en,
  output logic [6:0]                    bank_wr_addr,
  output logic [LANES-1:0][63:0]        bank_wr_data,
  output logic                          hdr_wr_en,
  output logic [6:0]                    hdr_wr_addr,
  output logic [63:0]                   hdr_wr_data,
  output logic                          row_free,
  output logic [6:0]                    row_free_idx
);

  localparam int COUNT_W = $clog2(LANES + 1);
  localparam int WORD_W = 33;
  localparam int HEADER_W = HDR_SUM_LSB + HDR_SUM_W;

  // Row after the rest is known
  logic                             rest_valid;
  logic [6:0]                       rest_addr;
  logic                             rest_last;
  logic [LANES-1:0]                 survivor;
  logic [LANES-1:0][WORD_W-1:0]     rest_word;
  logic [LANES-1:0][15:0]           rest_allocation;
  logic [LANES-1:0]                 rest_lmm;

  // Row being built
  logic                             pending_valid;
  logic [6:0]                       pending_addr;
  logic [COUNT_W-1:0]               pending_count;
  logic [LANES-1:0][WORD_W-1:0]     pending_word;

  // Merge
  logic [LANES-1:0][COUNT_W-1:0]    rank;
  logic [COUNT_W-1:0]               survivor_count;
  logic                             fits;
  logic [COUNT_W-1:0]               offset;
  logic [LANES-1:0][WORD_W-1:0]     placed_word;
  logic [LANES-1:0][WORD_W-1:0]     merged_word;

  // Writes
  logic                             flush;
  logic                             write_pending;
  logic                             write_last;
  logic [6:0]                       write_link;
  logic [18:0]                      pending_sum;
  logic [HEADER_W-1:0]              header_word;
  logic [LANES-1:0][WORD_W-1:0]     write_word;
  logic [HEADER_W-1:0]              write_header;
  logic                             done_after_write;

  // Pass sums
  logic [23:0]                      alloc_total;
  logic [23:0]                      alloc_lmm_total;
  logic                             row_alloc_valid;
  logic [23:0]                      row_alloc;
  logic [23:0]                      row_alloc_lmm;

  // Work out what is left of each order
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      rest_word[lane] <= {order_lmm[lane], 16'(remainder[lane] - prorata[lane]), order_handle[lane]};
      survivor[lane] <= remainder[lane] != prorata[lane];
      rest_allocation[lane] <= allocation[lane];
      rest_lmm[lane] <= order_lmm[lane];
    end
    rest_addr <= row_addr;
    rest_last <= row_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rest_valid <= 1'b0;
    end else begin
      rest_valid <= row_valid;
    end
  end

  // Rank the survivors
  always_comb begin
    survivor_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      rank[lane] = survivor_count;
      survivor_count = survivor_count + COUNT_W'(survivor[lane]);
    end
  end

  // Append the survivors to the pending row when they fit
  assign fits = pending_valid
                && ((COUNT_W+1)'(pending_count) + (COUNT_W+1)'(survivor_count) <= (COUNT_W+1)'(LANES));
  assign offset = fits ? pending_count : '0;

  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      placed_word[slot] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (survivor[lane] && offset + rank[lane] == COUNT_W'(slot)) begin
          placed_word[slot] = placed_word[slot] | rest_word[lane];
        end
      end
      if (fits && COUNT_W'(slot) < pending_count) begin
        merged_word[slot] = pending_word[slot];
      end else begin
        merged_word[slot] = placed_word[slot];
      end
    end
  end

  // Write the pending row when the next survivors do not fit, or at the end
  assign write_pending = (rest_valid && survivor_count != '0 && pending_valid && !fits)
                         || (flush && pending_valid);
  assign write_last = flush;
  assign write_link = flush ? 7'd0 : rest_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else if (pass_start || flush) begin
      pending_valid <= 1'b0;
    end else if (rest_valid && survivor_count != '0) begin
      pending_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rest_valid && survivor_count != '0) begin
      pending_word <= merged_word;
      if (fits) begin
        pending_count <= pending_count + survivor_count;
      end else begin
        pending_addr <= rest_addr;
        pending_count <= survivor_count;
      end
    end
  end

  // Drive the bank and header writes
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_wr_en <= 1'b0;
      hdr_wr_en <= 1'b0;
    end else begin
      bank_wr_en <= write_pending;
      hdr_wr_en <= write_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (write_pending) begin
      bank_wr_addr <= pending_addr;
      hdr_wr_addr <= pending_addr;
      write_word <= pending_word;
      write_header <= header_word;
    end
  end

  // Spread the words over the bank and header fields
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      bank_wr_data[lane] = '0;
      bank_wr_data[lane][BANK_HANDLE_LSB +: 16] = write_word[lane][15:0];
      bank_wr_data[lane][BANK_QTY_LSB +: 16] = write_word[lane][31:16];
      bank_wr_data[lane][BANK_LMM_BIT] = write_word[lane][32];
    end
    hdr_wr_data = 64'(write_header);
  end

  // Build the header word
  always_comb begin
    pending_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      pending_sum = pending_sum + 19'(pending_word[lane][31:16]);
    end
    header_word = '0;
    header_word[HDR_LEVEL_LSB +: 7] = pass_level;
    header_word[HDR_LINK_LSB +: 7] = write_link;
    header_word[HDR_LAST_BIT] = write_last;
    header_word[HDR_MASK_LSB +: 8] = 8'((9'd1 << pending_count) - 9'd1);
    header_word[HDR_SUM_LSB +: HDR_SUM_W] = pending_sum;
  end

  // Free rows that keep nothing
  always_ff @(posedge clk) begin
    if (rst) begin
      row_free <= 1'b0;
    end else begin
      row_free <= rest_valid && (survivor_count == '0 || fits);
    end
  end

  always_ff @(posedge clk) begin
    row_free_idx <= rest_addr;
  end

  // Add up the row, then the pass
  always_comb begin
    alloc_total = '0;
    alloc_lmm_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      alloc_total = alloc_total + 24'(rest_allocation[lane]);
      alloc_lmm_total = alloc_lmm_total + (rest_lmm[lane] ? 24'(rest_allocation[lane]) : 24'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_alloc_valid <= 1'b0;
    end else begin
      row_alloc_valid <= rest_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_alloc <= alloc_total;
    row_alloc_lmm <= alloc_lmm_total;
    if (pass_start) begin
      pass_alloc <= '0;
      pass_alloc_lmm <= '0;
    end else if (row_alloc_valid) begin
      pass_alloc <= pass_alloc + row_alloc;
      pass_alloc_lmm <= pass_alloc_lmm + row_alloc_lmm;
    end
  end

  // Note the first and last rows written
  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      pass_head_valid <= 1'b0;
    end else if (rest_valid && survivor_count != '0 && !pending_valid && !pass_head_valid) begin
      pass_head_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rest_valid && survivor_count != '0 && !pending_valid && !pass_head_valid) begin
      pass_head <= rest_addr;
    end
    if (flush) begin
      pass_tail <= pending_addr;
    end
  end

  // Close the pass a cycle after the last write lands
  always_ff @(posedge clk) begin
    if (rst) begin
      flush <= 1'b0;
      done_after_write <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      flush <= rest_valid && rest_last;
      done_after_write <= flush && pending_valid;
      pass_done <= (flush && !pending_valid) || done_after_write;
    end
  end

endmodule
