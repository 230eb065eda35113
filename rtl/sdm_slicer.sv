// Stage-2 slicer: uncoded bits of both tones in their decided cosets and the erasure flag
module sdm_slicer (
  input  logic            clk,
  input  logic            rst,
  input  logic            step,

  input  logic            in_valid,
  input  logic [2:0]      in_decision,
  input  logic [3:0]      in_coded,
  input  logic [3:0]      in_agree,
  input  logic [3:0]      in_reliability,
  input  logic [28:0]     in_first_tone,
  input  logic [28:0]     in_second_tone,
  input  logic            in_last,
  input  logic            in_group_start,
  input  logic [4:0]      in_group_size,

  output logic            out_valid,
  output logic [33:0]     out_record,
  output logic            out_group_start,
  output logic [4:0]      out_group_size
);

  // tone word: term 28, thresh 27:24, bits 23:20, q 19:10, i 9:0
  logic [1:0][28:0] tone;
  logic [1:0][1:0]  coset;
  logic [1:0][4:0]  in_phase_index;
  logic [1:0][4:0]  quadrature_index;
  logic [1:0][9:0]  uncoded;

  assign tone[0] = in_first_tone;
  assign tone[1] = in_second_tone;
  assign coset[0] = in_coded[3:2];
  assign coset[1] = in_coded[1:0];

  for (genvar half = 0; half < 2; half++) begin : g_tone
    sdm_axis_point #(.QUADRATURE(1'b0)) u_in_phase (
      .value     (tone[half][9:0]),
      .loading   (tone[half][23:20]),
      .parity    (coset[half][1] ^ coset[half][0]),
      .error     (),
      .half_index(in_phase_index[half])
    );
    sdm_axis_point #(.QUADRATURE(1'b1)) u_quadrature (
      .value     (tone[half][19:10]),
      .loading   (tone[half][23:20]),
      .parity    (coset[half][1]),
      .error     (),
      .half_index(quadrature_index[half])
    );

    // I bits first, then the Q bits above the bI - 1 bits of I
    logic [2:0] in_phase_bits;
    assign in_phase_bits = tone[half][23:21] + {2'd0, tone[half][20]} - 3'd1;
    assign uncoded[half] = 10'({5'd0, quadrature_index[half]} << in_phase_bits) | {5'd0, in_phase_index[half]};
  end

  // erasure when any merged reliability is below the threshold
  // A coded bit on which the two decisions disagree has reliability 0, which is
  // below every threshold but 0, so one comparison covers all four bits.
  logic unreliable;

  assign unreliable = (in_reliability < in_first_tone[27:24]) || (!(&in_agree) && in_first_tone[27:24] != 4'd0);

  // record: unreliable 33, last 32, term 31, u1 u2 u3 30:28, bits 27:20, uncoded 19:0
  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (step)
      out_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (step) begin
      out_record <= {unreliable, in_last, in_first_tone[28], in_decision,
                     in_second_tone[23:20], in_first_tone[23:20], uncoded[1], uncoded[0]};
      out_group_start <= in_group_start;
      out_group_size <= in_group_size;
    end
  end

endmodule
