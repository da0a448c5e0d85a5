// Output de-skew and drop slot packing
module output_packer #(
  parameter int unsigned ROWS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 token,
  input  logic [ROWS-1:0][3:0] drop,
  output logic                 dr_valid,
  output logic [15:0]          dr_data
);

  // Row i runs 3 * i tokens late and waits the rest of the skew here
  for (genvar row = 0; row < ROWS - 1; row++) begin : g_deskew
    skew_line #(
      .WIDTH       (4),
      .DEPTH       (ink_split_pkg::SKEW_TOKENS - 3 * row),
      .RESET_WIDTH (4)
    ) u_deskew (
      .clk   (clk),
      .rst_n (rst_n),
      .shift (token),
      .in    (drop[row]),
      .out   (dr_data[4 * row +: 4])
    );
  end

  assign dr_data[4 * (ROWS - 1) +: 4] = drop[ROWS - 1];
  assign dr_valid = token;

endmodule
