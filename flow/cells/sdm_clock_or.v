// Clock OR wrapper body for synthesis
module sdm_clock_or (
  input  clk_a,
  input  clk_b,
  output clk
);

  OR2x2_ASAP7_75t_L u_cell (
    .A(clk_a),
    .B(clk_b),
    .Y(clk)
  );

endmodule
