// Registered step enable of the datapath, with drain steps after the end of a symbol.
// A step is taken when no clock switch is in progress, the back end has room, and the next cycle
// will present either a tone or a drain step. Drain steps follow the last tone of a symbol while
// no tone is ready, up to DRAIN_STEPS of them, and always in pairs so that sections stay aligned.
module sdm_step_control #(
  parameter int DRAIN_STEPS  = 320,
  parameter int WINDOW_STEPS = 160
) (
  input  logic clk,
  input  logic rst,
  input  logic switching,
  input  logic back_room,
  input  logic tone_valid,
  input  logic tone_last,
  input  logic tone_valid_next,
  output logic step,
  output logic tone_half,
  output logic pair_hold,
  input  logic beat_take,
  input  logic beat_issue,
  input  logic tone_load
);

  logic       symbol_ended;
  logic [8:0] drains_left;
  logic       drains_left_zero;
  logic       drains_left_one;
  logic       pair_open;

  logic       tone_step;
  logic       drain_step;
  logic       symbol_ended_next;
  logic       draining_next;
  logic [8:0] drains_left_next;
  logic       step_next;

  assign tone_step  = step & tone_valid;
  assign drain_step = step & ~tone_valid;

  assign symbol_ended_next = tone_step ? tone_last : symbol_ended;
  assign draining_next     = symbol_ended_next
                           & (tone_step | (drain_step ? ~drains_left_one : ~drains_left_zero));
  assign pair_hold         = drain_step ? ~tone_half : pair_open;
  assign step_next         = ~switching & back_room & (tone_valid_next | draining_next);

  always_comb begin
    if (tone_step)
      drains_left_next = 9'(DRAIN_STEPS);
    else if (drain_step)
      drains_left_next = drains_left - 9'd1;
    else
      drains_left_next = drains_left;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step             <= 1'b0;
      tone_half        <= 1'b0;
      pair_open        <= 1'b0;
      symbol_ended     <= 1'b0;
      drains_left      <= 9'd0;
      drains_left_zero <= 1'b1;
      drains_left_one  <= 1'b0;
    end else begin
      step             <= step_next;
      pair_open        <= pair_hold;
      symbol_ended     <= symbol_ended_next;
      drains_left      <= drains_left_next;
      drains_left_zero <= drains_left_next == 9'd0;
      drains_left_one  <= drains_left_next == 9'd1;
      if (step)
        tone_half <= ~tone_half;
    end
  end

  // stage-2 arrival check
  // Every tone carries the count of budget cycles at its FIFO read, and the check compares it
  // when stage 2 reads the tone, WINDOW_STEPS steps after stage 1 took it. A cycle without a step
  // is left out of the budget when the step was refused for a switch or for lack of room, or for
  // want of a tone inside a symbol.
  logic [15:0] budget_cycles;
  logic        budget_excused;
  logic [15:0] parse_stamp;
  logic [15:0] slot_stamp [2];
  logic        stamp_head;
  logic        stamp_tail;
  logic        stamp_second;
  logic [15:0] record_stamp;
  logic [16:0] arrival_ring [256];
  logic [7:0]  step_count;
  logic        ring_filled;
  logic [16:0] arrival;

  always_ff @(posedge clk) begin
    if (rst) begin
      budget_cycles  <= 16'd0;
      budget_excused <= 1'b0;
    end else begin
      budget_excused <= switching | ~back_room | (~tone_valid_next & ~draining_next & ~symbol_ended_next);
      if (step || !budget_excused)
        budget_cycles <= budget_cycles + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stamp_head   <= 1'b0;
      stamp_tail   <= 1'b0;
      stamp_second <= 1'b0;
    end else begin
      if (beat_issue)
        stamp_tail <= ~stamp_tail;
      if (tone_load)
        stamp_second <= ~stamp_second;
      if (tone_load && stamp_second)
        stamp_head <= ~stamp_head;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take)
      parse_stamp <= budget_cycles;
    if (beat_issue)
      slot_stamp[stamp_tail] <= parse_stamp;
    if (tone_load)
      record_stamp <= slot_stamp[stamp_head];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_count  <= 8'd0;
      ring_filled <= 1'b0;
    end else if (step) begin
      step_count <= step_count + 8'd1;
      if (step_count == 8'(WINDOW_STEPS - 1))
        ring_filled <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (step)
      arrival_ring[step_count] <= {tone_valid, record_stamp};
  end

  assign arrival = arrival_ring[8'(step_count - 8'(WINDOW_STEPS))];

  // The check starts once the core reset has been seen, because the flops
  // start random in gate-level and random-start runs.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst && step && ring_filled && arrival[16])
      assert (budget_cycles - arrival[15:0] <= 16'd256)
        else $error("tone reached stage 2 %0d cycles after its FIFO read", budget_cycles - arrival[15:0]);
  end

endmodule
