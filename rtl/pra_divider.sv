// Shared ratio divider

module pra_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [23:0] num_first,
  input  logic [23:0] den_first,
  input  logic [23:0] num_second,
  input  logic [23:0] den_second,
  output logic        done,
  output logic [16:0] ratio_second,
  output logic [16:0] ratio_sum
);

  localparam logic [16:0] WHOLE = 17'h10000;

  // Take one radix-4 step, digit above remainder
  function automatic logic [25:0] divide_step(
    input logic [23:0] remainder,
    input logic [23:0] divisor,
    input logic [25:0] divisor3
  );
    logic [26:0] shifted;
    logic [26:0] less1;
    logic [26:0] less2;
    logic [26:0] less3;
    shifted = {1'b0, remainder, 2'b00};
    less1 = shifted - {3'b000, divisor};
    less2 = shifted - {2'b00, divisor, 1'b0};
    less3 = shifted - {1'b0, divisor3};
    if (!less3[26]) begin
      return {2'd3, less3[23:0]};
    end else if (!less2[26]) begin
      return {2'd2, less2[23:0]};
    end else if (!less1[26]) begin
      return {2'd1, less1[23:0]};
    end
    return {2'd0, shifted[23:0]};
  endfunction

  // Triple each divisor a cycle ahead. Both divisors must hold from one
  // cycle before start until done.
  logic [25:0] den3_first;
  logic [25:0] den3_second;

  always_ff @(posedge clk) begin
    den3_first <= 26'(den_first) + 26'({den_first, 1'b0});
    den3_second <= 26'(den_second) + 26'({den_second, 1'b0});
  end

  // Enter the first pair at start and the second a cycle later
  logic        start_second;
  logic        entry_valid;
  logic [23:0] entry_num;
  logic [23:0] entry_den;
  logic [25:0] entry_den3;
  logic [25:0] entry_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_second <= 1'b0;
    end else begin
      start_second <= start;
    end
  end

  assign entry_valid = start | start_second;
  assign entry_num = start ? num_first : num_second;
  assign entry_den = start ? den_first : den_second;
  assign entry_den3 = start ? den3_first : den3_second;
  assign entry_step = divide_step(entry_num, entry_den, entry_den3);

  // Keep two more quotient bits a stage. A numerator at or above its
  // divisor is marked whole and a zero divisor zero, so that the LMM ratio
  // needs no excess test ahead of the divider.
  logic [7:1] stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], entry_valid};
    end
  end

  for (genvar stage = 1; stage <= 7; stage++) begin : g_stage
    logic               second;
    logic               whole;
    logic               zero;
    logic [23:0]        rem;
    logic [2*stage-1:0] quot;

    if (stage == 1) begin : g_entry
      always_ff @(posedge clk) begin
        if (entry_valid) begin
          second <= !start;
          whole <= entry_num >= entry_den;
          zero <= entry_den == '0;
          rem <= entry_step[23:0];
          quot <= entry_step[25:24];
        end
      end
    end else begin : g_step
      logic [25:0] step;

      assign step = divide_step(g_stage[stage-1].rem,
                                g_stage[stage-1].second ? den_second : den_first,
                                g_stage[stage-1].second ? den3_second : den3_first);

      always_ff @(posedge clk) begin
        if (stage_valid[stage-1]) begin
          second <= g_stage[stage-1].second;
          whole <= g_stage[stage-1].whole;
          zero <= g_stage[stage-1].zero;
          rem <= step[23:0];
          quot <= {g_stage[stage-1].quot, step[25:24]};
        end
      end
    end
  end

  // Fold the ceiling into the last stage. The five ceilings that the last
  // digit and a nonzero remainder can give, and their sums with the first
  // ratio, are formed beside the step so that only a select follows it.
  logic [25:0] last_step;
  logic [1:0]  digit;
  logic        inexact;
  logic [13:0] upper;
  logic [16:0] choice [5];
  logic [16:0] choice_sum [5];
  logic [2:0]  pick;
  logic [16:0] ratio_last;
  logic [16:0] ratio_first;

  assign last_step = divide_step(g_stage[7].rem,
                                 g_stage[7].second ? den_second : den_first,
                                 g_stage[7].second ? den3_second : den3_first);
  assign digit = last_step[25:24];
  assign inexact = last_step[23:0] != '0;
  assign upper = g_stage[7].quot;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      choice[index] = {1'b0, upper, 2'(index)};
    end
    choice[4] = {upper, 2'b00} + 17'd4;
    for (int index = 0; index < 5; index++) begin
      logic [17:0] total;
      total = 18'(ratio_first) + 18'(choice[index]);
      choice_sum[index] = (total > 18'(WHOLE)) ? WHOLE : total[16:0];
    end
  end

  assign pick = 3'(digit) + 3'(inexact);

  always_comb begin
    if (g_stage[7].zero) begin
      ratio_last = '0;
    end else if (g_stage[7].whole) begin
      ratio_last = WHOLE;
    end else begin
      ratio_last = choice[pick];
    end
  end

  // Hold the first ratio for the sum
  always_ff @(posedge clk) begin
    if (stage_valid[7] && !g_stage[7].second) begin
      ratio_first <= ratio_last;
    end
  end

  // Present the second ratio and the sum
  assign done = stage_valid[7] && g_stage[7].second;
  assign ratio_second = ratio_last;

  always_comb begin
    if (g_stage[7].zero) begin
      ratio_sum = ratio_first;
    end else if (g_stage[7].whole) begin
      ratio_sum = WHOLE;
    end else begin
      ratio_sum = choice_sum[pick];
    end
  end

endmodule
