// Register lockstep bench

module regs_lockstep_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pra_pkg::*;

  localparam int LANES = 8;
  localparam int RESET_PHASE_END = 40000;
  localparam int QUIET_PHASE_END = 280000;
  localparam int REPORT_EVERY = 40000;

  // Shared inputs
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic xfer_req = 1'b0;
  logic [5:0] xfer_addr = '0;
  logic xfer_write = 1'b0;
  logic [31:0] xfer_wdata = '0;
  logic evt_add_zero = 1'b0;
  logic evt_add_overflow = 1'b0;
  logic evt_add_no_row = 1'b0;
  logic evt_cancel_miss = 1'b0;
  logic evt_row_sum_error = 1'b0;
  logic [8:0] free_count_in = '0;
  logic level_set = 1'b0;
  logic [6:0] level_set_idx = '0;
  logic level_clr = 1'b0;
  logic [6:0] level_clr_idx = '0;
  logic row_alloc = 1'b0;
  logic row_free = 1'b0;
  logic [6:0] row_free_idx = '0;

  // Outputs of each side
  logic xfer_ack_recovered, xfer_ack_reference;
  logic [31:0] xfer_rdata_recovered, xfer_rdata_reference;
  logic core_reset_recovered, core_reset_reference;
  logic [PROFILES*PROF_W-1:0] profiles_recovered, profiles_reference;
  logic [127:0] occupied_recovered, occupied_reference;
  logic free_any_recovered, free_any_reference;
  logic [6:0] free_first_recovered, free_first_reference;
  logic [8:0] free_count_recovered, free_count_reference;

  always #1 clk = ~clk;

  // Recovered modules, with scan held off
  pra_regs #(
    .LANES (LANES)
  ) u_regs_recovered (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .xfer_req          (xfer_req),
    .xfer_addr         (xfer_addr),
    .xfer_write        (xfer_write),
    .xfer_wdata        (xfer_wdata),
    .xfer_ack          (xfer_ack_recovered),
    .xfer_rdata        (xfer_rdata_recovered),
    .core_reset        (core_reset_recovered),
    .evt_add_zero      (evt_add_zero),
    .evt_add_overflow  (evt_add_overflow),
    .evt_add_no_row    (evt_add_no_row),
    .evt_cancel_miss   (evt_cancel_miss),
    .evt_row_sum_error (evt_row_sum_error),
    .free_count        (free_count_in),
    .profiles          (profiles_recovered)
  );

  pra_book_map u_map_recovered (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .occupied      (occupied_recovered),
    .level_set     (level_set),
    .level_set_idx (level_set_idx),
    .level_clr     (level_clr),
    .level_clr_idx (level_clr_idx),
    .free_any      (free_any_recovered),
    .free_first    (free_first_recovered),
    .free_count    (free_count_recovered),
    .row_alloc     (row_alloc),
    .row_free      (row_free),
    .row_free_idx  (row_free_idx)
  );

  // Release 2.0's modules
  pra_regs_reference #(
    .LANES (LANES)
  ) u_regs_reference (
    .clk               (clk),
    .rst               (rst),
    .xfer_req          (xfer_req),
    .xfer_addr         (xfer_addr),
    .xfer_write        (xfer_write),
    .xfer_wdata        (xfer_wdata),
    .xfer_ack          (xfer_ack_reference),
    .xfer_rdata        (xfer_rdata_reference),
    .core_reset        (core_reset_reference),
    .evt_add_zero      (evt_add_zero),
    .evt_add_overflow  (evt_add_overflow),
    .evt_add_no_row    (evt_add_no_row),
    .evt_cancel_miss   (evt_cancel_miss),
    .evt_row_sum_error (evt_row_sum_error),
    .free_count        (free_count_in),
    .profiles          (profiles_reference)
  );

  pra_book_map_reference u_map_reference (
    .clk           (clk),
    .rst           (rst),
    .occupied      (occupied_reference),
    .level_set     (level_set),
    .level_set_idx (level_set_idx),
    .level_clr     (level_clr),
    .level_clr_idx (level_clr_idx),
    .free_any      (free_any_reference),
    .free_first    (free_first_reference),
    .free_count    (free_count_reference),
    .row_alloc     (row_alloc),
    .row_free      (row_free),
    .row_free_idx  (row_free_idx)
  );

  int unsigned cycles = 320000;
  int unsigned max_failures = 10;
  int unsigned cycle;
  int unsigned comparisons;
  int unsigned failures;
  int unsigned resets;
  int unsigned reset_left;
  int unsigned profile_writes;
  int unsigned row_sum_events;
  int unsigned low_wraps;
  int unsigned high_carries;
  int unsigned level_sets;
  int unsigned level_clears;
  int unsigned row_allocs;
  int unsigned row_frees;
  logic [15:0] last_high;

  // Compare one register or output of both sides, four-state
  `define COMPARE(scope, name) \
    comparisons++; \
    if (u_``scope``_recovered.name !== u_``scope``_reference.name) \
      difference(`"scope.name`", $sformatf("%h", u_``scope``_reference.name), $sformatf("%h", u_``scope``_recovered.name));

  function automatic void difference(string name, string reference, string recovered);
    failures++;
    if (failures <= max_failures) begin
      $display("lockstep: cycle %0d: %s is %s in release 2.0 and %s in the recovered module", cycle, name, reference,
               recovered);
    end
  endfunction

  task automatic compare_all();
    // Outputs
    `COMPARE(regs, xfer_ack)
    `COMPARE(regs, xfer_rdata)
    `COMPARE(regs, core_reset)
    `COMPARE(regs, profiles)
    `COMPARE(map, occupied)
    `COMPARE(map, free_any)
    `COMPARE(map, free_first)
    `COMPARE(map, free_count)

    // Handshake and held access
    `COMPARE(regs, state)
    `COMPARE(regs, u_request_sync.sync_stage1)
    `COMPARE(regs, u_request_sync.sync_stage2)
    `COMPARE(regs, cmd_addr)
    `COMPARE(regs, cmd_write)
    `COMPARE(regs, cmd_wdata)

    // Profiles and the held PROF_TOP words
    `COMPARE(regs, top_enable)
    `COMPARE(regs, top_cap)
    `COMPARE(regs, held_top_enable)
    `COMPARE(regs, held_top_cap)
    `COMPARE(regs, lmm_pct)
    `COMPARE(regs, fifo_pct)
    `COMPARE(regs, min_alloc)

    // Event counters and both halves of the row-sum count
    `COMPARE(regs, count_add_no_row)
    `COMPARE(regs, count_add_overflow)
    `COMPARE(regs, count_cancel_miss)
    `COMPARE(regs, count_add_zero)
    `COMPARE(regs, row_sum_error_low)
    `COMPARE(regs, row_sum_error_high)
    `COMPARE(regs, row_sum_error_low_full)

    // Free row bitmap
    `COMPARE(map, free)
  endtask

  // Count what the run reached, on release 2.0's side
  task automatic count_coverage();
    if (rst) begin
      return;
    end
    if (u_regs_reference.profile_write) profile_writes++;
    if (evt_row_sum_error) row_sum_events++;
    if (evt_row_sum_error && u_regs_reference.row_sum_error_low == 16'hFFFF) low_wraps++;
    if (u_regs_reference.row_sum_error_high != last_high) high_carries++;
    if (level_set) level_sets++;
    if (level_clr) level_clears++;
    if (row_alloc) row_allocs++;
    if (row_free) row_frees++;
  endtask

  // Draw the next cycle's inputs
  task automatic drive();
    bit reset_phase;
    reset_phase = cycle < RESET_PHASE_END || cycle >= QUIET_PHASE_END;

    // Resets of one to four cycles, none in the quiet phase, so that the row-sum count wraps and carries
    if (reset_left == 0 && reset_phase && $urandom_range(999) == 0) begin
      reset_left = 1 + $urandom_range(3);
      resets++;
    end
    rst = reset_left > 0 || cycle < 3;
    if (reset_left > 0) reset_left--;

    // Transfers with random addresses and writes
    if ($urandom_range(3) == 0) xfer_req = ~xfer_req;
    if (!xfer_req) begin
      xfer_addr = 6'($urandom);
      xfer_write = 1'($urandom);
      xfer_wdata = $urandom;
    end

    // Events, the row-sum event nearly every cycle in the quiet phase
    evt_add_zero = $urandom_range(1);
    evt_add_overflow = $urandom_range(1);
    evt_add_no_row = $urandom_range(1);
    evt_cancel_miss = $urandom_range(1);
    evt_row_sum_error = reset_phase ? 1'($urandom_range(1)) : $urandom_range(15) != 0;
    free_count_in = 9'($urandom);

    // Set and clear levels, take and return rows
    level_set = $urandom_range(2) == 0;
    level_set_idx = 7'($urandom);
    level_clr = $urandom_range(2) == 0;
    level_clr_idx = $urandom_range(3) == 0 ? level_set_idx : 7'($urandom);
    row_alloc = $urandom_range(2) == 0;
    row_free = $urandom_range(2) == 0;
    row_free_idx = 7'($urandom);
  endtask

  // Fail on a coverage figure that the run did not reach
  function automatic bit reached(string what, int unsigned count, int unsigned least);
    if (count >= least) return 1'b1;
    $display("lockstep: FAIL, the run reached %0d %s, fewer than %0d", count, what, least);
    return 1'b0;
  endfunction

  initial begin
    bit complete;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("max_failures=%d", max_failures));
    $display("lockstep: pra_regs (LANES = %0d) and pra_book_map against release 2.0's, %0d cycles of random inputs",
             LANES, cycles);
    $display("lockstep: this is a simulation, not a proof");

    // Compare at the falling edge, then drive the next inputs
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        compare_all();
        count_coverage();
      end
      last_high = u_regs_reference.row_sum_error_high;
      drive();
      if (cycle % REPORT_EVERY == 0 && cycle > 0) begin
        $display("lockstep: cycle %0d, %0d resets, %0d profile writes, row-sum count %h_%h, %0d differences", cycle,
                 resets, profile_writes, u_regs_reference.row_sum_error_high, u_regs_reference.row_sum_error_low,
                 failures);
      end
    end

    $display("lockstep: %0d cycles, %0d comparisons, %0d resets, %0d profile writes", cycles, comparisons, resets,
             profile_writes);
    $display("lockstep: %0d row-sum events, %0d wraps of the low half, %0d carries into the high half", row_sum_events,
             low_wraps, high_carries);
    $display("lockstep: %0d level sets, %0d level clears, %0d row allocations, %0d row returns", level_sets,
             level_clears, row_allocs, row_frees);

    // Check that the run reached what it is meant to
    complete = 1'b1;
    complete &= reached("cycles", cycles, 300000);
    complete &= reached("resets", resets, 20);
    complete &= reached("profile writes", profile_writes, 1000);
    complete &= reached("wraps of the low half", low_wraps, 2);
    complete &= reached("carries into the high half", high_carries, 2);
    complete &= reached("level sets", level_sets, 1000);
    complete &= reached("level clears", level_clears, 1000);
    complete &= reached("row allocations", row_allocs, 1000);
    complete &= reached("row returns", row_frees, 1000);

    if (failures > 0) begin
      $display("LOCKSTEP FAIL: %0d of %0d comparisons differ (simulation, not a proof)", failures, comparisons);
      $fatal(1, "lockstep: registers differ");
    end
    if (!complete) begin
      $display("LOCKSTEP FAIL: the run fell short of its coverage (simulation, not a proof)");
      $fatal(1, "lockstep: coverage short");
    end
    $display("LOCKSTEP PASS: every output and register equal in every cycle (simulation, not a proof)");
    $finish;
  end

endmodule
