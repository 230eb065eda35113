// Packer bench: sections from a file, random step gaps, bytes to a file
module tb_packer;
  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic       step = 1'b0;
  logic       sec_valid = 1'b0;
  logic       sec_last, sec_term, sec_u1, sec_u2, sec_u3, sec_unreliable;
  logic [3:0] sec_bits_a, sec_bits_b;
  logic [9:0] sec_uncoded_a, sec_uncoded_b;
  logic [1:0] byte_count;
  logic [7:0] byte0, byte1;
  logic       erased0, erased1;

  sdm_packer dut (.*);

  always #5 clk = ~clk;

  int fin, fout, seed, gap_percent, idle_percent, n;
  int last, term, u1, u2, u3, ba, bb, ua, ub, unrel;

  task automatic next_step(input logic with_section);
    while ($urandom_range(99) < idle_percent) begin
      @(posedge clk); #1;
      step = 1'b0;
      sec_valid = 1'bx;
    end
    @(posedge clk); #1;
    step = 1'b1;
    sec_valid = with_section;
  endtask

  initial begin
    string sections, out;
    if (!$value$plusargs("sections=%s", sections)) $fatal(1, "no sections");
    if (!$value$plusargs("out=%s", out)) $fatal(1, "no out");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 30;
    if (!$value$plusargs("idle=%d", idle_percent)) idle_percent = 20;
    void'($urandom(seed));
    fin = $fopen(sections, "r");
    fout = $fopen(out, "w");
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    while ($fscanf(fin, "%h %h %h %h %h %h %h %h %h %h", last, term, u1, u2, u3, ba, bb, ua, ub, unrel) == 10) begin
      next_step(1'b1);
      sec_last = last[0]; sec_term = term[0]; sec_u1 = u1[0]; sec_u2 = u2[0]; sec_u3 = u3[0];
      sec_bits_a = ba[3:0]; sec_bits_b = bb[3:0]; sec_uncoded_a = ua[9:0]; sec_uncoded_b = ub[9:0];
      sec_unreliable = unrel[0];
      next_step(1'b0);
      while ($urandom_range(99) < gap_percent) next_step(1'b0);
    end
    repeat (8) next_step(1'b0);
    @(posedge clk);
    $fclose(fout);
    $finish;
  end

  always @(posedge clk) begin
    if (!rst && step) begin
      if (byte_count >= 2'd1) $fwrite(fout, "%02x %0d\n", byte0, erased0);
      if (byte_count == 2'd2) $fwrite(fout, "%02x %0d\n", byte1, erased1);
    end
  end
endmodule
