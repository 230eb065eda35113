// Simulation model of the kit's fakeram7_256x32: a plain write (the kit's
// model ORs new data into the word), read data registered, and read data
// unknown after a cycle with chip enable low, as in the kit's model.
module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0] addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [31:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
