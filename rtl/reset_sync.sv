// Reset synchronizer: asserts at once and releases after the second clock edge
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic stage1_qn;

  // The cell has only an inverted output, so stage 1 is preset and loads 0, and
  // stage 2 is cleared and loads the inverse of stage 1. No gate sits between
  // the two flops.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_n),
    .SETN(1'b1),
    .QN(stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK(clk),
    .D(stage1_qn),
    .RESETN(1'b1),
    .SETN(rst_n),
    .QN(sync_rst_n)
  );

endmodule
