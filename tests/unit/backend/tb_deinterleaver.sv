// Deinterleaver bench. Each run resets the unit at one depth, sends random
// bytes (0 to 2 per step, or always 2) and checks every output byte against
// the input history: byte k equals input k - (15 - k mod 16) * 16 * D, or a
// zero byte marked erased when that index is negative.
module tb_deinterleaver;
  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic       step = 1'b0;
  logic [7:0] cfg_depth;
  logic [1:0] in_count = 2'd0;
  logic [7:0] in_byte0, in_byte1;
  logic       in_erased0, in_erased1;
  logic [1:0] out_count;
  logic [7:0] out_byte0, out_byte1;
  logic       out_erased0, out_erased1;

  sdm_deinterleaver dut (.*);

  always #5 clk = ~clk;

  logic [8:0] history [65536];
  int unsigned sent, checked, errors, fout, fin_dump;
  int idle_percent;
  bit full;

  function automatic logic [8:0] expected(int unsigned k, int depth);
    int source;
    source = int'(k) - (15 - int'(k % 16)) * 16 * depth;
    return (source < 0) ? 9'h100 : history[source % 65536];
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      for (int i = 0; i < 2; i++) begin
        if (int'(out_count) > i) begin
          logic [8:0] got;
          logic [8:0] want;
          got = (i == 0) ? {out_erased0, out_byte0} : {out_erased1, out_byte1};
          want = expected(checked, int'(cfg_depth));
          if (got !== want) begin
            errors++;
            if (errors < 10) $display("depth %0d byte %0d: got %03x expected %03x", cfg_depth, checked, got, want);
          end
          if (fout != 0) $fwrite(fout, "%02x %0d\n", got[7:0], got[8]);
          checked++;
        end
      end
    end
  end

  task automatic run(input int depth, input int unsigned steps);
    rst = 1'b1;
    step = 1'b0;
    cfg_depth = depth[7:0];
    sent = 0;
    checked = 0;
    repeat (3) @(posedge clk);
    #1 rst = 1'b0;
    // the unit takes its start rows from empty steps
    repeat (2) begin
      @(posedge clk); #1;
      step = 1'b1;
      in_count = 2'd0;
    end
    for (int unsigned s = 0; s < steps; s++) begin
      @(posedge clk); #1;
      if (!full && $urandom_range(99) < idle_percent) begin
        step = 1'b0;
        in_count = 2'($urandom_range(2));
        s--;
        continue;
      end
      step = 1'b1;
      in_count = full ? 2'd2 : 2'($urandom_range(2));
      in_byte0 = 8'($urandom);
      in_byte1 = 8'($urandom);
      in_erased0 = ($urandom_range(9) == 0);
      in_erased1 = ($urandom_range(9) == 0);
      if (in_count >= 2'd1) begin
        history[(sent++) % 65536] = {in_erased0, in_byte0};
        if (fin_dump != 0) $fwrite(fin_dump, "%02x %0d\n", in_byte0, in_erased0);
      end
      if (in_count == 2'd2) begin
        history[(sent++) % 65536] = {in_erased1, in_byte1};
        if (fin_dump != 0) $fwrite(fin_dump, "%02x %0d\n", in_byte1, in_erased1);
      end
    end
    @(posedge clk); #1;
    step = 1'b0;
    repeat (4) @(posedge clk);
    if (checked != sent) begin
      errors++;
      $display("depth %0d: %0d bytes out for %0d in", depth, checked, sent);
    end
  endtask

  initial begin
    int depth, first, last, seed;
    int unsigned steps;
    string out;
    string dump;
    fout = 0;
    fin_dump = 0;
    if ($value$plusargs("out=%s", out)) fout = $fopen(out, "w");
    if ($value$plusargs("in=%s", dump)) fin_dump = $fopen(dump, "w");
    if (!$value$plusargs("first=%d", first)) first = 1;
    if (!$value$plusargs("last=%d", last)) last = first;
    if (!$value$plusargs("steps=%d", steps)) steps = 40000;
    if (!$value$plusargs("full=%d", full)) full = 1'b0;
    if (!$value$plusargs("idle=%d", idle_percent)) idle_percent = 20;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors = 0;
    for (depth = first; depth <= last; depth++) begin
      run(depth, steps);
    end
    if (fout != 0) $fclose(fout);
    if (fin_dump != 0) $fclose(fin_dump);
    $display("DEINTERLEAVER depths %0d..%0d: %0s", first, last, errors == 0 ? "PASS" : "FAIL");
    $finish;
  end
endmodule
