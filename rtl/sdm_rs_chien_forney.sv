// Chien search over all 255 positions, three per cycle, and Forney's error
// values. Position i is tested at alpha^(i+1), so the positions come out in
// ascending order. Roots are taken one per cycle from the evaluation
// register, and the search waits while it holds more than one. A root in
// the data part goes through the inverse and one multiply to the correction
// list. At the end the root count is compared with L; an uncorrectable
// codeword withdraws its corrections from the list.
module sdm_rs_chien_forney (
  input  logic       clk,
  input  logic       rst,
  input  logic [4:0] parity,
  input  logic       ready,
  input  logic [7:0] locator [1:16],
  input  logic [7:0] evaluator [16],
  input  logic [4:0] order,
  input  logic       skip,
  input  logic       failed,
  input  logic [5:0] list_free,
  output logic       take,
  output logic       push,
  output logic [7:0] push_position,
  output logic [7:0] push_value,
  output logic       finish,
  output logic       uncorrectable,
  output logic [4:0] correction_count
);

  localparam int GROUPS = 85;

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    FINISH
  } state_t;

  state_t     state;
  logic [7:0] locator_term [1:16];
  logic [7:0] evaluator_term [1:15];
  logic [7:0] evaluator_zero;
  logic [4:0] locator_order;
  logic       locator_failed;
  logic [6:0] group;
  logic [7:0] base;
  logic [4:0] root_count;
  logic [4:0] push_count;
  logic [7:0] data_bytes;

  assign data_bytes = 8'd255 - 8'(parity);

  // Evaluation at alpha^(3g+t), t = 1..3
  logic [7:0] locator_scaled [1:3][1:16];
  logic [7:0] evaluator_scaled [1:3][1:15];
  logic       root [3];
  logic [7:0] omega_value [3];
  logic [7:0] odd_value [3];

  for (genvar t = 1; t <= 3; t++) begin : g_point
    for (genvar j = 1; j <= 16; j++) begin : g_locator
      sdm_gf_scale #(.POWER(j * t)) u_scale (
        .in (locator_term[j]),
        .out(locator_scaled[t][j])
      );
    end
    for (genvar j = 1; j <= 15; j++) begin : g_evaluator
      sdm_gf_scale #(.POWER(j * t)) u_scale (
        .in (evaluator_term[j]),
        .out(evaluator_scaled[t][j])
      );
    end

    always_comb begin
      logic [7:0] even;
      logic [7:0] odd;
      logic [7:0] omega;
      even = 8'h01;
      odd = 8'h00;
      omega = evaluator_zero;
      for (int j = 1; j <= 16; j++) begin
        if (j % 2 == 0) begin
          even = even ^ locator_scaled[t][j];
        end else begin
          odd = odd ^ locator_scaled[t][j];
        end
      end
      for (int j = 1; j <= 15; j++) begin
        omega = omega ^ evaluator_scaled[t][j];
      end
      root[t-1] = (even == odd);
      omega_value[t-1] = omega;
      odd_value[t-1] = odd;
    end
  end

  // Evaluation register and root selection
  logic [2:0] pending;
  logic [7:0] pending_omega [3];
  logic [7:0] pending_odd [3];
  logic [7:0] pending_base;

  logic       have_root;
  logic [1:0] chosen;
  logic [7:0] chosen_position;
  logic       chosen_data;
  logic       credit;
  logic       take_root;
  logic [2:0] pending_left;
  logic       evaluate;

  logic       forney0_valid;
  logic [7:0] forney0_position;
  logic [7:0] forney0_omega;
  logic [7:0] forney0_odd;
  logic       forney1_valid;
  logic [7:0] forney1_position;
  logic [7:0] forney1_omega;
  logic [7:0] forney1_inverse;
  logic [7:0] odd_inverse;

  always_comb begin
    have_root = pending != 3'b000;
    chosen = pending[0] ? 2'd0 : (pending[1] ? 2'd1 : 2'd2);
    chosen_position = pending_base + 8'(chosen);
    chosen_data = chosen_position < data_bytes;
    credit = 6'(forney0_valid) + 6'(forney1_valid) < list_free;
    take_root = have_root && (!chosen_data || credit);
    pending_left = pending;
    if (take_root) begin
      pending_left[chosen] = 1'b0;
    end
    evaluate = (state == SEARCH) && (group != 7'(GROUPS)) && (pending_left == 3'b000);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      pending <= 3'b000;
      forney0_valid <= 1'b0;
      forney1_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (ready && skip) begin
            state <= FINISH;
          end else if (ready) begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          if (group == 7'(GROUPS) && !have_root && !forney0_valid && !forney1_valid) begin
            state <= FINISH;
          end
        end
        default: state <= IDLE;
      endcase
      pending <= evaluate ? {root[2], root[1], root[0]} : pending_left;
      forney0_valid <= take_root && chosen_data;
      forney1_valid <= forney0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && ready) begin
      for (int j = 1; j <= 16; j++) begin
        locator_term[j] <= locator[j];
      end
      for (int j = 1; j <= 15; j++) begin
        evaluator_term[j] <= evaluator[j];
      end
      evaluator_zero <= evaluator[0];
      locator_order <= skip ? 5'd0 : order;
      locator_failed <= failed;
      group <= 7'd0;
      base <= 8'd0;
      root_count <= 5'd0;
      push_count <= 5'd0;
    end else begin
      if (evaluate) begin
        for (int j = 1; j <= 16; j++) begin
          locator_term[j] <= locator_scaled[3][j];
        end
        for (int j = 1; j <= 15; j++) begin
          evaluator_term[j] <= evaluator_scaled[3][j];
        end
        for (int t = 0; t < 3; t++) begin
          pending_omega[t] <= omega_value[t];
          pending_odd[t] <= odd_value[t];
        end
        pending_base <= base;
        group <= group + 7'd1;
        base <= base + 8'd3;
      end
      if (take_root) begin
        root_count <= root_count + 5'd1;
        if (chosen_data) begin
          push_count <= push_count + 5'd1;
        end
      end
    end
  end

  // Forney: value = Omega(X^-1) / Lambda_odd(X^-1)
  always_ff @(posedge clk) begin
    forney0_position <= chosen_position;
    forney0_omega <= pending_omega[chosen];
    forney0_odd <= pending_odd[chosen];
    forney1_position <= forney0_position;
    forney1_omega <= forney0_omega;
    forney1_inverse <= odd_inverse;
  end

  sdm_gf_inv u_inverse (.operand(forney0_odd), .inverse(odd_inverse));
  sdm_gf_mul u_value (.a(forney1_inverse), .b(forney1_omega), .product(push_value));

  assign push = forney1_valid;
  assign push_position = forney1_position;
  assign take = (state == IDLE) && ready;
  assign finish = (state == FINISH);
  assign uncorrectable = locator_failed || (root_count != locator_order);
  assign correction_count = uncorrectable ? 5'd0 : push_count;

endmodule
