// Book map

module pra_book_map (
  input  logic         clk,
  input  logic         rst,
  output logic [127:0] occupied,
  input  logic         level_set,
  input  logic [6:0]   level_set_idx,
  input  logic         level_clr,
  input  logic [6:0]   level_clr_idx,
  output logic         free_any,
  output logic [6:0]   free_first,
  output logic [8:0]   free_count,
  input  logic         row_alloc,
  input  logic         row_free,
  input  logic [6:0]   row_free_idx
);

  logic [127:0] free;
  logic [127:0] free_next;
  logic [127:0] taken;
  logic [127:0] returned;

  // Set and clear levels
  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= '0;
    end else begin
      for (int index = 0; index < 128; index++) begin
        if (level_set && level_set_idx == 7'(index)) begin
          occupied[index] <= 1'b1;
        end else if (level_clr && level_clr_idx == 7'(index)) begin
          occupied[index] <= 1'b0;
        end
      end
    end
  end

  // Take and return rows
  always_comb begin
    for (int index = 0; index < 128; index++) begin
      taken[index] = row_alloc && free_first == 7'(index);
      returned[index] = row_free && row_free_idx == 7'(index);
    end
  end

  assign free_next = (free & ~taken) | returned;

  // Find the lowest free row of the next bitmap
  logic [127:0] any [8];
  logic [6:0]   first [8][128];

  always_comb begin
    for (int node = 0; node < 128; node++) begin
      any[0][node] = free_next[node];
      first[0][node] = '0;
    end
    for (int depth = 1; depth < 8; depth++) begin
      for (int node = 0; node < 128; node++) begin
        any[depth][node] = 1'b0;
        first[depth][node] = '0;
      end
      for (int node = 0; node < (128 >> depth); node++) begin
        any[depth][node] = any[depth-1][2*node] | any[depth-1][2*node+1];
        if (any[depth-1][2*node]) begin
          first[depth][node] = first[depth-1][2*node];
        end else begin
          first[depth][node] = first[depth-1][2*node+1] | (7'd1 << (depth - 1));
        end
      end
    end
  end

  // Register the free rows and their count
  always_ff @(posedge clk) begin
    if (rst) begin
      free <= '1;
      free_any <= 1'b1;
      free_first <= '0;
      free_count <= 9'd128;
    end else begin
      free <= free_next;
      free_any <= any[7][0];
      free_first <= first[7][0];
      if (row_alloc && !row_free) begin
        free_count <= free_count - 9'd1;
      end else if (row_free && !row_alloc) begin
        free_count <= free_count + 9'd1;
      end
    end
  end

endmodule
