// Bit packer and erasure marker. A section record is captured in its step as
// one right-aligned word of data bits, and in a later step it is appended to
// an accumulator that hands out its low bytes, two at most per step. Every
// accumulator bit carries the unreliable flag of its section. Bits left over
// at the end of a symbol are dropped when the next section is appended.
module sdm_packer (
  input  logic       clk,
  input  logic       rst,
  input  logic       step,
  input  logic       sec_valid,
  input  logic       sec_last,
  input  logic       sec_term,
  input  logic       sec_u1,
  input  logic       sec_u2,
  input  logic       sec_u3,
  input  logic [3:0] sec_bits_a,
  input  logic [3:0] sec_bits_b,
  input  logic [9:0] sec_uncoded_a,
  input  logic [9:0] sec_uncoded_b,
  input  logic       sec_unreliable,
  output logic [1:0] byte_count,
  output logic [7:0] byte0,
  output logic [7:0] byte1,
  output logic       erased0,
  output logic       erased1
);

  localparam int SECTION_BITS = 23;
  localparam int ACCUMULATOR_BITS = 30;

  // Section word
  logic [9:0]              mask_a;
  logic [9:0]              mask_b;
  logic [2:0]              head;
  logic [1:0]              head_length;
  logic [3:0]              shift_b;
  logic [SECTION_BITS-1:0] section_word;
  logic [4:0]              section_length;

  always_comb begin
    for (int x = 0; x < 10; x++) begin
      mask_a[x] = (x + 2 < int'(sec_bits_a));
      mask_b[x] = (x + 2 < int'(sec_bits_b));
    end
    if (sec_term) begin
      head = {2'b00, sec_u3};
      head_length = 2'd1;
    end else begin
      head = {sec_u3, sec_u2, sec_u1};
      head_length = 2'd3;
    end
    shift_b = 4'(head_length) + sec_bits_a - 4'd2;
    section_word = SECTION_BITS'(head)
                 | (SECTION_BITS'(sec_uncoded_a & mask_a) << head_length)
                 | (SECTION_BITS'(sec_uncoded_b & mask_b) << shift_b);
    section_length = 5'(head_length) + 5'(sec_bits_a) + 5'(sec_bits_b) - 5'd4;
  end

  // Captured section
  logic                    captured_valid;
  logic                    captured_last;
  logic                    captured_erased;
  logic [SECTION_BITS-1:0] captured_word;
  logic [4:0]              captured_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      captured_valid <= 1'b0;
    end else if (step) begin
      captured_valid <= sec_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      captured_last <= sec_last;
      captured_erased <= sec_unreliable;
      captured_word <= section_word;
      captured_length <= section_length;
    end
  end

  // Accumulator
  logic [ACCUMULATOR_BITS-1:0] bits;
  logic [ACCUMULATOR_BITS-1:0] flags;
  logic [4:0]                  count;
  logic                        symbol_done;

  logic [ACCUMULATOR_BITS-1:0] rest_bits;
  logic [ACCUMULATOR_BITS-1:0] rest_flags;
  logic [3:0]                  rest_count;
  logic [2:0]                  base;
  logic [SECTION_BITS-1:0]     length_mask;
  logic [ACCUMULATOR_BITS-1:0] next_bits;
  logic [ACCUMULATOR_BITS-1:0] next_flags;
  logic [4:0]                  next_count;

  assign byte_count = count[4] ? 2'd2 : (count[3] ? 2'd1 : 2'd0);
  assign byte0 = bits[7:0];
  assign byte1 = bits[15:8];
  assign erased0 = |flags[7:0];
  assign erased1 = |flags[15:8];

  always_comb begin
    if (count[4]) begin
      rest_bits = bits >> 16;
      rest_flags = flags >> 16;
      rest_count = count[3:0];
    end else if (count[3]) begin
      rest_bits = bits >> 8;
      rest_flags = flags >> 8;
      rest_count = {1'b0, count[2:0]};
    end else begin
      rest_bits = bits;
      rest_flags = flags;
      rest_count = {1'b0, count[2:0]};
    end

    for (int x = 0; x < SECTION_BITS; x++) begin
      length_mask[x] = (x < int'(captured_length));
    end

    // Whatever is left of a finished symbol is fewer than 8 bits here
    base = symbol_done ? 3'd0 : rest_count[2:0];
    next_bits = symbol_done ? '0 : rest_bits;
    next_flags = symbol_done ? '0 : rest_flags;
    next_bits = next_bits | (ACCUMULATOR_BITS'(captured_word) << base);
    next_flags = next_flags | (ACCUMULATOR_BITS'(length_mask & {SECTION_BITS{captured_erased}}) << base);
    next_count = 5'(base) + captured_length;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bits <= '0;
      flags <= '0;
      count <= 5'd0;
      symbol_done <= 1'b0;
    end else if (step) begin
      if (captured_valid) begin
        bits <= next_bits;
        flags <= next_flags;
        count <= next_count;
        symbol_done <= captured_last;
      end else begin
        bits <= rest_bits;
        flags <= rest_flags;
        count <= 5'(rest_count);
      end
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
    if (reset_seen && !rst && step && captured_valid) begin
      assert (rest_count < 4'd8)
        else $error("packer: %0d bits still waiting when a section is appended", rest_count);
    end
  end
`endif

endmodule
