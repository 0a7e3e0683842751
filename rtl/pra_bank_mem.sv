// Order bank and row header memory

module pra_bank_mem (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);

  logic read_clk;
  logic write_clk;

  // Gate each port clock, open in reset
  pra_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en | rst),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  pra_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en | rst),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out (rd_data),
    .wdata_in  (wr_data),
    .raddr_in  (rd_addr),
    .waddr_in  (wr_addr),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (wr_en),
    .ren_in    (rd_en),
    .wclk      (write_clk),
    .rclk      (read_clk)
  );

endmodule
