// General GF(256) multiplier, polynomial 0x11D
module sdm_gf_mul (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  // Shifted copies of b depend on b alone, so a sees one AND level and
  // the eight-input XOR tree
  logic [7:0] shifted [8];

  always_comb begin
    shifted[0] = b;
    for (int i = 1; i < 8; i++) begin
      shifted[i] = {shifted[i-1][6:0], 1'b0} ^ (shifted[i-1][7] ? 8'h1D : 8'h00);
    end
    product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      product = product ^ (shifted[i] & {8{a[i]}});
    end
  end

endmodule
