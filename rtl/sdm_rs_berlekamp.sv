// Key equation of one codeword: the erasure locator Gamma, Berlekamp-Massey
// from Lambda = B = Gamma, then Omega = S * Lambda mod x^R. Eight general
// multipliers serve every phase, each polynomial pass in two halves. The
// syndromes sit in a rotating register that presents S_(s-j) at term j, so
// a discrepancy or an Omega coefficient is the sum of two half-product
// cycles. B is kept unscaled, with its scale beta = 1/delta folded into
// delta. An iteration takes five cycles and a codeword at most 114 cycles.
module sdm_rs_berlekamp (
  input  logic       clk,
  input  logic       rst,
  input  logic [4:0] parity,
  input  logic       start,
  input  logic [7:0] syndrome [16],
  input  logic [7:0] erasure_location [16],
  input  logic [4:0] erasure_count,
  input  logic       take,
  output logic       busy,
  output logic       done,
  output logic [7:0] locator [1:16],
  output logic [7:0] evaluator [16],
  output logic [4:0] order,
  output logic       skip,
  output logic       failed
);

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    GAMMA_HIGH,
    GAMMA_LOW,
    PRODUCT_LOW,
    PRODUCT_HIGH,
    SUM,
    UPDATE_HIGH,
    UPDATE_LOW,
    OMEGA_LOW,
    OMEGA_HIGH,
    OMEGA_LAST,
    DONE
  } state_t;

  state_t     state;
  logic [7:0] rotated [16];
  logic [3:0] rotation;
  logic [7:0] location [16];
  logic [4:0] remaining;
  logic [4:0] erasures;
  logic [7:0] lambda [1:16];
  logic [7:0] previous [16];
  logic [4:0] round;
  logic [7:0] beta;
  logic [7:0] delta;
  logic [7:0] delta_scaled;
  logic       nonzero;
  logic       change;
  logic [7:0] partial_low;
  logic [7:0] partial_high;
  logic [3:0] omega_count;
  logic [3:0] omega_index;
  logic       omega_write;
  logic [7:0] omega [16];

  // Lambda with its constant term, and the masked syndrome terms
  logic [7:0] lambda_full [16];
  logic [7:0] term [16];

  always_comb begin
    lambda_full[0] = 8'h01;
    for (int j = 1; j < 16; j++) begin
      lambda_full[j] = lambda[j];
    end
    for (int j = 0; j < 16; j++) begin
      term[j] = (int'(rotation) >= j) ? rotated[j] : 8'h00;
    end
  end

  // Shared multipliers
  logic       upper;
  logic [7:0] scalar;
  logic [7:0] sum;
  logic [7:0] operand_a [8];
  logic [7:0] operand_b [8];
  logic [7:0] product [8];
  logic [7:0] product_sum;

  assign upper = (state == PRODUCT_HIGH) || (state == OMEGA_HIGH)
              || (state == GAMMA_HIGH) || (state == UPDATE_HIGH);
  assign scalar = (state == GAMMA_HIGH || state == GAMMA_LOW) ? location[0] : delta_scaled;
  assign sum = partial_low ^ partial_high;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      case (state)
        PRODUCT_LOW, PRODUCT_HIGH, OMEGA_LOW, OMEGA_HIGH: begin
          operand_a[k] = upper ? lambda_full[k + 8] : lambda_full[k];
          operand_b[k] = upper ? term[k + 8] : term[k];
        end
        default: begin
          operand_a[k] = scalar;
          operand_b[k] = upper ? previous[k + 8] : previous[k];
        end
      endcase
    end
    // multiplier 0 scales the discrepancy in the sum cycle
    if (state == SUM) begin
      operand_a[0] = sum;
      operand_b[0] = beta;
    end
  end

  always_comb begin
    product_sum = 8'h00;
    for (int k = 0; k < 8; k++) begin
      product_sum = product_sum ^ product[k];
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_multiplier
    sdm_gf_mul u_mul (.a(operand_a[k]), .b(operand_b[k]), .product(product[k]));
  end

  logic [7:0] delta_inverse;

  sdm_gf_inv u_inverse (.operand(delta), .inverse(delta_inverse));

  // Checks
  logic [5:0] length_twice;
  logic [5:0] length_limit;
  logic       syndrome_nonzero;
  logic [4:0] degree;
  logic       locator_bad;

  assign length_twice = {order, 1'b0};
  assign length_limit = 6'(round) - 6'd1 + 6'(erasures);

  always_comb begin
    syndrome_nonzero = 1'b0;
    for (int m = 0; m < 16; m++) begin
      if (m < int'(parity) && rotated[(16 - m) % 16] != 8'h00) begin
        syndrome_nonzero = 1'b1;
      end
    end
    degree = 5'd0;
    for (int j = 1; j <= 16; j++) begin
      if (lambda[j] != 8'h00) begin
        degree = 5'(j);
      end
    end
    locator_bad = (degree != order) || (length_twice > 6'(parity) + 6'(erasures));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (!syndrome_nonzero || erasures > parity) begin
            state <= DONE;
          end else if (erasures != 5'd0) begin
            state <= GAMMA_HIGH;
          end else begin
            state <= PRODUCT_LOW;
          end
        end
        GAMMA_HIGH: state <= GAMMA_LOW;
        GAMMA_LOW: begin
          if (remaining != 5'd1) begin
            state <= GAMMA_HIGH;
          end else if (erasures == parity) begin
            state <= OMEGA_LOW;
          end else begin
            state <= PRODUCT_LOW;
          end
        end
        PRODUCT_LOW: state <= PRODUCT_HIGH;
        PRODUCT_HIGH: state <= SUM;
        SUM: state <= UPDATE_HIGH;
        UPDATE_HIGH: state <= UPDATE_LOW;
        UPDATE_LOW: begin
          if (round == parity) begin
            state <= OMEGA_LOW;
          end else begin
            state <= PRODUCT_LOW;
          end
        end
        OMEGA_LOW: state <= OMEGA_HIGH;
        OMEGA_HIGH: begin
          if (omega_count == 4'd15) begin
            state <= OMEGA_LAST;
          end else begin
            state <= OMEGA_LOW;
          end
        end
        OMEGA_LAST: state <= DONE;
        DONE: begin
          if (take) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          rotated[0] <= syndrome[0];
          for (int j = 1; j < 16; j++) begin
            rotated[j] <= syndrome[16 - j];
          end
          rotation <= 4'd0;
          for (int k = 0; k < 16; k++) begin
            location[k] <= erasure_location[k];
          end
          remaining <= erasure_count;
          erasures <= erasure_count;
          order <= erasure_count;
          round <= erasure_count + 5'd1;
          for (int j = 1; j <= 16; j++) begin
            lambda[j] <= 8'h00;
          end
          previous[0] <= 8'h01;
          for (int j = 1; j < 16; j++) begin
            previous[j] <= 8'h00;
          end
          for (int j = 0; j < 16; j++) begin
            omega[j] <= 8'h00;
          end
          beta <= 8'h01;
          omega_count <= 4'd0;
          omega_write <= 1'b0;
          skip <= 1'b0;
          failed <= 1'b0;
        end
      end

      CHECK: begin
        if (!syndrome_nonzero) begin
          skip <= 1'b1;
          order <= 5'd0;
        end else if (erasures > parity) begin
          skip <= 1'b1;
          failed <= 1'b1;
        end
      end

      // Gamma(x) times (1 + X x), upper half first, with B following Lambda
      GAMMA_HIGH: begin
        for (int k = 0; k < 8; k++) begin
          lambda[k + 9] <= lambda[k + 9] ^ product[k];
        end
        for (int k = 0; k < 7; k++) begin
          previous[k + 9] <= lambda[k + 9] ^ product[k];
        end
      end

      GAMMA_LOW: begin
        for (int k = 0; k < 8; k++) begin
          lambda[k + 1] <= lambda[k + 1] ^ product[k];
          previous[k + 1] <= lambda[k + 1] ^ product[k];
        end
        for (int k = 0; k < 15; k++) begin
          location[k] <= location[k + 1];
        end
        remaining <= remaining - 5'd1;
        rotation <= rotation + 4'd1;
        rotated[0] <= rotated[15];
        for (int j = 1; j < 16; j++) begin
          rotated[j] <= rotated[j - 1];
        end
      end

      PRODUCT_LOW: partial_low <= product_sum;
      PRODUCT_HIGH: partial_high <= product_sum;

      SUM: begin
        delta <= sum;
        delta_scaled <= product[0];
        nonzero <= (sum != 8'h00);
        change <= (sum != 8'h00) && (length_twice <= length_limit);
      end

      // The upper half goes first, so B can take the old Lambda half by half
      UPDATE_HIGH: begin
        if (nonzero) begin
          for (int k = 0; k < 8; k++) begin
            lambda[k + 9] <= lambda[k + 9] ^ product[k];
          end
        end
        if (change) begin
          for (int j = 8; j < 16; j++) begin
            previous[j] <= lambda[j];
          end
          beta <= delta_inverse;
          order <= 5'(6'(round) - 6'(order) + 6'(erasures));
        end else begin
          for (int j = 8; j < 16; j++) begin
            previous[j] <= previous[j - 1];
          end
        end
      end

      UPDATE_LOW: begin
        if (nonzero) begin
          for (int k = 0; k < 8; k++) begin
            lambda[k + 1] <= lambda[k + 1] ^ product[k];
          end
        end
        if (change) begin
          previous[0] <= 8'h01;
          for (int j = 1; j < 8; j++) begin
            previous[j] <= lambda[j];
          end
        end else begin
          previous[0] <= 8'h00;
          for (int j = 1; j < 8; j++) begin
            previous[j] <= previous[j - 1];
          end
        end
        rotation <= rotation + 4'd1;
        rotated[0] <= rotated[15];
        for (int j = 1; j < 16; j++) begin
          rotated[j] <= rotated[j - 1];
        end
        round <= round + 5'd1;
      end

      // Omega_s from two half-product cycles at rotation s, written while
      // the next state is formed
      OMEGA_LOW: begin
        partial_low <= product_sum;
        if (omega_write) begin
          omega[omega_index] <= sum;
        end
      end

      OMEGA_HIGH: begin
        partial_high <= product_sum;
        omega_index <= rotation;
        omega_write <= (5'(rotation) < parity);
        omega_count <= omega_count + 4'd1;
        rotation <= rotation + 4'd1;
        rotated[0] <= rotated[15];
        for (int j = 1; j < 16; j++) begin
          rotated[j] <= rotated[j - 1];
        end
      end

      OMEGA_LAST: begin
        if (omega_write) begin
          omega[omega_index] <= sum;
        end
        if (locator_bad) begin
          skip <= 1'b1;
          failed <= 1'b1;
        end
      end

      default: begin
      end
    endcase
  end

  assign busy = (state != IDLE);
  assign done = (state == DONE);
  always_comb begin
    for (int j = 1; j <= 16; j++) begin
      locator[j] = lambda[j];
    end
    for (int j = 0; j < 16; j++) begin
      evaluator[j] = omega[j];
    end
  end

`ifndef SYNTHESIS
  // Checks start once the core reset has been seen, because the flops start
  // random in gate-level and random-start runs.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(start && state != IDLE))
        else $error("berlekamp: codeword handed over while busy");
    end
  end
`endif

endmodule
