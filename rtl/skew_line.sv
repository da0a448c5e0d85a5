// Delay line that advances once for each token
module skew_line #(
  parameter int unsigned WIDTH = 1,
  parameter int unsigned DEPTH = 1,
  parameter int unsigned RESET_WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             shift,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // Only the low RESET_WIDTH bits (valid flags) are cleared
  always_ff @(posedge clk) begin
    if (shift) begin
      entry[0] <= in;
      for (int k = 1; k < DEPTH; k++) begin
        entry[k] <= entry[k - 1];
      end
    end
    if (!rst_n) begin
      for (int k = 0; k < DEPTH; k++) begin
        entry[k][RESET_WIDTH-1:0] <= '0;
      end
    end
  end

  assign out = entry[DEPTH - 1];

endmodule
