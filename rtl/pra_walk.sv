// Row walk

module pra_walk #(
  parameter int LANES = 7
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic [6:0]       start_row,
  input  logic             row_credit,
  input  logic [63:0]      hdr_rdata,
  output logic             hdr_rd_en,
  output logic [6:0]       hdr_rd_addr,
  output logic             active,
  output logic             row_issue,
  output logic [6:0]       row_addr,
  output logic             row_first,
  output logic             row_last,
  output logic [LANES-1:0] row_mask
);

  import pra_pkg::*;

  logic [6:0] link;

  // Decode the current row's header
  assign link = hdr_rdata[HDR_LINK_LSB +: 7];
  assign row_last = hdr_rdata[HDR_LAST_BIT];
  assign row_mask = hdr_rdata[HDR_MASK_LSB +: LANES];

  assign row_issue = active && row_credit;

  // Read the next row's header while this row issues. A held row reads its
  // own header again, since the macro output is not kept while its read
  // enable is low.
  assign hdr_rd_en = start || (active && !(row_credit && row_last));

  always_comb begin
    if (active && row_credit) begin
      hdr_rd_addr = link;
    end else if (active) begin
      hdr_rd_addr = row_addr;
    end else begin
      hdr_rd_addr = start_row;
    end
  end

  // Follow the links
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (row_issue && row_last) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      row_addr <= start_row;
      row_first <= 1'b1;
    end else if (row_issue) begin
      row_addr <= link;
      row_first <= 1'b0;
    end
  end

endmodule
