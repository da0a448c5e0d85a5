// Reset synchronizer: two plain flops, so that both edges of the reset are retimed to clk
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    sync_rst_n <= stage1;
  end

endmodule
