// Reset synchronizer: two plain flops, so that both edges of the reset are retimed to clk
// The first stage is an output too, for logic that must see the whole synchronizer low.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n,
  output logic stage1
);

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    sync_rst_n <= stage1;
  end

endmodule
