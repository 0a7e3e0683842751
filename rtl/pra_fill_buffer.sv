// Fill beat buffer

module pra_fill_buffer #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 264
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head_data
);

  localparam int INDEX_W = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [INDEX_W-1:0]          read_index;
  logic [INDEX_W-1:0]          write_index;
  logic [INDEX_W:0]            count;

  // Store a beat
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_index] <= push_data;
    end
  end

  // Step the indices and the count
  always_ff @(posedge clk) begin
    if (rst) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_W'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_W'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count + (INDEX_W+1)'(push) - (INDEX_W+1)'(pop);
    end
  end

  assign empty = (count == '0);
  assign head_data = entries[read_index];

endmodule
