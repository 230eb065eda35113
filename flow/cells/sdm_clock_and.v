// Static clock gate wrapper body for synthesis
module sdm_clock_and (
  input  clk,
  input  enable,
  output gated_clk
);

  AND2x6_ASAP7_75t_SL u_cell (
    .A(clk),
    .B(enable),
    .Y(gated_clk)
  );

endmodule
