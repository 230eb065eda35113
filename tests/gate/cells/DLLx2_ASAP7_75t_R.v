// Latch, open while CLK is low
`timescale 1ns/1ps
module DLLx2_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;

  // An unknown clock leaves the latch unknown unless its input agrees.
  always @(CLK or D)
    if (CLK === 1'b0)
      Q <= D;
    else if (CLK !== 1'b1 && Q !== D)
      Q <= 1'bx;

endmodule
