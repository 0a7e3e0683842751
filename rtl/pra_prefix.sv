// Row prefix sums

module pra_prefix #(
  parameter int LANES = 7
) (
  input  logic                    clk,

  // Lane results, registered at the end of I+2 and I+3
  input  logic [LANES-1:0][15:0]  quantity_net,
  input  logic [LANES-1:0]        order_lmm,
  input  logic [LANES-1:0][15:0]  share_ordinary,
  input  logic [LANES-1:0][15:0]  share_lmm,

  // Registered at the end of I+4
  output logic [LANES-1:0][15:0]  quantity_net_out,
  output logic [LANES-1:0][15:0]  share_out,
  output logic [LANES-1:0]        order_lmm_out,
  output logic [LANES:0][18:0]    prefix_quantity,
  output logic [LANES:0][18:0]    prefix_ordinary,
  output logic [LANES:0][18:0]    prefix_lmm
);

  localparam int HALF = LANES / 2;

  // Sum the first count rows through carry-save levels and one carry network.
  // The sums are written out because the synthesis tree shares each prefix
  // with the next one and chains their carry networks.
  function automatic logic [18:0] total(input logic [LANES-1:0][18:0] rows, input int count);
    logic [LANES-1:0][18:0] level;
    logic [LANES-1:0][18:0] reduced;
    logic [18:0] first;
    logic [18:0] second;
    logic [18:0] third;
    int size;
    int next;
    level = rows;
    size = count;
    for (int step = 0; step < LANES; step++) begin
      if (size > 2) begin
        reduced = '0;
        next = 0;
        for (int row = 0; row + 2 < LANES; row += 3) begin
          if (row + 2 < size) begin
            first = level[row];
            second = level[row+1];
            third = level[row+2];
            reduced[next] = first ^ second ^ third;
            reduced[next+1] = ((first & second) | (first & third) | (second & third)) << 1;
            next = next + 2;
          end
        end
        for (int row = 0; row < LANES; row++) begin
          if (row >= 3 * (size / 3) && row < size) begin
            reduced[next] = level[row];
            next = next + 1;
          end
        end
        level = reduced;
        size = next;
      end
    end
    if (size == 1) begin
      return level[0];
    end
    return level[0] + level[1];
  endfunction

  logic [LANES-1:0][15:0] quantity_net_held;
  logic [LANES-1:0]       order_lmm_held;
  logic [LANES:1][18:0]   prefix_quantity_held;
  logic [LANES:1][18:0]   prefix_quantity_reg;
  logic [LANES:1][18:0]   prefix_ordinary_reg;
  logic [LANES:1][18:0]   prefix_lmm_reg;
  logic [LANES-1:0][18:0] quantity_rows;
  logic [LANES-1:0][18:0] upper_rows;
  logic [LANES:1][18:0]   quantity_prefix;
  logic [LANES-1:0][18:0] ordinary_rows;
  logic [LANES-1:0][18:0] lmm_rows;
  logic [LANES:1][18:0]   quantity_sums;
  logic [LANES:1][18:0]   ordinary_sums;
  logic [LANES:1][18:0]   lmm_sums;

  // Sum the net quantities over two cycles, first within each half of the
  // row, then across the halves
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      quantity_rows[lane] = (lane < HALF) ? 19'(quantity_net[lane]) : 19'd0;
      upper_rows[lane] = (lane < LANES - HALF) ? 19'(quantity_net[HALF + lane]) : 19'd0;
    end
    for (int lane = 1; lane <= LANES; lane++) begin
      if (lane <= HALF) begin
        quantity_sums[lane] = total(quantity_rows, lane);
      end else begin
        quantity_sums[lane] = total(upper_rows, lane - HALF);
      end
    end
  end

  always_ff @(posedge clk) begin
    quantity_net_held <= quantity_net;
    order_lmm_held <= order_lmm;
    prefix_quantity_held <= quantity_sums;
  end

  always_comb begin
    for (int lane = 1; lane <= LANES; lane++) begin
      if (lane <= HALF) begin
        quantity_prefix[lane] = prefix_quantity_held[lane];
      end else begin
        quantity_prefix[lane] = prefix_quantity_held[HALF] + prefix_quantity_held[lane];
      end
    end
  end

  // Sum the shares of ordinary and LMM orders apart
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      ordinary_rows[lane] = 19'(share_ordinary[lane]);
      lmm_rows[lane] = 19'(share_lmm[lane]);
    end
    for (int lane = 1; lane <= LANES; lane++) begin
      ordinary_sums[lane] = total(ordinary_rows, lane);
      lmm_sums[lane] = total(lmm_rows, lane);
    end
  end

  always_ff @(posedge clk) begin
    quantity_net_out <= quantity_net_held;
    share_out <= share_ordinary | share_lmm;
    order_lmm_out <= order_lmm_held;
    prefix_quantity_reg <= quantity_prefix;
    prefix_ordinary_reg <= ordinary_sums;
    prefix_lmm_reg <= lmm_sums;
  end

  // Leave the empty prefix at zero
  assign prefix_quantity = {prefix_quantity_reg, 19'd0};
  assign prefix_ordinary = {prefix_ordinary_reg, 19'd0};
  assign prefix_lmm = {prefix_lmm_reg, 19'd0};

endmodule
