// Clock gate, latch open while CLK is low; the kit's ICGx8DC has the function of ICGx4
`timescale 1ns/1ps
module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  reg enable_latched;

  // An unknown clock leaves the latch unknown unless its input agrees.
  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable_latched = ENA | SE;
    else if (CLK !== 1'b1 && enable_latched !== (ENA | SE))
      enable_latched = 1'bx;

  assign GCLK = CLK & enable_latched;

endmodule
