// Clock OR wrapper body for synthesis
module sdm_clock_or (
  input  clk_a,
  input  clk_b,
  input  clk_c,
  output clk
);

  OR3x4_ASAP7_75t_SL u_cell (
    .A(clk_a),
    .B(clk_b),
    .C(clk_c),
    .Y(clk)
  );

endmodule
