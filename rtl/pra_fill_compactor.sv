// Fill beat packing

module pra_fill_compactor #(
  parameter int LANES = 7
) (
  // Row from the clip, valid in cycle I+7
  input  logic                    row_valid,
  input  logic [LANES-1:0]        allocated,
  input  logic [LANES-1:0][15:0]  filled,
  input  logic [LANES-1:0][15:0]  prorata,
  input  logic [LANES-1:0][15:0]  order_handle,

  output logic [LANES-1:0][15:0]  allocation,
  output logic                    beat_valid,
  output logic [LANES*32-1:0]     beat_data
);

  localparam int RANK_W = $clog2(LANES + 1);

  logic [LANES-1:0][RANK_W-1:0] rank;

  // Add the FIFO and pro-rata parts
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      allocation[lane] = filled[lane] + prorata[lane];
    end
  end

  // Count the allocated lanes ahead of each lane
  always_comb begin
    rank[0] = '0;
    for (int lane = 1; lane < LANES; lane++) begin
      rank[lane] = '0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        rank[lane] = rank[lane] + RANK_W'(allocated[earlier]);
      end
    end
  end

  // Move each allocation to its entry
  always_comb begin
    beat_data = '0;
    for (int entry = 0; entry < LANES; entry++) begin
      for (int lane = entry; lane < LANES; lane++) begin
        if (allocated[lane] && rank[lane] == RANK_W'(entry)) begin
          beat_data[32*entry +: 32] = beat_data[32*entry +: 32] | {allocation[lane], order_handle[lane]};
        end
      end
    end
  end

  assign beat_valid = row_valid && (|allocated);

endmodule
