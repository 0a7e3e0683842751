// Level table memory

module pra_level_mem (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;

  // Gate the macro clock, open in reset
  pra_clock_gate u_gate (
    .clk         (clk),
    .enable      (en | rst),
    .test_enable (scan_en),
    .gclk        (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .rd_out  (rdata),
    .wd_in   (wdata),
    .addr_in (addr),
    .we_in   (we),
    .ce_in   (en),
    .clk     (macro_clk)
  );

endmodule
