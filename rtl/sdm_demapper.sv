// Two-stage soft demapper: metrics, SOVA, tone window, slicer and reorder buffer
//
// Stage 1 decodes each tone as it arrives and writes its coset decision and
// reliabilities into the tone's window entry. Stage 2 reads the tone back
// WINDOW_DELAY steps later, adds the stage-1 result to its metrics as a prior,
// decodes again, slices the tones in the decided cosets and hands the section
// records to the back end oldest first. Every position in the pipeline is tied
// to the step count, which is also the window address of the tone at the input.
module sdm_demapper #(
  parameter int RELIABILITY_DEPTH = 24
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              step,

  input  logic              tone_valid,
  input  logic              tone_start,
  input  logic              tone_last,
  input  logic              tone_term,
  input  logic              tone_half,
  input  logic signed [9:0] tone_i,
  input  logic signed [9:0] tone_q,
  input  logic [3:0]        tone_bits,
  input  logic [14:0]       tone_scale,
  input  logic [3:0]        tone_thresh,

  output logic              sec_valid,
  output logic              sec_last,
  output logic              sec_term,
  output logic              sec_u1,
  output logic              sec_u2,
  output logic              sec_u3,
  output logic [3:0]        sec_bits_a,
  output logic [3:0]        sec_bits_b,
  output logic [9:0]        sec_uncoded_a,
  output logic [9:0]        sec_uncoded_b,
  output logic              sec_unreliable
);

  localparam int WINDOW_DELAY = 160;
  localparam int METRIC_STEPS = 5;
  localparam int PAYLOAD_WIDTH = 29;

  // window address of the tone at the input
  logic [7:0] step_count;

  always_ff @(posedge clk) begin
    if (rst)
      step_count <= '0;
    else if (step)
      step_count <= step_count + 8'd1;
  end

  // stage-1 metrics
  logic            metric1_valid;
  logic [3:0][7:0] metric1;
  logic            metric1_start;
  logic            metric1_last;

  sdm_coset_metrics #(.SIDE_WIDTH(2)) u_metrics1 (
    .clk       (clk),
    .rst       (rst),
    .step      (step),
    .in_valid  (tone_valid),
    .in_i      (tone_i),
    .in_q      (tone_q),
    .in_bits   (tone_bits),
    .in_scale  (tone_scale),
    .in_prior  (10'd0),
    .in_side   ({tone_start, tone_last}),
    .out_valid (metric1_valid),
    .out_metric(metric1),
    .out_side  ({metric1_start, metric1_last})
  );

  // stage-1 SOVA
  logic            stage1_valid;
  logic [6:0]      stage1_section;
  logic [3:0]      stage1_coded;
  logic [3:0]      stage1_agree;
  logic [3:0]      stage1_reliability;

  sdm_sova_stage #(
    .RELIABILITY_DEPTH(RELIABILITY_DEPTH),
    .PAYLOAD_WIDTH    (PAYLOAD_WIDTH)
  ) u_stage1 (
    .clk               (clk),
    .rst               (rst),
    .step              (step),
    .in_valid          (metric1_valid),
    .in_start          (metric1_start),
    .in_last           (metric1_last),
    .in_address        (step_count - 8'(METRIC_STEPS)),
    .in_metric         (metric1),
    .in_payload        ('0),
    .out_valid         (stage1_valid),
    .out_section       (stage1_section),
    .out_decision      (),
    .out_coded         (stage1_coded),
    .out_agree         (stage1_agree),
    .out_reliability   (stage1_reliability),
    .out_first_payload (),
    .out_second_payload(),
    .out_last          (),
    .out_group_start   (),
    .out_group_size    ()
  );

  // tone window
  logic              window_valid;
  logic              window_start;
  logic              window_last;
  logic              window_term;
  logic signed [9:0] window_i;
  logic signed [9:0] window_q;
  logic [3:0]        window_bits;
  logic [14:0]       window_scale;
  logic [3:0]        window_thresh;
  logic [9:0]        window_prior;

  sdm_tone_window #(.DELAY(WINDOW_DELAY)) u_window (
    .clk               (clk),
    .rst               (rst),
    .step              (step),
    .count             (step_count),
    .in_valid          (tone_valid),
    .in_start          (tone_start),
    .in_last           (tone_last),
    .in_term           (tone_term),
    .in_i              (tone_i),
    .in_q              (tone_q),
    .in_bits           (tone_bits),
    .in_scale          (tone_scale),
    .in_thresh         (tone_thresh),
    .result_push       (stage1_valid),
    .result_section    (stage1_section),
    .result_coded      (stage1_coded),
    .result_agree      (stage1_agree),
    .result_reliability(stage1_reliability),
    .out_valid         (window_valid),
    .out_start         (window_start),
    .out_last          (window_last),
    .out_term          (window_term),
    .out_i             (window_i),
    .out_q             (window_q),
    .out_bits          (window_bits),
    .out_scale         (window_scale),
    .out_thresh        (window_thresh),
    .out_prior         (window_prior)
  );

  // stage-2 metrics, the tone word riding along for the survivor memory
  logic                     metric2_valid;
  logic [3:0][7:0]          metric2;
  logic                     metric2_start;
  logic                     metric2_last;
  logic [PAYLOAD_WIDTH-1:0] metric2_payload;

  sdm_coset_metrics #(.SIDE_WIDTH(PAYLOAD_WIDTH + 2)) u_metrics2 (
    .clk       (clk),
    .rst       (rst),
    .step      (step),
    .in_valid  (window_valid),
    .in_i      (window_i),
    .in_q      (window_q),
    .in_bits   (window_bits),
    .in_scale  (window_scale),
    .in_prior  (window_prior),
    .in_side   ({window_start, window_last, window_term, window_thresh, window_bits, window_q, window_i}),
    .out_valid (metric2_valid),
    .out_metric(metric2),
    .out_side  ({metric2_start, metric2_last, metric2_payload})
  );

  // stage-2 SOVA
  logic                     stage2_valid;
  logic [2:0]               stage2_decision;
  logic [3:0]               stage2_coded;
  logic [3:0]               stage2_agree;
  logic [3:0]               stage2_reliability;
  logic [PAYLOAD_WIDTH-1:0] stage2_first_tone;
  logic [PAYLOAD_WIDTH-1:0] stage2_second_tone;
  logic                     stage2_last;
  logic                     stage2_group_start;
  logic [4:0]               stage2_group_size;

  sdm_sova_stage #(
    .RELIABILITY_DEPTH(RELIABILITY_DEPTH),
    .PAYLOAD_WIDTH    (PAYLOAD_WIDTH)
  ) u_stage2 (
    .clk               (clk),
    .rst               (rst),
    .step              (step),
    .in_valid          (metric2_valid),
    .in_start          (metric2_start),
    .in_last           (metric2_last),
    .in_address        (step_count - 8'(WINDOW_DELAY + 2 + METRIC_STEPS)),
    .in_metric         (metric2),
    .in_payload        (metric2_payload),
    .out_valid         (stage2_valid),
    .out_section       (),
    .out_decision      (stage2_decision),
    .out_coded         (stage2_coded),
    .out_agree         (stage2_agree),
    .out_reliability   (stage2_reliability),
    .out_first_payload (stage2_first_tone),
    .out_second_payload(stage2_second_tone),
    .out_last          (stage2_last),
    .out_group_start   (stage2_group_start),
    .out_group_size    (stage2_group_size)
  );

  // slicer and reorder buffer
  logic        sliced_valid;
  logic [33:0] sliced_record;
  logic        sliced_group_start;
  logic [4:0]  sliced_group_size;

  sdm_slicer u_slicer (
    .clk            (clk),
    .rst            (rst),
    .step           (step),
    .in_valid       (stage2_valid),
    .in_decision    (stage2_decision),
    .in_coded       (stage2_coded),
    .in_agree       (stage2_agree),
    .in_reliability (stage2_reliability),
    .in_first_tone  (stage2_first_tone),
    .in_second_tone (stage2_second_tone),
    .in_last        (stage2_last),
    .in_group_start (stage2_group_start),
    .in_group_size  (stage2_group_size),
    .out_valid      (sliced_valid),
    .out_record     (sliced_record),
    .out_group_start(sliced_group_start),
    .out_group_size (sliced_group_size)
  );

  sdm_reorder u_reorder (
    .clk           (clk),
    .rst           (rst),
    .step          (step),
    .in_valid      (sliced_valid),
    .in_record     (sliced_record),
    .in_group_start(sliced_group_start),
    .in_group_size (sliced_group_size),
    .sec_valid     (sec_valid),
    .sec_last      (sec_last),
    .sec_term      (sec_term),
    .sec_u1        (sec_u1),
    .sec_u2        (sec_u2),
    .sec_u3        (sec_u3),
    .sec_bits_a    (sec_bits_a),
    .sec_bits_b    (sec_bits_b),
    .sec_uncoded_a (sec_uncoded_a),
    .sec_uncoded_b (sec_uncoded_b),
    .sec_unreliable(sec_unreliable)
  );

`ifndef SYNTHESIS
  // Checks start once the core reset has been seen, because the registers
  // they read hold anything before it.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    if (reset_seen && !rst && step)
      assert (tone_half == step_count[0])
        else $error("tone_half %0d out of step with the window address %0d", tone_half, step_count);
  end
`endif

endmodule
