// RS decoder bench. The bench plays the step control: it registers a step
// from back_room, and the bytes of a step reach the decoder two cycles
// later, as they do through the deinterleaver. out_ready follows a random
// pattern with long stalls, or stays high to measure the rate.
module tb_rs;
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [4:0]  cfg_parity;
  logic [1:0]  in_count;
  logic [7:0]  in_byte0, in_byte1;
  logic        in_erased0, in_erased1;
  logic        back_room;
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_cw_start, out_uncorr;
  logic        out_ready;

  sdm_rs_decoder dut (.*);

  always #5 clk = ~clk;

  logic [8:0] stream [$];
  int fout, stall_mode, step_percent, two_percent;
  int unsigned cycles, room_low, sent;
  logic step;
  logic [1:0] stage1_count, stage2_count;
  logic [8:0] stage1_cell [2];
  logic [8:0] stage2_cell [2];
  int stall_left;

  assign in_count = stage2_count;
  assign {in_erased0, in_byte0} = stage2_cell[0];
  assign {in_erased1, in_byte1} = stage2_cell[1];

  always @(posedge clk) begin
    if (rst) begin
      step <= 1'b0;
      stage1_count <= 2'd0;
      stage2_count <= 2'd0;
    end else begin
      step <= back_room && stream.size() > 0 && $urandom_range(99) < step_percent;
      stage1_count <= 2'd0;
      if (step) begin
        int n;
        n = ($urandom_range(99) < two_percent) ? 2 : $urandom_range(2);
        if (n > stream.size()) n = stream.size();
        stage1_count <= 2'(n);
        for (int i = 0; i < n; i++) stage1_cell[i] <= stream.pop_front();
        sent <= sent + n;
      end
      stage2_count <= stage1_count;
      stage2_cell <= stage1_cell;
    end
  end

  // out_ready: mode 0 always, 1 random, 2 random with long stalls, 3 low
  // for the first 30,000 cycles and then random
  always @(posedge clk) begin
    if (stall_mode == 3 && cycles < 30000) begin
      out_ready <= 1'b0;
    end else if (stall_mode == 0) begin
      out_ready <= 1'b1;
    end else if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      out_ready <= 1'b0;
    end else begin
      out_ready <= $urandom_range(99) < 70;
      if (stall_mode == 2 && $urandom_range(999) == 0) stall_left <= $urandom_range(3000, 200);
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      cycles <= cycles + 1;
      if (!back_room && sent >= 255 * 2 && stream.size() > 0) room_low <= room_low + 1;
      if (out_valid && out_ready) $fwrite(fout, "%08x %0d %0d\n", out_data, out_cw_start, out_uncorr);
    end
  end

  initial begin
    string bytes, out;
    int fin, b, e, seed, idle_end;
    if (!$value$plusargs("bytes=%s", bytes)) $fatal(1, "no bytes");
    if (!$value$plusargs("out=%s", out)) $fatal(1, "no out");
    if (!$value$plusargs("parity=%d", cfg_parity)) cfg_parity = 5'd16;
    if (!$value$plusargs("stall=%d", stall_mode)) stall_mode = 1;
    if (!$value$plusargs("step=%d", step_percent)) step_percent = 100;
    if (!$value$plusargs("two=%d", two_percent)) two_percent = 100;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    fin = $fopen(bytes, "r");
    while ($fscanf(fin, "%h %h", b, e) == 2) stream.push_back({e[0], b[7:0]});
    fout = $fopen(out, "w");
    stall_left = 0;
    cycles = 0;
    room_low = 0;
    sent = 0;
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    fork
      wait (stream.size() == 0);
      begin
        #(64'd200000 * (64'(stream.size()) / 64'd255 + 64'd1));
        $display("TIMEOUT with %0d bytes left", stream.size());
        $finish;
      end
    join_any
    disable fork;
    // drain with the output open
    stall_mode = 0;
    idle_end = 0;
    while (idle_end < 600) begin
      @(posedge clk);
      idle_end = out_valid ? 0 : idle_end + 1;
    end
    $fclose(fout);
    $display("RS cycles %0d back_room_low %0d", cycles, room_low);
    $finish;
  end
endmodule
