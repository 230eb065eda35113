// Unit bench of sdm_demapper: steps from a stimulus file, section records and figures out
module tb_demapper;

  parameter int RELIABILITY_DEPTH = 24;
  string directory = ".";

  logic clk = 1'b0;
  always #1 clk = !clk;

  logic              rst;
  logic              step;
  logic              tone_valid;
  logic              tone_start;
  logic              tone_last;
  logic              tone_term;
  logic              tone_half;
  logic signed [9:0] tone_i;
  logic signed [9:0] tone_q;
  logic [3:0]        tone_bits;
  logic [14:0]       tone_scale;
  logic [3:0]        tone_thresh;
  logic              sec_valid;
  logic              sec_last;
  logic              sec_term;
  logic              sec_u1;
  logic              sec_u2;
  logic              sec_u3;
  logic [3:0]        sec_bits_a;
  logic [3:0]        sec_bits_b;
  logic [9:0]        sec_uncoded_a;
  logic [9:0]        sec_uncoded_b;
  logic              sec_unreliable;

  sdm_demapper #(.RELIABILITY_DEPTH(RELIABILITY_DEPTH)) dut (.*);

  // faults forced into the design, each of which must trip its assertion
`ifdef FAULT_QUEUE
  initial begin
    wait (steps_taken == 100);
    force dut.u_stage1.u_traceback.queue_ready = '0;
  end
`endif
`ifdef FAULT_REORDER
  initial begin
    wait (steps_taken == 100);
    force dut.u_reorder.empty = 1'b1;
  end
`endif
`ifdef FAULT_LATE
  initial begin
    wait (steps_taken == 40);
    force dut.u_window.pop = '0;
  end
`endif
`ifdef FAULT_COLLISION
  initial begin
    wait (steps_taken == 100);
    force dut.u_window.read_count = dut.u_window.count;
  end
`endif
`ifdef FAULT_HALF
  initial begin
    wait (steps_taken == 100);
    force tone_half = 1'b0;
  end
`endif
`ifdef FAULT_SPACING
  initial begin
    wait (sections_out == 3);
    @(negedge clk);
    force dut.u_reorder.sec_valid = 1'b1;
    repeat (3) @(negedge clk);
    release dut.u_reorder.sec_valid;
  end
`endif

  // step counter and figures
  int steps_taken = 0;
  int section_entry[$];
  int last_entry[$];
  int stage1_age_max = 0;
  int output_latency_max = 0;
  int last_latency_max = 0;
  int queue1_max = 0;
  int queue2_max = 0;
  int results_max = 0;
  int reorder_max = 0;
  int sections_out = 0;

  always @(posedge clk) begin
    if (!rst && step) begin
      int reserved;
      if (tone_valid && !tone_half)
        section_entry.push_back(steps_taken);
      if (tone_valid && tone_last)
        last_entry.push_back(steps_taken);
      for (int macro = 0; macro < 2; macro++) begin
        if (dut.u_window.pop[macro]) begin
          int age;
          age = int'(8'(dut.u_window.count - {dut.u_window.queue[dut.u_window.head[macro]][18:12], macro[0]}));
          if (age > stage1_age_max)
            stage1_age_max = age;
        end
        if (int'(dut.u_window.queued[macro]) > results_max)
          results_max = int'(dut.u_window.queued[macro]);
      end
      if (int'(dut.u_stage1.u_traceback.queued) > queue1_max)
        queue1_max = int'(dut.u_stage1.u_traceback.queued);
      if (int'(dut.u_stage2.u_traceback.queued) > queue2_max)
        queue2_max = int'(dut.u_stage2.u_traceback.queued);
      reserved = (int'(dut.u_reorder.filled.wrap) * 48 + int'(dut.u_reorder.filled.index)
                  - int'(dut.u_reorder.read.wrap) * 48 - int'(dut.u_reorder.read.index) + 96) % 96;
      if (dut.u_reorder.in_valid && dut.u_reorder.in_group_start)
        reserved += int'(dut.u_reorder.in_group_size);
      if (reserved > reorder_max)
        reorder_max = reserved;
      if (sec_valid) begin
        int entry;
        entry = section_entry.pop_front();
        if (steps_taken - entry > output_latency_max)
          output_latency_max = steps_taken - entry;
        if (sec_last) begin
          int last;
          last = last_entry.pop_front();
          if (steps_taken - last > last_latency_max)
            last_latency_max = steps_taken - last;
        end
        sections_out++;
      end
      steps_taken++;
    end
  end

  // section records
  int got;

  always @(posedge clk) begin
    if (!rst && step && sec_valid)
      $fwrite(got, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", sec_u1, sec_u2, sec_u3, sec_bits_a,
              sec_bits_b, sec_uncoded_a, sec_uncoded_b, sec_term, sec_last, sec_unreliable);
  end

  // stimulus
  initial begin
    int stimulus;
    int fields;
    int gap, valid, start, last, term, half, i, q, bits, scale, thresh;

    void'($value$plusargs("dir=%s", directory));
    stimulus = $fopen({directory, "/stimulus.txt"}, "r");
    got = $fopen({directory, "/got.txt"}, "w");
    if (stimulus == 0 || got == 0)
      $fatal(1, "cannot open the files in %s", directory);

    rst = 1'b1;
    step = 1'b0;
    {tone_valid, tone_start, tone_last, tone_term, tone_half} = '0;
    {tone_i, tone_q, tone_bits, tone_scale, tone_thresh} = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    forever begin
      fields = $fscanf(stimulus, "%d %d %d %d %d %d %d %d %d %d %d\n",
                       gap, valid, start, last, term, half, i, q, bits, scale, thresh);
      if (fields != 11)
        break;
      step = 1'b0;
      repeat (gap) @(negedge clk);
      tone_valid = valid[0];
      tone_start = start[0];
      tone_last = last[0];
      tone_term = term[0];
      tone_half = half[0];
      tone_i = i[9:0];
      tone_q = q[9:0];
      tone_bits = bits[3:0];
      tone_scale = scale[14:0];
      tone_thresh = thresh[3:0];
      step = 1'b1;
      @(negedge clk);
    end
    step = 1'b0;
    repeat (4) @(negedge clk);

    $display("FIGURE steps %0d", steps_taken);
    $display("FIGURE sections %0d", sections_out);
    $display("FIGURE stage1_result_age_max %0d", stage1_age_max);
    $display("FIGURE output_latency_max %0d", output_latency_max);
    $display("FIGURE last_tone_to_last_section_max %0d", last_latency_max);
    $display("FIGURE queue_max %0d %0d", queue1_max, queue2_max);
    $display("FIGURE result_queue_max %0d", results_max);
    $display("FIGURE reorder_max %0d", reorder_max);
    $fclose(got);
    $finish;
  end

endmodule
