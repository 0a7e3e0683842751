// Fill output register

module pra_fill_port #(
  parameter int WIDTH = 264
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             fill_ready,
  input  logic             load_valid,
  input  logic [WIDTH-1:0] load_data,
  output logic             port_free,
  output logic             fill_valid,
  output logic [WIDTH-1:0] fill_beat
);

  assign port_free = !fill_valid || fill_ready;

  // Load the next beat as the current one leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else if (port_free) begin
      fill_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free && load_valid) begin
      fill_beat[WIDTH-2:0] <= load_data[WIDTH-2:0];
    end
  end

  // Reset the top bit, which carries fill_last, so that no control output
  // is unknown after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_beat[WIDTH-1] <= 1'b0;
    end else if (port_free && load_valid) begin
      fill_beat[WIDTH-1] <= load_data[WIDTH-1];
    end
  end

endmodule
