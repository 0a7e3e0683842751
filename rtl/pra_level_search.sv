// Level search

module pra_level_search (
  input  logic [127:0] occupied,
  input  logic [6:0]   from,
  input  logic [6:0]   last,
  input  logic         dir,
  output logic         found,
  output logic [6:0]   level
);

  logic [6:0] low;
  logic [6:0] high;
  logic [127:0] candidate;

  // Mask the bitmap to the range
  assign low = dir ? last : from;
  assign high = dir ? from : last;

  always_comb begin
    for (int index = 0; index < 128; index++) begin
      candidate[index] = occupied[index] && (7'(index) >= low) && (7'(index) <= high);
    end
  end

  // Find the lowest and highest candidates
  logic [127:0] low_any [8];
  logic [6:0]   low_index [8][128];
  logic [127:0] high_any [8];
  logic [6:0]   high_index [8][128];

  always_comb begin
    for (int node = 0; node < 128; node++) begin
      low_any[0][node] = candidate[node];
      low_index[0][node] = '0;
      high_any[0][node] = candidate[node];
      high_index[0][node] = '0;
    end
    for (int depth = 1; depth < 8; depth++) begin
      for (int node = 0; node < 128; node++) begin
        low_any[depth][node] = 1'b0;
        low_index[depth][node] = '0;
        high_any[depth][node] = 1'b0;
        high_index[depth][node] = '0;
      end
      for (int node = 0; node < (128 >> depth); node++) begin
        low_any[depth][node] = low_any[depth-1][2*node] | low_any[depth-1][2*node+1];
        high_any[depth][node] = high_any[depth-1][2*node] | high_any[depth-1][2*node+1];
        if (low_any[depth-1][2*node]) begin
          low_index[depth][node] = low_index[depth-1][2*node];
        end else begin
          low_index[depth][node] = low_index[depth-1][2*node+1] | (7'd1 << (depth - 1));
        end
        if (high_any[depth-1][2*node+1]) begin
          high_index[depth][node] = high_index[depth-1][2*node+1] | (7'd1 << (depth - 1));
        end else begin
          high_index[depth][node] = high_index[depth-1][2*node];
        end
      end
    end
  end

  // Pick by direction
  assign found = low_any[7][0];
  assign level = dir ? high_index[7][0] : low_index[7][0];

endmodule
