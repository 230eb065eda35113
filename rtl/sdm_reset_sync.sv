// Active-low reset pin to an active-high reset in one clock, both edges synchronized
module sdm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic rst_n_sync;

  sdm_sync u_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

endmodule
