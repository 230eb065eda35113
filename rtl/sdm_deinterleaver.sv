// Convolutional deinterleaver, 16 branches of depth D, on a ring of 32,768
// cells of 9 bits (erasure flag over byte) in four single-port macros. Byte k
// is written to cell k and read back from cell k - (15 - k mod 16) * 16 * D,
// which is 16 * row + k mod 16 for a read row that we keep per byte and step
// by D or 1 - 15 * D. Even cells live in macros 0 and 1 and odd cells in
// macros 2 and 3, so the two bytes of a step never share a macro pair. Within
// a pair, cell k lands in macro k[3], word address k[14:4], slot k[2:1].
// Whole words gather per pair and wait in a 2-word buffer until a step whose
// read leaves their macro free. Read data is used two cycles after the step.
module sdm_deinterleaver (
  input  logic       clk,
  input  logic       rst,
  input  logic       step,
  input  logic [7:0] cfg_depth,
  input  logic [1:0] in_count,
  input  logic [7:0] in_byte0,
  input  logic [7:0] in_byte1,
  input  logic       in_erased0,
  input  logic       in_erased1,
  output logic [1:0] out_count,
  output logic [7:0] out_byte0,
  output logic [7:0] out_byte1,
  output logic       out_erased0,
  output logic       out_erased1
);

  localparam logic [1:0] SOURCE_MACRO = 2'd0;
  localparam logic [1:0] SOURCE_HELD = 2'd1;
  localparam logic [1:0] SOURCE_EMPTY = 2'd2;

  // Row increments, 12 bits modulo 4096
  logic [11:0] increment;
  logic [11:0] increment_double;
  logic [11:0] increment_wrap;
  logic [11:0] increment_wrap_double;
  logic [11:0] start_row0;
  logic [11:0] start_row1;

  assign increment = 12'(cfg_depth);
  assign increment_double = 12'(cfg_depth) << 1;

  always_ff @(posedge clk) begin
    increment_wrap <= 12'd1 - (increment << 4) + increment;
    increment_wrap_double <= 12'd1 - (increment << 4) + increment_double;
  end

  // Rows of bytes 0 and 1 after reset, -15 * D and -14 * D
  assign start_row0 = increment_wrap - 12'd1;
  assign start_row1 = increment_wrap_double - 12'd1;

  // Byte index and read rows
  logic [14:0] index;
  logic        mature;
  logic        started;
  logic [11:0] row0;
  logic [11:0] row1;
  logic [14:0] index1;
  logic [15:0] index_next;
  logic [3:0]  branch [2];
  logic [11:0] row [2];
  logic [11:0] row_after1;
  logic [11:0] row_after2;

  assign index1 = index + 15'd1;
  assign branch[0] = index[3:0];
  assign branch[1] = index1[3:0];
  assign row[0] = row0;
  assign row[1] = row1;
  assign index_next = {1'b0, index} + 16'(in_count);
  assign row_after1 = row1 + ((branch[1] == 4'd15) ? increment_wrap : increment);
  assign row_after2 = row1 + ((branch[1][3:1] == 3'd7) ? increment_wrap_double : increment_double);

  always_ff @(posedge clk) begin
    if (rst) begin
      index <= 15'd0;
      mature <= 1'b0;
      started <= 1'b0;
    end else if (step) begin
      index <= index_next[14:0];
      mature <= mature | index_next[15];
      started <= started | (in_count != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      if (!started && in_count == 2'd0) begin
        row0 <= start_row0;
        row1 <= start_row1;
      end else if (in_count == 2'd1) begin
        row0 <= row1;
        row1 <= row_after1;
      end else if (in_count == 2'd2) begin
        row0 <= row_after1;
        row1 <= row_after2;
      end
    end
  end

  // Per byte of the step: pair, macro, slot and cell
  logic       present [2];
  logic       pair [2];
  logic       half [2];
  logic [1:0] slot [2];
  logic [8:0] in_cell [2];
  logic [10:0] write_address [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      present[i] = step && (int'(in_count) > i);
      pair[i] = branch[i][0];
      half[i] = branch[i][3];
      slot[i] = branch[i][2:1];
    end
    in_cell[0] = {in_erased0, in_byte0};
    in_cell[1] = {in_erased1, in_byte1};
    write_address[0] = index[14:4];
    write_address[1] = index1[14:4];
  end

  // Gathering registers and write buffers, one of each per pair
  logic [26:0] gather [2];
  logic        pending_valid [2][2];
  logic        pending_half [2][2];
  logic [10:0] pending_address [2][2];
  logic [35:0] pending_data [2][2];

  logic        push [2];
  logic [35:0] push_data [2];
  logic        push_half [2];
  logic [10:0] push_address [2];
  logic        read [2];
  logic        read_half [2];
  logic [10:0] read_address [2];
  logic        drain [2][2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      push[p] = 1'b0;
      push_data[p] = '0;
      push_half[p] = 1'b0;
      push_address[p] = '0;
      read[p] = 1'b0;
      read_half[p] = 1'b0;
      read_address[p] = '0;
      for (int i = 0; i < 2; i++) begin
        if (present[i] && pair[i] == p[0]) begin
          read[p] = 1'b1;
          read_half[p] = half[i];
          read_address[p] = row[i][10:0];
          push[p] = (slot[i] == 2'd3);
          push_data[p] = {in_cell[i], gather[p]};
          push_half[p] = half[i];
          push_address[p] = write_address[i];
        end
      end

      // A waiting word goes to its macro in a step whose read leaves it free
      drain[p][0] = step && pending_valid[p][0]
                  && !(read[p] && read_half[p] == pending_half[p][0]);
      drain[p][1] = step && pending_valid[p][1]
                  && !(read[p] && read_half[p] == pending_half[p][1])
                  && !(drain[p][0] && pending_half[p][0] == pending_half[p][1]);
    end
  end

  always_ff @(posedge clk) begin
    // Slots are selected by constant offsets to avoid a variable part-select
    // on the left, which Yosys turns into a shift that Verilator reads as zero.
    for (int i = 0; i < 2; i++) begin
      for (int s = 0; s < 3; s++) begin
        if (present[i] && slot[i] == 2'(s)) begin
          gather[pair[i]][9*s +: 9] <= in_cell[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst) begin
        pending_valid[p][0] <= 1'b0;
        pending_valid[p][1] <= 1'b0;
      end else begin
        if (drain[p][0] && !drain[p][1] && pending_valid[p][1]) begin
          pending_valid[p][0] <= 1'b1;
          pending_half[p][0] <= pending_half[p][1];
          pending_address[p][0] <= pending_address[p][1];
          pending_data[p][0] <= pending_data[p][1];
          pending_valid[p][1] <= 1'b0;
          if (push[p]) begin
            pending_valid[p][1] <= 1'b1;
            pending_half[p][1] <= push_half[p];
            pending_address[p][1] <= push_address[p];
            pending_data[p][1] <= push_data[p];
          end
        end else begin
          if (drain[p][0]) begin
            pending_valid[p][0] <= 1'b0;
          end
          if (drain[p][1]) begin
            pending_valid[p][1] <= 1'b0;
          end
          if (push[p]) begin
            if (!pending_valid[p][0] || drain[p][0]) begin
              pending_valid[p][0] <= 1'b1;
              pending_half[p][0] <= push_half[p];
              pending_address[p][0] <= push_address[p];
              pending_data[p][0] <= push_data[p];
            end else begin
              pending_valid[p][1] <= 1'b1;
              pending_half[p][1] <= push_half[p];
              pending_address[p][1] <= push_address[p];
              pending_data[p][1] <= push_data[p];
            end
          end
        end
      end
    end
  end

  // Macros: index 2 * pair + half
  logic        macro_enable [4];
  logic        macro_write [4];
  logic [10:0] macro_address [4];
  logic [38:0] macro_wdata [4];
  logic [38:0] macro_rdata [4];
  logic        macro_read [4];
  logic        macro_read_q [4];
  logic [35:0] held [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_read[m] = read[m / 2] && read_half[m / 2] == m[0];
      macro_write[m] = 1'b0;
      macro_address[m] = read_address[m / 2];
      macro_wdata[m] = '0;
      for (int e = 1; e >= 0; e--) begin
        if (drain[m / 2][e] && pending_half[m / 2][e] == m[0]) begin
          macro_write[m] = 1'b1;
          macro_address[m] = pending_address[m / 2][e];
          macro_wdata[m] = {3'b000, pending_data[m / 2][e]};
        end
      end
      macro_enable[m] = macro_read[m] || macro_write[m];
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    sdm_ram_2048x39 u_ram (
      .clk  (clk),
      .ce   (macro_enable[m]),
      .we   (macro_write[m]),
      .addr (macro_address[m]),
      .wdata(macro_wdata[m]),
      .rdata(macro_rdata[m])
    );
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (rst) begin
        macro_read_q[m] <= 1'b0;
      end else begin
        macro_read_q[m] <= macro_read[m];
      end
      if (macro_read_q[m]) begin
        held[m] <= macro_rdata[m][35:0];
      end
    end
  end

  // Source of each output byte, decided in the step
  logic [1:0] source [2];
  logic [8:0] source_cell [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      source[i] = SOURCE_MACRO;
      source_cell[i] = in_cell[i];
      if (!mature && row[i][11]) begin
        source[i] = SOURCE_EMPTY;
      end else if (branch[i] == 4'd15) begin
        // Branch 15 has no delay: the byte leaves as it arrives
        source[i] = SOURCE_HELD;
      end else begin
        for (int e = 0; e < 2; e++) begin
          if (pending_valid[pair[i]][e] && pending_half[pair[i]][e] == half[i]
              && pending_address[pair[i]][e] == row[i][10:0]) begin
            source[i] = SOURCE_HELD;
            source_cell[i] = pending_data[pair[i]][e][9*slot[i] +: 9];
          end
        end
      end
    end
  end

  // Step stage, then the cycle of the read data
  logic       stage1_valid;
  logic [1:0] stage1_count;
  logic [1:0] stage1_source [2];
  logic [8:0] stage1_cell [2];
  logic [1:0] stage1_macro [2];
  logic [1:0] stage1_slot [2];
  logic       stage2_valid;
  logic [1:0] stage2_count;
  logic [1:0] stage2_source [2];
  logic [8:0] stage2_cell [2];
  logic [1:0] stage2_macro [2];
  logic [1:0] stage2_slot [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= step && in_count != 2'd0;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      stage1_count <= in_count;
      for (int i = 0; i < 2; i++) begin
        stage1_source[i] <= source[i];
        stage1_cell[i] <= source_cell[i];
        stage1_macro[i] <= {pair[i], half[i]};
        stage1_slot[i] <= slot[i];
      end
    end
    if (stage1_valid) begin
      stage2_count <= stage1_count;
      for (int i = 0; i < 2; i++) begin
        stage2_source[i] <= stage1_source[i];
        stage2_cell[i] <= stage1_cell[i];
        stage2_macro[i] <= stage1_macro[i];
        stage2_slot[i] <= stage1_slot[i];
      end
    end
  end

  logic [8:0] out_cell [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      case (stage2_source[i])
        SOURCE_HELD: out_cell[i] = stage2_cell[i];
        SOURCE_EMPTY: out_cell[i] = 9'h100;
        default: out_cell[i] = held[stage2_macro[i]][9*stage2_slot[i] +: 9];
      endcase
    end
  end

  assign out_count = stage2_valid ? stage2_count : 2'd0;
  assign out_byte0 = out_cell[0][7:0];
  assign out_erased0 = out_cell[0][8];
  assign out_byte1 = out_cell[1][7:0];
  assign out_erased1 = out_cell[1][8];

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
      for (int p = 0; p < 2; p++) begin
        assert (!(push[p] && pending_valid[p][0] && !drain[p][0]
                  && pending_valid[p][1] && !drain[p][1]))
          else $error("deinterleaver: write buffer of pair %0d overflows", p);
      end
    end
  end
`endif

endmodule
