// Output side of the RS decoder. Corrections arrive in ascending position
// order into a list, and each finished codeword leaves its count and flag in
// a small queue. A sequencer walks the beats of the oldest codeword and
// folds every correction of a beat into its XOR mask, one per cycle, before
// it hands the beat on. The beat is then read from the codeword buffer and
// leaves, masked and corrected, through a 4-entry queue whose free room
// covers the two reads in flight.
module sdm_rs_output (
  input  logic        clk,
  input  logic        rst,
  input  logic [4:0]  parity,
  input  logic        push,
  input  logic [7:0]  push_position,
  input  logic [7:0]  push_value,
  input  logic        mark,
  input  logic        finish,
  input  logic        uncorrectable,
  input  logic [4:0]  correction_count,
  output logic [5:0]  list_free,
  output logic        read_valid,
  output logic        read_half,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  output logic        release_slot,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_cw_start,
  output logic        out_uncorr,
  input  logic        out_ready
);

  localparam int LIST_DEPTH = 16;
  localparam int QUEUE_DEPTH = 4;

  logic [6:0] beats;
  logic       beats_odd;
  logic [31:0] last_lanes;

  assign beats = 7'((9'd258 - 9'(parity)) >> 2);
  assign beats_odd = parity[2];
  assign last_lanes = parity[1] ? 32'h0000_00FF : 32'h00FF_FFFF;

  // Correction list
  logic [7:0] list_position [LIST_DEPTH];
  logic [7:0] list_value [LIST_DEPTH];
  logic [4:0] list_write;
  logic [4:0] list_read;
  logic [4:0] list_mark;
  logic       list_pop;
  logic [4:0] list_used;

  assign list_used = list_write - list_read;
  assign list_free = 6'(LIST_DEPTH) - 6'(list_used);

  always_ff @(posedge clk) begin
    if (rst) begin
      list_write <= 5'd0;
      list_read <= 5'd0;
      list_mark <= 5'd0;
    end else begin
      if (mark) begin
        list_mark <= list_write;
      end
      if (finish && uncorrectable) begin
        list_write <= list_mark;
      end else if (push) begin
        list_write <= list_write + 5'd1;
      end
      if (list_pop) begin
        list_read <= list_read + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      list_position[list_write[3:0]] <= push_position;
      list_value[list_write[3:0]] <= push_value;
    end
  end

  // Codeword queue
  logic       codeword_uncorr [8];
  logic [4:0] codeword_count [8];
  logic [3:0] codeword_write;
  logic [3:0] codeword_read;
  logic       codeword_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      codeword_write <= 4'd0;
      codeword_read <= 4'd0;
    end else begin
      if (finish) begin
        codeword_write <= codeword_write + 4'd1;
      end
      if (codeword_pop) begin
        codeword_read <= codeword_read + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      codeword_uncorr[codeword_write[2:0]] <= uncorrectable;
      codeword_count[codeword_write[2:0]] <= correction_count;
    end
  end

  // Beat sequencer
  logic        active;
  logic [2:0]  slot;
  logic [5:0]  beat;
  logic [4:0]  remaining;
  logic        uncorr;
  logic [31:0] mask;
  logic        match;
  logic        emit;
  logic        beat_last;
  logic [7:0]  head_position;
  logic [7:0]  head_value;

  logic        ticket_valid;
  logic [2:0]  ticket_slot;
  logic [5:0]  ticket_beat;
  logic [31:0] ticket_mask;
  logic        ticket_first;
  logic        ticket_last;
  logic        ticket_uncorr;
  logic        issue;

  assign head_position = list_position[list_read[3:0]];
  assign head_value = list_value[list_read[3:0]];
  assign match = active && remaining != 5'd0 && head_position[7:2] == beat;
  assign emit = active && !match && (!ticket_valid || issue);
  assign beat_last = (7'(beat) == beats - 7'd1);
  assign list_pop = match;
  assign codeword_pop = !active && (codeword_write != codeword_read);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      slot <= 3'd0;
      ticket_valid <= 1'b0;
    end else begin
      if (codeword_pop) begin
        active <= 1'b1;
      end else if (emit && beat_last) begin
        active <= 1'b0;
        slot <= slot + 3'd1;
      end
      if (emit) begin
        ticket_valid <= 1'b1;
      end else if (issue) begin
        ticket_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (codeword_pop) begin
      remaining <= codeword_count[codeword_read[2:0]];
      uncorr <= codeword_uncorr[codeword_read[2:0]];
      beat <= 6'd0;
      mask <= 32'd0;
    end else if (match) begin
      // Lanes use constant offsets because a variable part-select on the
      // left is read back by Yosys as a shift that Verilator zeroes.
      for (int l = 0; l < 4; l++) begin
        if (head_position[1:0] == 2'(l)) begin
          mask[8*l +: 8] <= mask[8*l +: 8] ^ head_value;
        end
      end
      remaining <= remaining - 5'd1;
    end else if (emit) begin
      mask <= 32'd0;
      beat <= beat + 6'd1;
    end
    if (emit) begin
      ticket_slot <= slot;
      ticket_beat <= beat;
      ticket_mask <= mask;
      ticket_first <= (beat == 6'd0);
      ticket_last <= beat_last;
      ticket_uncorr <= uncorr;
    end
  end

  // Read and output queue
  logic        stage_a_valid;
  logic        stage_b_valid;
  logic [31:0] stage_a_mask;
  logic [31:0] stage_b_mask;
  logic        stage_a_first;
  logic        stage_b_first;
  logic        stage_a_uncorr;
  logic        stage_b_uncorr;
  logic        stage_a_last;
  logic        stage_b_last;
  logic [31:0] beat_data;

  logic [31:0] queue_data [QUEUE_DEPTH];
  logic        queue_first [QUEUE_DEPTH];
  logic        queue_uncorr [QUEUE_DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_pop;

  assign queue_count = queue_write - queue_read;
  assign issue = ticket_valid
               && (queue_count + 3'(stage_a_valid) + 3'(stage_b_valid) < 3'(QUEUE_DEPTH));
  assign read_valid = issue;
  assign read_half = ticket_beat[0] ^ (ticket_slot[0] & beats_odd);
  assign read_address = {ticket_slot, ticket_beat[5:1]};
  assign release_slot = issue && ticket_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
      queue_write <= 3'd0;
      queue_read <= 3'd0;
    end else begin
      stage_a_valid <= issue;
      stage_b_valid <= stage_a_valid;
      if (stage_b_valid) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage_a_mask <= ticket_mask;
      stage_a_last <= ticket_last;
      stage_a_first <= ticket_first;
      stage_a_uncorr <= ticket_uncorr;
    end
    stage_b_mask <= stage_a_mask;
    stage_b_last <= stage_a_last;
    stage_b_first <= stage_a_first;
    stage_b_uncorr <= stage_a_uncorr;
  end

  // Lanes past the last data byte leave as zero
  assign beat_data = (read_data ^ stage_b_mask) & (stage_b_last ? last_lanes : 32'hFFFF_FFFF);

  always_ff @(posedge clk) begin
    if (stage_b_valid) begin
      queue_data[queue_write[1:0]] <= beat_data;
      queue_first[queue_write[1:0]] <= stage_b_first;
      queue_uncorr[queue_write[1:0]] <= stage_b_uncorr;
    end
  end

  assign out_valid = (queue_count != 3'd0);
  assign out_data = queue_data[queue_read[1:0]];
  assign out_cw_start = queue_first[queue_read[1:0]];
  assign out_uncorr = queue_uncorr[queue_read[1:0]];
  assign queue_pop = out_valid && out_ready;

`ifndef SYNTHESIS
  // Checks start once the core reset has been seen, because the flops start
  // random in gate-level and random-start runs.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(push && list_free == 6'd0))
        else $error("rs output: correction list overflows");
      assert (!(finish && codeword_write - codeword_read == 4'd8))
        else $error("rs output: codeword queue overflows");
      assert (!(codeword_pop && active))
        else $error("rs output: codeword started while one is active");
    end
  end
`endif

endmodule
