// Tone window between the stages, two 128x64 register files at step count mod 256
//
// Every step writes the incoming tone into macro (count mod 2) and reads, from
// the same macro, the tone written DELAY steps before, which reaches stage 2 two
// steps later from the macro's holding register. Stage-1 results of a section
// wait in one queue with a read pointer per macro, and each tone's result is
// written into its entry, with the write mask, in a step in which its macro's
// write port is free. The result writes use every free port under sustained
// traffic, so a burst of tracebacks leaves a backlog of up to 23 results per
// macro.
module sdm_tone_window #(
  parameter int DELAY = 160,
  parameter int RESULT_DEPTH = 32
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              step,
  input  logic [7:0]        count,

  // tone entering stage 1
  input  logic              in_valid,
  input  logic              in_start,
  input  logic              in_last,
  input  logic              in_term,
  input  logic signed [9:0] in_i,
  input  logic signed [9:0] in_q,
  input  logic [3:0]        in_bits,
  input  logic [14:0]       in_scale,
  input  logic [3:0]        in_thresh,

  // stage-1 result of a section: coded bits (v1, v0, w1, w0), where they agree
  // with the register exchange, and the section's reliability
  input  logic              result_push,
  input  logic [6:0]        result_section,
  input  logic [3:0]        result_coded,
  input  logic [3:0]        result_agree,
  input  logic [3:0]        result_reliability,

  // tone for stage 2, written DELAY + 2 steps ago
  output logic              out_valid,
  output logic              out_start,
  output logic              out_last,
  output logic              out_term,
  output logic signed [9:0] out_i,
  output logic signed [9:0] out_q,
  output logic [3:0]        out_bits,
  output logic [14:0]       out_scale,
  output logic [3:0]        out_thresh,
  output logic [9:0]        out_prior
);

  localparam int POINTER_WIDTH = $clog2(RESULT_DEPTH);
  localparam logic [63:0] RESULT_MASK = {7'd0, 10'h3FF, 47'd0};

  // entry layout: result at 56:47, flags at 46:43, tone at 42:0
  logic [63:0] tone_word;

  assign tone_word = {7'd0, 10'd0, in_valid, in_start, in_last, in_term, in_thresh, in_scale, in_bits,
                      in_q, in_i};

  // result queue: entry {section, coded, agree, reliability}, one head per macro
  logic [RESULT_DEPTH-1:0][18:0] queue;
  logic [RESULT_DEPTH-1:0]       slot_write;
  logic [1:0][18:0]              head_entry;
  logic [1:0][16:0]              waiting;
  logic [1:0][POINTER_WIDTH-1:0] head;
  logic [POINTER_WIDTH-1:0]      tail;
  logic [1:0][POINTER_WIDTH:0]   queued;
  logic [1:0]                    pop;

  always_comb begin
    for (int macro = 0; macro < 2; macro++)
      pop[macro] = (count[0] != macro[0]) && queued[macro] != '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      queued <= '0;
    end else if (step) begin
      if (result_push)
        tail <= tail + 1'b1;
      for (int macro = 0; macro < 2; macro++) begin
        if (pop[macro])
          head[macro] <= head[macro] + 1'b1;
        queued[macro] <= queued[macro] + (POINTER_WIDTH+1)'(result_push) - (POINTER_WIDTH+1)'(pop[macro]);
      end
    end
  end

  // one-hot slots, each its own gated group
  always_comb begin
    for (int slot = 0; slot < RESULT_DEPTH; slot++)
      slot_write[slot] = step && result_push && tail == POINTER_WIDTH'(slot);
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < RESULT_DEPTH; slot++)
      if (slot_write[slot])
        queue[slot] <= {result_section, result_coded, result_agree, result_reliability};
  end

  // window result of the tone, {h1, h0, r1, r0}: macro 0 takes (v1, v0), macro 1 (w1, w0)
  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      logic [1:0] coded;
      logic [1:0] agree;
      head_entry[macro] = '0;
      for (int slot = 0; slot < RESULT_DEPTH; slot++)
        head_entry[macro] = head_entry[macro] | (queue[slot] & {19{head[macro] == POINTER_WIDTH'(slot)}});
      coded = macro[0] ? head_entry[macro][9:8] : head_entry[macro][11:10];
      agree = macro[0] ? head_entry[macro][5:4] : head_entry[macro][7:6];
      waiting[macro] = {head_entry[macro][18:12], coded,
                        head_entry[macro][3:0] & {4{agree[1]}}, head_entry[macro][3:0] & {4{agree[0]}}};
    end
  end

  // macros
  logic [7:0]       read_count;
  logic [1:0]       read_enable;
  logic [1:0]       write_enable;
  logic [1:0][6:0]  write_address;
  logic [1:0][63:0] write_data;
  logic [1:0][63:0] write_mask;
  logic [1:0][63:0] read_data;

  assign read_count = count - 8'(DELAY);

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      read_enable[macro] = step && count[0] == macro[0];
      write_enable[macro] = step && (count[0] == macro[0] || pop[macro]);
      if (count[0] == macro[0]) begin
        write_address[macro] = count[7:1];
        write_data[macro] = tone_word;
        write_mask[macro] = '1;
      end else begin
        write_address[macro] = waiting[macro][16:10];
        write_data[macro] = {7'd0, waiting[macro][9:0], 47'd0};
        write_mask[macro] = RESULT_MASK;
      end
    end
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    sdm_regfile_128x64 u_regfile (
      .clk       (clk),
      .read_en   (read_enable[macro]),
      .read_addr (read_count[7:1]),
      .read_data (read_data[macro]),
      .write_en  (write_enable[macro]),
      .write_addr(write_address[macro]),
      .write_data(write_data[macro]),
      .write_mask(write_mask[macro])
    );
  end

  // Each macro is read every second step, so one holding register each keeps
  // the word until the step after next.
  logic [1:0]       capture;
  logic [1:0][56:0] hold;

  always_ff @(posedge clk) begin
    if (rst)
      capture <= '0;
    else
      capture <= read_enable;
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++)
      if (capture[macro])
        hold[macro] <= read_data[macro][56:0];
  end

  // nothing is valid until every entry read has been written once
  logic primed;

  always_ff @(posedge clk) begin
    if (rst)
      primed <= 1'b0;
    else if (step && count == 8'(DELAY + 1))
      primed <= 1'b1;
  end

  logic [56:0] word;

  assign word = hold[count[0]];
  assign out_valid = primed && word[46];
  assign out_start = word[45];
  assign out_last = word[44];
  assign out_term = word[43];
  assign out_thresh = word[42:39];
  assign out_scale = word[38:24];
  assign out_bits = word[23:20];
  assign out_q = word[19:10];
  assign out_i = word[9:0];
  assign out_prior = word[56:47];

`ifndef SYNTHESIS
  // Checks start once the core reset has been seen, because the registers
  // they read hold anything before it.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    if (reset_seen && !rst && step) begin
      for (int macro = 0; macro < 2; macro++) begin
        if (read_enable[macro])
          assert (!write_enable[macro] || write_address[macro] != read_count[7:1])
            else $error("window read meets a write at address %0d of macro %0d", read_count[7:1], macro);
        assert (32'(queued[macro]) + 32'(result_push) - 32'(pop[macro]) <= RESULT_DEPTH)
          else $error("stage-1 result queue %0d overflow", macro);
        for (int slot = 0; slot < RESULT_DEPTH; slot++) begin
          if (32'(POINTER_WIDTH'(slot - 32'(head[macro]))) < 32'(queued[macro])) begin
            logic [7:0] age;
            age = count - {queue[slot][18:12], macro[0]};
            assert (age < 8'(DELAY))
              else $error("stage-1 result of window entry %0d is %0d steps old, read at %0d",
                          {queue[slot][18:12], macro[0]}, age, DELAY);
          end
        end
      end
    end
  end
`endif

endmodule
