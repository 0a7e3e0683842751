// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int REPORTED_ERRORS = 5;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  // Hold scan_in unknown until the pattern starts, so that the first known output comes one chain length after it
  logic [7:0] scan_in = 'x;
  logic [7:0] scan_out;

  int chain_length [CHAINS];
  bit chain_invert [CHAINS];
  int first_known [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  bit pattern [CHAINS][$];
  int longest = 0;

  // Both clocks shift at 100 MHz, with the resets held inactive
  always #5 clk = ~clk;
  always #5 apb_clk = ~apb_clk;

  portolan_pra dut (
    .clk(clk),
    .rst_n(1'b1),
    .apb_clk(apb_clk),
    .apb_rst_n(1'b1),
    .agg_valid(1'b0),
    .agg_ready(),
    .agg_data(128'h0),
    .upd_valid(1'b0),
    .upd_ready(),
    .upd_data(96'h0),
    .fill_valid(),
    .fill_ready(1'b0),
    .fill_data(),
    .fill_level(),
    .fill_last(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h0),
    .apb_pwdata(32'h0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Fill a chain's pattern: alternating bits, a walking one, a walking zero, then pseudo-random bits
  task automatic fill_pattern(int chain);
    logic [15:0] state = 16'hace1 ^ 16'(chain * 16'h1f35);
    for (int index = 0; index < chain_length[chain] + MARGIN; index++) begin
      if (index < 16) pattern[chain].push_back(index[0] == 1'b0);
      else if (index < 32) pattern[chain].push_back(index == 16);
      else if (index < 48) pattern[chain].push_back(index != 32);
      else begin
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        pattern[chain].push_back(state[0]);
      end
    end
  endtask

  initial begin
    int cycles;

    // Read the chains that the netlist trace found
    for (int chain = 0; chain < CHAINS; chain++) begin
      int invert;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain]) ||
          !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), invert)) begin
        $error("scan_shift: FAIL (no length or polarity for chain %0d)", chain);
        $finish;
      end
      chain_invert[chain] = invert != 0;
      first_known[chain] = -1;
      if (chain_length[chain] > longest) longest = chain_length[chain];
      fill_pattern(chain);
      $display("scan_shift: chain %0d has %0d flops and %s", chain, chain_length[chain],
               chain_invert[chain] ? "inverts" : "does not invert");
    end
    cycles = 2 * longest + MARGIN + 1;
    $display("scan_shift: shifting %0d cycles with scan_en and test_mode high", cycles);

    // Sample each output, then present the next bit, on every falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = cycle - chain_length[chain];
        logic expected;
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = cycle;
        if (index >= 0 && index < pattern[chain].size()) begin
          expected = pattern[chain][index] ^ chain_invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= REPORTED_ERRORS)
              $display("scan_shift: chain %0d bit %0d at cycle %0d: scan_out %b, expected %b",
                       chain, index, cycle, scan_out[chain], expected);
          end
        end
        scan_in[chain] = cycle < pattern[chain].size() ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % 500 == 0) $display("scan_shift: cycle %0d of %0d", cycle, cycles);
    end

    // Judge every chain
    begin
      automatic int failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic bit good = errors[chain] == 0 && checked[chain] == pattern[chain].size() &&
                             first_known[chain] == chain_length[chain];
        $display("scan_shift: chain %0d: %0d of %0d bits out after %0d cycles, first known output %s: %s",
                 chain, checked[chain] - errors[chain], pattern[chain].size(), chain_length[chain],
                 first_known[chain] < 0 ? "never" : $sformatf("at cycle %0d", first_known[chain]),
                 good ? "ok" : "wrong");
        if (!good) failed++;
      end
      if (failed == 0) $display("scan_shift: PASS (%0d chains shift their patterns through)", CHAINS);
      else $error("scan_shift: FAIL (%0d of %0d chains)", failed, CHAINS);
    end
    $finish;
  end

endmodule
