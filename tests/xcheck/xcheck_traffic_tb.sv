// Four-state check with traffic

`timescale 1ns / 1ps

`ifndef XCHECK_DUT
`define XCHECK_DUT portolan_pra
`endif

module xcheck_traffic_tb;

  localparam int WAIT_LIMIT = 400;
  localparam real APB_HALF_NS = 5.0;
  localparam bit [11:0] ADDRESS_CONTROL = 12'h11C;
  localparam bit [11:0] ADDRESS_PROF_MIX_0 = 12'h004;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic agg_valid = 1'b0;
  logic agg_ready;
  logic [127:0] agg_data = '0;
  logic upd_valid = 1'b0;
  logic upd_ready;
  logic [95:0] upd_data = '0;
  logic fill_valid;
  logic [255:0] fill_data;
  logic [6:0] fill_level;
  logic fill_last;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [7:0] scan_out;

  real period_ns = 1.2412;
  bit judging = 1'b0;
  string phase = "in reset";
  int checked_cycles = 0;
  int unknown_cycles = 0;
  int unknown_reads = 0;
  int missed_steps = 0;
  int fill_beats = 0;

  `XCHECK_DUT dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .agg_valid(agg_valid),
    .agg_ready(agg_ready),
    .agg_data(agg_data),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_data(upd_data),
    .fill_valid(fill_valid),
    .fill_ready(1'b1),
    .fill_data(fill_data),
    .fill_level(fill_level),
    .fill_last(fill_last),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Run clk with halves of whole picoseconds
  initial begin
    real half_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    #(0.3);
    forever begin
      clk = 1'b1;
      #(half_ns);
      clk = 1'b0;
      #(half_ns);
    end
  end

  // Start apb_clk an odd number of picoseconds off clk's rising edges, so that no rising edges of the two meet
  initial begin
    #(2.501);
    forever begin
      apb_clk = 1'b1;
      #(APB_HALF_NS);
      apb_clk = 1'b0;
      #(APB_HALF_NS);
    end
  end

  // Report every sampled cycle with a control output that is not 0 or 1. scan_out is left out, since the chains'
  // flops have no reset.
  always @(negedge clk) begin
    if (judging) begin
      checked_cycles++;
      if ($isunknown({agg_ready, upd_ready, fill_valid, fill_last, apb_pready, apb_pslverr})) begin
        unknown_cycles++;
        if (unknown_cycles <= 8)
          $display("xcheck_traffic: %s at %0.3f ns: agg_ready %b upd_ready %b fill_valid %b fill_last %b apb_pready %b apb_pslverr %b",
                   phase, $realtime, agg_ready, upd_ready, fill_valid, fill_last, apb_pready, apb_pslverr);
      end
      if (fill_valid === 1'b1) fill_beats++;
    end
  end

  function automatic void missed(string what);
    missed_steps++;
    $display("xcheck_traffic: %s: %s did not happen within %0d cycles", phase, what, WAIT_LIMIT);
  endfunction

  // Make an APB transfer, driven on the falling edge. It ends at the rising edge after apb_pready is seen high.
  task automatic apb_transfer(bit write, bit [11:0] address, bit [31:0] data, string what);
    int cycles = 0;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    do begin
      @(negedge apb_clk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < WAIT_LIMIT);
    if (apb_pready !== 1'b1) missed($sformatf("the end of the %s", what));
    if (!write) begin
      if ($isunknown(apb_prdata)) begin
        unknown_reads++;
        $display("xcheck_traffic: %s: %s gave apb_prdata %h", phase, what, apb_prdata);
      end else begin
        $display("xcheck_traffic: %s reads %08h", what, apb_prdata);
      end
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Offer a beat on a valid/ready port, driven on the falling edge. It is taken at the rising edge after ready is
  // seen high.
  task automatic offer_update(bit [95:0] data);
    int cycles = 0;
    @(negedge clk);
    upd_valid = 1'b1;
    upd_data = data;
    do begin
      @(negedge clk);
      cycles++;
    end while (upd_ready !== 1'b1 && cycles < WAIT_LIMIT);
    if (upd_ready !== 1'b1) missed("the update's acceptance");
    @(negedge clk);
    upd_valid = 1'b0;
  endtask

  task automatic raise_aggressor(bit [31:0] id, int qty, int level);
    @(negedge clk);
    agg_valid = 1'b1;
    agg_data = '0;
    agg_data[31:0] = id;
    agg_data[55:32] = 24'(qty);
    agg_data[62:56] = 7'(level);
    agg_data[69:63] = 7'(level);
  endtask

  task automatic wait_aggressor_taken();
    int cycles = 0;
    while (agg_ready !== 1'b1 && cycles < WAIT_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (agg_ready !== 1'b1) missed("the aggressor's acceptance");
    @(negedge clk);
    agg_valid = 1'b0;
  endtask

  task automatic wait_last_fill();
    int cycles = 0;
    while (!(fill_valid === 1'b1 && fill_last === 1'b1) && cycles < WAIT_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (!(fill_valid === 1'b1 && fill_last === 1'b1)) missed("the aggressor's last fill");
    @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    $display("xcheck_traffic: both resets low for 60 ns, clk %0.4f ns", period_ns);
    #(40.0);
    judging = 1'b1;
    #(20.0);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    phase = "after reset";

    // Wait out the three apb_clk cycles in which a transfer may be refused
    #(50.0);

    // Read CONTROL and a profile before any write, so that their reset state reaches apb_prdata
    $display("xcheck_traffic: reading CONTROL and PROF_MIX[0]");
    apb_transfer(1'b0, ADDRESS_CONTROL, 32'h0, "read of CONTROL");
    apb_transfer(1'b0, ADDRESS_PROF_MIX_0, 32'h0, "read of PROF_MIX[0]");

    // Add an order, then offer an aggressor alone with HALT as the reset left it
    $display("xcheck_traffic: adding an order and offering an aggressor");
    offer_update({32'h0, 16'd10, 16'h0001, 16'h0000, 1'b0, 7'd5, 8'h00});
    wait_cycles(20);
    raise_aggressor(32'hA001, 4, 5);
    wait_aggressor_taken();
    wait_last_fill();

    // Set HALT, hold an aggressor under it, read CONTROL back and clear it
    $display("xcheck_traffic: writing CONTROL with an aggressor held");
    apb_transfer(1'b1, ADDRESS_CONTROL, 32'h1, "write of HALT 1");
    raise_aggressor(32'hA002, 3, 5);
    wait_cycles(40);
    apb_transfer(1'b0, ADDRESS_CONTROL, 32'h0, "read of CONTROL under the halt");
    apb_transfer(1'b1, ADDRESS_CONTROL, 32'h0, "write of HALT 0");
    wait_aggressor_taken();
    wait_last_fill();
    apb_transfer(1'b0, ADDRESS_PROF_MIX_0, 32'h0, "read of PROF_MIX[0] after the halt");
    wait_cycles(40);
    judging = 1'b0;

    $display("xcheck_traffic: %0d cycles checked, %0d fill beats seen", checked_cycles, fill_beats);
    if (unknown_cycles == 0 && unknown_reads == 0 && missed_steps == 0)
      $display("XCHECK_TRAFFIC PASS: no unknown control output in %0d cycles after both resets, with an aggressor, an update and CONTROL and profile accesses",
               checked_cycles);
    else
      $display("XCHECK_TRAFFIC FAIL: %0d cycles with an unknown control output, %0d reads with unknown data, %0d steps that did not happen",
               unknown_cycles, unknown_reads, missed_steps);
    $finish;
  end

endmodule
