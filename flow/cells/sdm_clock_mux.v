// Clock mux wrapper body for synthesis
module sdm_clock_mux (
  input  clk_func,
  input  clk_test,
  input  select_test,
  output clk
);

  wire func_select;

  // The kit has no two-input mux, so the select is inverted ahead of an AO22.
  INVx2_ASAP7_75t_L u_select (
    .A(select_test),
    .Y(func_select)
  );

  AO22x2_ASAP7_75t_L u_cell (
    .A1(clk_func),
    .A2(func_select),
    .B1(clk_test),
    .B2(select_test),
    .Y (clk)
  );

endmodule
