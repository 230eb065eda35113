// Multiply by the constant alpha^POWER in GF(256), polynomial 0x11D
module sdm_gf_scale #(
  parameter int POWER = 1
) (
  input  logic [7:0] in,
  output logic [7:0] out
);

  function automatic logic [7:0] alpha_power(int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int n = 0; n < exponent % 255; n++) begin
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
    end
    return value;
  endfunction

  // Column i of the matrix is alpha^(POWER + i)
  always_comb begin
    out = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (in[i]) begin
        out = out ^ alpha_power(POWER + i);
      end
    end
  end

endmodule
