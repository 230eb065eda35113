// Exhaustive check of the GF(256) multiplier against shift-and-add, and of
// the inverse: x * x^-1 = 1 for every nonzero x, and 0^-1 = 0
module tb_gf;
  logic [7:0] a, b, product, operand, inverse, check;
  int errors;

  sdm_gf_mul u_mul (.a(a), .b(b), .product(product));
  sdm_gf_inv u_inv (.operand(operand), .inverse(inverse));
  sdm_gf_mul u_check (.a(operand), .b(inverse), .product(check));

  function automatic logic [7:0] reference(logic [7:0] x, logic [7:0] y);
    logic [7:0] r;
    r = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (y[i]) r ^= x;
      x = {x[6:0], 1'b0} ^ (x[7] ? 8'h1D : 8'h00);
    end
    return r;
  endfunction

  initial begin
    errors = 0;
    for (int x = 0; x < 256; x++) begin
      for (int y = 0; y < 256; y++) begin
        a = 8'(x);
        b = 8'(y);
        #1;
        if (product !== reference(a, b)) errors++;
      end
      operand = 8'(x);
      #1;
      if (x == 0 ? inverse !== 8'h00 : check !== 8'h01) errors++;
    end
    $display("GF checks: %0d errors", errors);
    if (errors == 0) $display("GF PASS");
    $finish;
  end
endmodule
