// Scan flop, mux ahead of the D input, inverted output
`timescale 1ns/1ps
module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);

endmodule
