// Reorder buffer: tracebacks arrive newest first, sections leave oldest first
//
// Each traceback reserves its group of places in a ring of DEPTH sections and
// fills it from the top down. The group becomes readable once its oldest
// section is in, and sections are presented one every two steps at most.
module sdm_reorder #(
  parameter int DEPTH = 48
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        step,

  input  logic        in_valid,
  input  logic [33:0] in_record,
  input  logic        in_group_start,
  input  logic [4:0]  in_group_size,

  output logic        sec_valid,
  output logic        sec_last,
  output logic        sec_term,
  output logic        sec_u1,
  output logic        sec_u2,
  output logic        sec_u3,
  output logic [3:0]  sec_bits_a,
  output logic [3:0]  sec_bits_b,
  output logic [9:0]  sec_uncoded_a,
  output logic [9:0]  sec_uncoded_b,
  output logic        sec_unreliable
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  typedef struct packed {
    logic                   wrap;
    logic [INDEX_WIDTH-1:0] index;
  } pointer_t;

  function automatic pointer_t advance(input pointer_t pointer, input logic [4:0] amount);
    logic [INDEX_WIDTH:0] sum;
    sum = {1'b0, pointer.index} + (INDEX_WIDTH+1)'(amount);
    if (32'(sum) >= DEPTH)
      return '{wrap: !pointer.wrap, index: INDEX_WIDTH'(32'(sum) - DEPTH)};
    return '{wrap: pointer.wrap, index: sum[INDEX_WIDTH-1:0]};
  endfunction

  logic [DEPTH-1:0][33:0] ring;
  logic [DEPTH-1:0]       entry_write;
  logic [DEPTH-1:0]       entry_read;
  pointer_t               filled;
  pointer_t               read;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [4:0]             remaining;
  logic [4:0]             group_size;

  // writes from the top of the group down
  logic [INDEX_WIDTH-1:0] place;
  logic [4:0]             left;
  logic [4:0]             size;
  pointer_t               top;

  always_comb begin
    top = advance(filled, in_group_size - 5'd1);
    place = in_group_start ? top.index : write_index;
    left = in_group_start ? in_group_size : remaining;
    size = in_group_start ? in_group_size : group_size;
  end

  // one-hot write and read so that each place is its own gated group
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_write[entry] = step && in_valid && place == INDEX_WIDTH'(entry);
      entry_read[entry] = read.index == INDEX_WIDTH'(entry);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++)
      if (entry_write[entry])
        ring[entry] <= in_record;
  end

  logic [33:0] oldest;

  always_comb begin
    oldest = '0;
    for (int entry = 0; entry < DEPTH; entry++)
      oldest = oldest | (ring[entry] & {34{entry_read[entry]}});
  end

  always_ff @(posedge clk) begin
    if (step && in_valid) begin
      write_index <= (place == '0) ? INDEX_WIDTH'(DEPTH - 1) : place - 1'b1;
      remaining <= left - 5'd1;
      group_size <= size;
    end
  end

  logic empty;

  assign empty = (read == filled);

  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= '0;
      read <= '0;
      sec_valid <= 1'b0;
    end else if (step) begin
      if (in_valid && left == 5'd1)
        filled <= advance(filled, size);
      if (sec_valid)
        sec_valid <= 1'b0;
      else if (!empty) begin
        sec_valid <= 1'b1;
        read <= advance(read, 5'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && !sec_valid && !empty)
      {sec_unreliable, sec_last, sec_term, sec_u1, sec_u2, sec_u3, sec_bits_b, sec_bits_a,
       sec_uncoded_b, sec_uncoded_a} <= oldest;
  end

`ifndef SYNTHESIS
  // Checks start once the core reset has been seen, because the registers
  // they read hold anything before it.
  bit   reset_seen = 1'b0;
  logic sec_valid_previous;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
      sec_valid_previous <= 1'b0;
    end else if (reset_seen && step) begin
      sec_valid_previous <= sec_valid;
      assert (!(sec_valid && sec_valid_previous))
        else $error("sections presented in two consecutive steps");
      if (in_valid && in_group_start) begin
        int reserved;
        reserved = (32'(filled.wrap) * DEPTH + 32'(filled.index) - 32'(read.wrap) * DEPTH
                    - 32'(read.index) + 2 * DEPTH) % (2 * DEPTH) + 32'(in_group_size);
        assert (reserved <= DEPTH)
          else $error("reorder buffer overflow, %0d sections reserved", reserved);
      end
    end
  end
`endif

endmodule
