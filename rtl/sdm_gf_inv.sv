// GF(256) inverse through GF((2^4)^2). An element x is written as
// h * Y + l with h, l in the subfield GF(16) = {a : a^16 = a}, where Y = 0x12
// satisfies Y^2 + Y + 0x0B = 0. Then
//   x^-1 = (h * Y + h + l) / (h^2 * 0x0B + h * l + l^2),
// with one 4-bit inverse. The inverse of 0 is 0.
module sdm_gf_inv (
  input  logic [7:0] operand,
  output logic [7:0] inverse
);

  // Columns of the basis changes, column k in bits 8k+7:8k: bit k of the
  // polynomial basis in subfield coordinates {h, l}, and subfield basis
  // element k as a byte. GF(16) uses the basis 1, w, w^2, w^3 with
  // w = alpha^17, a root of x^4 + x + 1.
  localparam logic [63:0] INTO = 64'h1A38F658_40344801;
  localparam logic [63:0] BACK = 64'hB4085812_0A4E9801;
  localparam logic [3:0] LAMBDA = 4'h9;

  function automatic logic [3:0] multiply(logic [3:0] a, logic [3:0] b);
    logic [3:0] result;
    result = 4'h0;
    for (int i = 0; i < 4; i++) begin
      if (b[i]) begin
        result = result ^ a;
      end
      a = {a[2:0], 1'b0} ^ (a[3] ? 4'h3 : 4'h0);
    end
    return result;
  endfunction

  function automatic logic [3:0] invert(logic [3:0] a);
    case (a)
      4'h1: invert = 4'h1;
      4'h2: invert = 4'h9;
      4'h3: invert = 4'hE;
      4'h4: invert = 4'hD;
      4'h5: invert = 4'hB;
      4'h6: invert = 4'h7;
      4'h7: invert = 4'h6;
      4'h8: invert = 4'hF;
      4'h9: invert = 4'h2;
      4'hA: invert = 4'hC;
      4'hB: invert = 4'h5;
      4'hC: invert = 4'hA;
      4'hD: invert = 4'h4;
      4'hE: invert = 4'h3;
      4'hF: invert = 4'h8;
      default: invert = 4'h0;
    endcase
  endfunction

  logic [7:0] coordinates;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] norm;
  logic [3:0] norm_inverse;
  logic [7:0] result;

  always_comb begin
    coordinates = 8'h00;
    for (int k = 0; k < 8; k++) begin
      if (operand[k]) begin
        coordinates = coordinates ^ INTO[8*k +: 8];
      end
    end
    low = coordinates[3:0];
    high = coordinates[7:4];
    norm = multiply(multiply(high, high), LAMBDA) ^ multiply(high, low) ^ multiply(low, low);
    norm_inverse = invert(norm);
    result = {multiply(high, norm_inverse), multiply(high ^ low, norm_inverse)};
    inverse = 8'h00;
    for (int k = 0; k < 8; k++) begin
      if (result[k]) begin
        inverse = inverse ^ BACK[8*k +: 8];
      end
    end
  end

endmodule
