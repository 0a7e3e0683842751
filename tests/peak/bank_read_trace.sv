// Order bank read trace

module bank_read_trace #(
  parameter int LANES = 7
) (
  input logic clk
);

  timeunit 1ns;
  timeprecision 1ps;

  string prefix;
  int trace_file;
  longint unsigned cycle = 0;
  realtime rise_ns = 0.0;
  bit risen = 1'b0;
  logic [LANES-1:0] bank_read = '0;
  logic [LANES-1:0] bank_write = '0;
  logic header_read = 1'b0;

  initial begin
    if (!$value$plusargs("bank_trace=%s", prefix))
      $fatal(1, "bank_read_trace: no +bank_trace=PREFIX given");
    trace_file = $fopen({prefix, ".reads"}, "w");
    if (trace_file == 0)
      $fatal(1, "bank_read_trace: cannot write %s.reads", prefix);
    $fwrite(trace_file, "lanes %0d\n", LANES);
    $fwrite(trace_file, "cycle rise_ns fall_ns bank_read bank_write header_read\n");
  end

  // Take each access at the macro's own port clock, as its model does
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always @(posedge g_bank[lane].u_bank.u_macro.rclk)
      if (g_bank[lane].u_bank.u_macro.ren_in === 1'b1)
        bank_read[lane] = 1'b1;

    always @(posedge g_bank[lane].u_bank.u_macro.wclk)
      if (g_bank[lane].u_bank.u_macro.wen_in === 1'b1)
        bank_write[lane] = 1'b1;
  end

  always @(posedge u_header.u_macro.rclk)
    if (u_header.u_macro.ren_in === 1'b1)
      header_read = 1'b1;

  always @(posedge clk) begin
    rise_ns = $realtime;
    risen = 1'b1;
  end

  // Write the cycle at the falling edge, when every port clock of its rising edge has fired
  always @(negedge clk) begin
    if (risen) begin
      $fwrite(trace_file, "%0d %0.3f %0.3f %h %h %0d\n", cycle, rise_ns, $realtime, bank_read, bank_write,
              header_read);
      cycle++;
    end
    bank_read = '0;
    bank_write = '0;
    header_read = 1'b0;
  end

  // Mark the end, so that a run that crashed leaves a trace without it
  final begin
    $fwrite(trace_file, "end %0d\n", cycle);
    $fclose(trace_file);
  end

endmodule

bind `BANK_TRACE_TOP bank_read_trace #(.LANES(LANES)) u_bank_read_trace (.clk(clk));
