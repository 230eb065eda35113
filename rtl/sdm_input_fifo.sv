// FEQ beats from the input side clock into the core, 16 beats deep
module sdm_input_fifo (
  input  logic        clk_in,
  input  logic        in_hold,
  input  logic        in_clear,
  input  logic        feq_valid,
  input  logic [47:0] feq_data,
  output logic        feq_ready,
  input  logic        clk,
  input  logic        core_clear,
  input  logic        beat_take,
  output logic        beat_available,
  output logic [47:0] beat_data
);

  // An input reset only holds the link, so the FIFO keeps every beat and the FEQ's stream goes on
  // where it stopped. Clearing the FIFO would lose beats that the FEQ cannot count.
  logic write_valid;
  logic write_ready;
  logic offer_stale;

  assign feq_ready   = write_ready & ~in_hold;
  assign write_valid = feq_valid & ~in_hold & ~offer_stale;

  // A beat on offer while the core is in reset was sent before it. By the link rule it stays on offer
  // until it moves, so it is taken after the release and dropped, not written.
  always_ff @(posedge clk_in) begin
    if (in_clear)
      offer_stale <= feq_valid;
    else if (!feq_valid || feq_ready)
      offer_stale <= 1'b0;
  end

  sdm_async_fifo #(
    .WIDTH    (48),
    .ADDR_BITS(4)
  ) u_fifo (
    .write_clk     (clk_in),
    .write_clear   (in_clear),
    .write_valid   (write_valid),
    .write_data    (feq_data),
    .write_ready   (write_ready),
    .read_clk      (clk),
    .read_clear    (core_clear),
    .read_take     (beat_take),
    .read_available(beat_available),
    .read_data     (beat_data)
  );

endmodule
