// Output words from the core to the output side clock, 8 words deep plus the port register.
// The port register after the FIFO drives dfr_*, and it empties with the FIFO when either side
// clears.
module sdm_output_fifo (
  input  logic        clk,
  input  logic        core_clear,
  input  logic        out_valid,
  input  logic [31:0] out_data,
  input  logic        out_cw_start,
  input  logic        out_uncorr,
  output logic        out_ready,
  input  logic        clk_out,
  input  logic        out_clear,
  output logic        dfr_valid,
  output logic [31:0] dfr_data,
  output logic        dfr_cw_start,
  output logic        dfr_uncorr,
  input  logic        dfr_ready
);

  logic        word_available;
  logic [33:0] word;
  logic        word_take;
  logic        port_full;

  sdm_async_fifo #(
    .WIDTH    (34),
    .ADDR_BITS(3)
  ) u_fifo (
    .write_clk     (clk),
    .write_clear   (core_clear),
    .write_valid   (out_valid),
    .write_data    ({out_uncorr, out_cw_start, out_data}),
    .write_ready   (out_ready),
    .read_clk      (clk_out),
    .read_clear    (out_clear),
    .read_take     (word_take),
    .read_available(word_available),
    .read_data     (word)
  );

  // port register
  assign word_take = word_available & (~port_full | dfr_ready);

  always_ff @(posedge clk_out) begin
    if (out_clear)
      port_full <= 1'b0;
    else if (word_take)
      port_full <= 1'b1;
    else if (dfr_ready)
      port_full <= 1'b0;
  end

  always_ff @(posedge clk_out) begin
    if (word_take)
      dfr_data <= word[31:0];
  end

  // The flags are cleared so that they are never unknown after a reset, even before a first beat.
  always_ff @(posedge clk_out) begin
    if (out_clear) begin
      dfr_cw_start <= 1'b0;
      dfr_uncorr   <= 1'b0;
    end else if (word_take) begin
      dfr_cw_start <= word[32];
      dfr_uncorr   <= word[33];
    end
  end

  assign dfr_valid = port_full & ~out_clear;

endmodule
