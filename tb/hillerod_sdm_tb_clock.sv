// Testbench clock source that can change period and stop resting low
`timescale 1ns/1ps

module hillerod_sdm_tb_clock (
  input  real  period_ns,
  input  logic enable,
  output logic clk
);

  real edge_ns;

  // Edges are placed on absolute times so that rounding to the
  // precision never accumulates into a frequency error.
  initial begin
    clk = 1'b0;
    edge_ns = 0.0;
    forever begin
      if (!enable) begin
        wait (enable);
        edge_ns = $realtime;
      end
      edge_ns = edge_ns + period_ns / 2.0;
      #(edge_ns - $realtime);
      clk = 1'b1;
      edge_ns = edge_ns + period_ns / 2.0;
      #(edge_ns - $realtime);
      clk = 1'b0;
    end
  end

endmodule
