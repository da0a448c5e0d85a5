// Flop with asynchronous active-low reset and set for simulation, set wins as in the kit
module DFFASRHQNx1_ASAP7_75t_R (
  output reg QN,
  input D,
  input RESETN,
  input SETN,
  input CLK
);

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;

endmodule
