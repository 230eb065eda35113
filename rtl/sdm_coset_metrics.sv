// Four coset metrics of a tone, optionally with stage-1 priors, in a five-step pipeline
//
// Step 1 finds the nearest point of each parity on each axis, step 2 squares the
// clamped errors, step 3 adds them per coset, step 4 multiplies by the inverse
// noise variance, with the prior, into two carry-save rows and step 5 adds
// them, shifts and saturates. The side word travels beside the tone unchanged.
module sdm_coset_metrics #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  step,

  input  logic                  in_valid,
  input  logic signed [9:0]     in_i,
  input  logic signed [9:0]     in_q,
  input  logic [3:0]            in_bits,
  input  logic [14:0]           in_scale,
  input  logic [9:0]            in_prior,
  input  logic [SIDE_WIDTH-1:0] in_side,

  output logic                  out_valid,
  output logic [3:0][7:0]       out_metric,
  output logic [SIDE_WIDTH-1:0] out_side
);

  localparam int STEPS = 5;

  // valid and side word
  logic [STEPS-1:0] valid_pipe;
  logic [STEPS-1:0][SIDE_WIDTH-1:0] side_pipe;

  always_ff @(posedge clk) begin
    if (rst)
      valid_pipe <= '0;
    else if (step)
      valid_pipe <= {valid_pipe[STEPS-2:0], in_valid};
  end

  always_ff @(posedge clk) begin
    if (step)
      side_pipe <= {side_pipe[STEPS-2:0], in_side};
  end

  assign out_valid = valid_pipe[STEPS-1];
  assign out_side = side_pipe[STEPS-1];

  // scale and prior ride along to steps 4 and 5
  logic [2:0][14:0] scale_pipe;
  logic [2:0][9:0]  prior_pipe;

  always_ff @(posedge clk) begin
    if (step) begin
      scale_pipe <= {scale_pipe[1:0], in_scale};
      prior_pipe <= {prior_pipe[1:0], in_prior};
    end
  end

  // step 1: axis errors, index 2*axis + parity
  logic signed [3:0][11:0] axis_error;
  logic [3:0][11:0] error_q1;

  for (genvar parity = 0; parity < 2; parity++) begin : g_axis
    sdm_axis_point #(.QUADRATURE(1'b0)) u_in_phase (
      .value     (in_i),
      .loading   (in_bits),
      .parity    (parity[0]),
      .error     (axis_error[parity]),
      .half_index()
    );
    sdm_axis_point #(.QUADRATURE(1'b1)) u_quadrature (
      .value     (in_q),
      .loading   (in_bits),
      .parity    (parity[0]),
      .error     (axis_error[2 + parity]),
      .half_index()
    );
  end

  always_ff @(posedge clk) begin
    if (step)
      error_q1 <= axis_error;
  end

  // step 2: squares of the errors clamped to 255
  logic [3:0][15:0] square_q2;

  always_ff @(posedge clk) begin
    if (step) begin
      for (int axis = 0; axis < 4; axis++) begin
        if ($signed(error_q1[axis]) >= 12'sd255 || $signed(error_q1[axis]) <= -12'sd255)
          square_q2[axis] <= 16'd65025;
        else
          square_q2[axis] <= 16'($signed(error_q1[axis][8:0]) * $signed(error_q1[axis][8:0]));
      end
    end
  end

  // step 3: distance per coset, I parity c0 ^ c1 and Q parity c1
  logic [3:0][16:0] distance_q3;

  always_ff @(posedge clk) begin
    if (step) begin
      for (int coset = 0; coset < 4; coset++)
        distance_q3[coset] <= {1'b0, square_q2[coset[1] ^ coset[0]]} + {1'b0, square_q2[2 + 32'(coset[1])]};
    end
  end

  // step 4: partial products of distance * scale and the prior, reduced to two rows by 3:2 adders
  // The tree is spelled out because the synthesis flow maps a multiplier as an
  // array of ripple adders, which does not fit in one cycle.
  localparam int ROWS = 16;
  localparam int LEVELS = 6;

  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int step_index = 0; step_index < level; step_index++)
      count = (count / 3) * 2 + count % 3;
    return count;
  endfunction

  logic [3:0][1:0][31:0] product_rows_q4;

  for (genvar coset = 0; coset < 4; coset++) begin : g_product
    logic [LEVELS:0][ROWS-1:0][31:0] tree;

    // The prior enters as 4 * prior * 2**16, which saturates exactly like
    // min(255, min(255, product >> 16) + 4 * prior). The total stays below 2**32.
    logic [4:0] penalty;

    assign penalty = ((coset[1] != prior_pipe[2][9]) ? {1'b0, prior_pipe[2][7:4]} : 5'd0)
                   + ((coset[0] != prior_pipe[2][8]) ? {1'b0, prior_pipe[2][3:0]} : 5'd0);
    assign tree[0][ROWS-1] = {9'd0, penalty, 18'd0};

    for (genvar row = 0; row < ROWS - 1; row++) begin : g_row
      assign tree[0][row] = scale_pipe[2][row] ? {15'd0, distance_q3[coset]} << row : 32'd0;
    end

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int INPUTS = rows_after(level);
      localparam int GROUPS = INPUTS / 3;
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [31:0] a, b, c;
        assign a = tree[level][3*group];
        assign b = tree[level][3*group + 1];
        assign c = tree[level][3*group + 2];
        assign tree[level+1][2*group] = a ^ b ^ c;
        assign tree[level+1][2*group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (genvar rest = 0; rest < INPUTS % 3; rest++) begin : g_rest
        assign tree[level+1][2*GROUPS + rest] = tree[level][3*GROUPS + rest];
      end
      for (genvar unused = 2*GROUPS + INPUTS % 3; unused < ROWS; unused++) begin : g_unused
        assign tree[level+1][unused] = 32'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (step)
        product_rows_q4[coset] <= {tree[LEVELS][1], tree[LEVELS][0]};
    end
  end

  // step 5: sum, scale down by 2**16 and saturate
  logic [3:0][31:0] product;

  always_comb begin
    for (int coset = 0; coset < 4; coset++)
      product[coset] = product_rows_q4[coset][0] + product_rows_q4[coset][1];
  end

  always_ff @(posedge clk) begin
    if (step) begin
      for (int coset = 0; coset < 4; coset++)
        out_metric[coset] <= (|product[coset][31:24]) ? 8'd255 : product[coset][23:16];
    end
  end

endmodule
