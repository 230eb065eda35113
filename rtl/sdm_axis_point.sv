// Nearest constellation point of one parity on one axis
module sdm_axis_point #(
  parameter bit QUADRATURE = 1'b0
) (
  input  logic signed [9:0]  value,
  input  logic [3:0]         loading,
  input  logic               parity,
  output logic signed [11:0] error,
  output logic [4:0]         half_index
);

  // axis geometry
  logic [2:0]  levels_log;
  logic [3:0]  shift;
  logic [4:0]  top_index;
  logic [11:0] double_step;
  logic [11:0] span;

  always_comb begin
    levels_log = QUADRATURE ? loading[3:1] : loading[3:1] + {2'd0, loading[0]};
    shift = 4'd9 - {1'b0, loading[3:1]} - {3'd0, loading[0]};
    top_index = (5'd1 << (levels_log - 3'd1)) - 5'd1;
    double_step = 12'd2 << shift;
    span = 12'd2 << (shift + {1'b0, levels_log});
  end

  // origin moved by s * (L + 1) - 2 * s * parity, so that index j covers [4*s*j, 4*s*(j+1))
  // The three candidate errors come from the input in parallel to keep one adder deep.
  logic signed [11:0] offset;
  logic signed [11:0] shifted;
  logic signed [11:0] below_error;
  logic signed [11:0] above_error;

  always_comb begin
    offset = $signed((span >> 1) + (double_step >> 1) - (parity ? double_step : 12'd0));
    shifted = 12'(value) + offset;
    below_error = 12'(value) + offset - $signed(double_step);
    above_error = 12'(value) + offset + $signed(double_step) - $signed(span);
  end

  // clamp to the outer points
  logic below;
  logic above;
  logic signed [11:0] inner_error;
  logic [11:0] scaled;

  always_comb begin
    below = shifted[11];
    above = !shifted[11] && ($unsigned(shifted) >= span);
    for (int bit_index = 0; bit_index < 12; bit_index++)
      inner_error[bit_index] = (bit_index <= 32'(shift)) ? shifted[bit_index] : !shifted[shift + 4'd1];
    scaled = $unsigned(shifted) >> (shift + 4'd2);
  end

  always_comb begin
    if (below) begin
      error = below_error;
      half_index = 5'd0;
    end else if (above) begin
      error = above_error;
      half_index = top_index;
    end else begin
      error = inner_error;
      half_index = scaled[4:0];
    end
  end

endmodule
