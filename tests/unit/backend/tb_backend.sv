// Back-end bench: sections from a file through packer, deinterleaver and RS
// decoder. The bench plays the step control (a registered step from
// back_room, random gaps) and the output FIFO (random out_ready with stalls).
module tb_backend;
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        step;
  logic [4:0]  cfg_parity;
  logic [7:0]  cfg_depth;
  logic        sec_valid;
  logic        sec_last, sec_term, sec_u1, sec_u2, sec_u3, sec_unreliable;
  logic [3:0]  sec_bits_a, sec_bits_b;
  logic [9:0]  sec_uncoded_a, sec_uncoded_b;
  logic        back_room;
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_cw_start, out_uncorr;
  logic        out_ready;

  sdm_backend dut (.*);

  always #5 clk = ~clk;

  typedef struct packed {
    logic       last, term, u1, u2, u3, unreliable;
    logic [3:0] bits_a, bits_b;
    logic [9:0] uncoded_a, uncoded_b;
  } section_t;

  section_t sections [$];
  int fout, step_percent, section_percent, stall_mode, stall_left;
  int unsigned room_low;
  logic presented;

  // Step control: a section goes out in a step, never in two steps running
  always @(posedge clk) begin
    if (rst) begin
      step <= 1'b0;
      sec_valid <= 1'b0;
      presented <= 1'b0;
    end else begin
      if (step && sec_valid) void'(sections.pop_front());
      step <= back_room && ($urandom_range(99) < step_percent);
      if (step) begin
        presented <= sec_valid;
        if (!sec_valid && !presented && sections.size() > 0 && $urandom_range(99) < section_percent) begin
          sec_valid <= 1'b1;
        end else if (sec_valid) begin
          sec_valid <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    section_t s;
    s = (sections.size() > 0) ? sections[0] : '0;
    {sec_last, sec_term, sec_u1, sec_u2, sec_u3, sec_unreliable} =
      {s.last, s.term, s.u1, s.u2, s.u3, s.unreliable};
    sec_bits_a = s.bits_a;
    sec_bits_b = s.bits_b;
    sec_uncoded_a = s.uncoded_a;
    sec_uncoded_b = s.uncoded_b;
  end

  always @(posedge clk) begin
    if (stall_mode == 0) begin
      out_ready <= 1'b1;
    end else if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      out_ready <= 1'b0;
    end else begin
      out_ready <= $urandom_range(99) < 60;
      if (stall_mode == 2 && $urandom_range(1999) == 0) stall_left <= $urandom_range(5000, 500);
    end
  end

  always @(posedge clk) begin
    if (!rst && !back_room) room_low <= room_low + 1;
    if (!rst && out_valid && out_ready) $fwrite(fout, "%08x %0d %0d\n", out_data, out_cw_start, out_uncorr);
  end

  initial begin
    string path, out;
    int fin, seed, idle;
    int last, term, u1, u2, u3, ba, bb, ua, ub, unrel;
    if (!$value$plusargs("sections=%s", path)) $fatal(1, "no sections");
    if (!$value$plusargs("out=%s", out)) $fatal(1, "no out");
    if (!$value$plusargs("parity=%d", cfg_parity)) cfg_parity = 5'd16;
    if (!$value$plusargs("depth=%d", cfg_depth)) cfg_depth = 8'd16;
    if (!$value$plusargs("step=%d", step_percent)) step_percent = 90;
    if (!$value$plusargs("section=%d", section_percent)) section_percent = 90;
    if (!$value$plusargs("stall=%d", stall_mode)) stall_mode = 1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    fin = $fopen(path, "r");
    while ($fscanf(fin, "%h %h %h %h %h %h %h %h %h %h", last, term, u1, u2, u3, ba, bb, ua, ub, unrel) == 10) begin
      section_t s;
      s.last = last[0]; s.term = term[0]; s.u1 = u1[0]; s.u2 = u2[0]; s.u3 = u3[0];
      s.bits_a = ba[3:0]; s.bits_b = bb[3:0]; s.uncoded_a = ua[9:0]; s.uncoded_b = ub[9:0];
      s.unreliable = unrel[0];
      sections.push_back(s);
    end
    fout = $fopen(out, "w");
    stall_left = 0;
    room_low = 0;
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    fork
      wait (sections.size() == 0);
      begin
        #(64'd2000 * (64'(sections.size()) + 64'd100));
        $display("TIMEOUT with %0d sections left", sections.size());
        $finish;
      end
    join_any
    disable fork;
    stall_mode = 0;
    // the packer and the pipeline empty within a few steps; then the decoder
    idle = 0;
    while (idle < 2000) begin
      @(posedge clk);
      idle = out_valid ? 0 : idle + 1;
    end
    $fclose(fout);
    $display("BACKEND back_room_low %0d", room_low);
    $finish;
  end
endmodule
