// RS(255, 255-R) decoder, pipelined over codewords: input (syndromes,
// erasure list, buffer writes), key equation, Chien search with Forney, and
// output with the corrections applied. Each stage takes under 127 cycles, so
// codewords at two bytes per cycle go through back to back. The input stage
// never waits: back_room stops the steps while the bytes in flight could
// close a codeword that has nowhere to go.
module sdm_rs_decoder (
  input  logic        clk,
  input  logic        rst,
  input  logic [4:0]  cfg_parity,
  input  logic [1:0]  in_count,
  input  logic [7:0]  in_byte0,
  input  logic [7:0]  in_byte1,
  input  logic        in_erased0,
  input  logic        in_erased1,
  output logic        back_room,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_cw_start,
  output logic        out_uncorr,
  input  logic        out_ready
);

  // Bytes of up to five steps can be on their way: the steps of this cycle
  // and the three before it, which are inside the deinterleaver or the input
  // register, and the step that back_room allows next
  localparam int BYTES_IN_FLIGHT = 10;
  localparam int SLOTS = 8;

  // Input register
  logic [1:0] byte_count;
  logic [7:0] byte0;
  logic [7:0] byte1;
  logic       erased0;
  logic       erased1;

  always_ff @(posedge clk) begin
    if (rst) begin
      byte_count <= 2'd0;
    end else begin
      byte_count <= in_count;
    end
    byte0 <= in_byte0;
    byte1 <= in_byte1;
    erased0 <= in_erased0;
    erased1 <= in_erased1;
  end

  // Position in the codeword
  logic [7:0] position;
  logic [2:0] slot;
  logic       valid0;
  logic       valid1;
  logic       close0;
  logic       close1;
  logic       close;

  assign valid0 = byte_count != 2'd0;
  assign valid1 = byte_count == 2'd2;
  assign close0 = valid0 && position == 8'd254;
  assign close1 = valid1 && position == 8'd253;
  assign close = close0 || close1;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 8'd0;
      slot <= 3'd0;
    end else if (close0) begin
      position <= valid1 ? 8'd1 : 8'd0;
      slot <= slot + 3'd1;
    end else if (close1) begin
      position <= 8'd0;
      slot <= slot + 3'd1;
    end else begin
      position <= position + 8'(byte_count);
    end
  end

  // Syndromes
  logic [7:0] syndrome [16];

  sdm_rs_syndromes u_syndromes (
    .clk       (clk),
    .rst       (rst),
    .byte_count(byte_count),
    .byte0     (byte0),
    .byte1     (byte1),
    .close0    (close0),
    .close1    (close1),
    .syndrome  (syndrome)
  );

  // Erasure locations X = alpha^(254 - position), newest first. The reset
  // value is alpha^254 = 0x8E for position 0.
  logic [7:0] location0;
  logic [7:0] location1;
  logic [7:0] location2;
  logic [7:0] location [16];
  logic [4:0] erasure_count;
  logic       add0;
  logic       add1;
  logic [7:0] location_closed [16];
  logic [4:0] count_closed;
  logic [4:0] count_sum;

  sdm_gf_scale #(.POWER(254)) u_location1 (.in(location0), .out(location1));
  sdm_gf_scale #(.POWER(253)) u_location2 (.in(location0), .out(location2));

  always_ff @(posedge clk) begin
    if (rst) begin
      location0 <= 8'h8E;
    end else if (valid1) begin
      location0 <= location2;
    end else if (valid0) begin
      location0 <= location1;
    end
  end

  always_comb begin
    add0 = valid0 && erased0;
    add1 = valid1 && erased1 && !close0;
    for (int k = 0; k < 16; k++) begin
      location_closed[k] = location[k];
    end
    if (add0 && add1) begin
      location_closed[0] = location1;
      location_closed[1] = location0;
      for (int k = 2; k < 16; k++) begin
        location_closed[k] = location[k-2];
      end
    end else if (add0 || add1) begin
      location_closed[0] = add0 ? location0 : location1;
      for (int k = 1; k < 16; k++) begin
        location_closed[k] = location[k-1];
      end
    end
    count_sum = erasure_count + 5'(add0) + 5'(add1);
    count_closed = (count_sum > 5'd17) ? 5'd17 : count_sum;
  end

  always_ff @(posedge clk) begin
    if (close0 && valid1 && erased1) begin
      location[0] <= location1;
    end else if (!close) begin
      for (int k = 0; k < 16; k++) begin
        location[k] <= location_closed[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      erasure_count <= 5'd0;
    end else if (close0) begin
      erasure_count <= 5'(valid1 && erased1);
    end else if (close1) begin
      erasure_count <= 5'd0;
    end else begin
      erasure_count <= count_closed;
    end
  end

  // Buffer words: byte i in lane i mod 4 of word i div 4. Word w of a slot
  // is at address 32 * slot + w / 2 of macro w mod 2, swapped on odd slots
  // when a codeword has an odd number of beats, so that the reads of
  // consecutive beats always alternate between the macros.
  logic [1:0]  lane0;
  logic [1:0]  lane1;
  logic        same_word1;
  logic        complete;
  logic [7:0]  gather [3];
  logic [31:0] word;
  logic [5:0]  word_index;
  logic        beats_odd;

  assign lane0 = position[1:0];
  assign lane1 = lane0 + 2'd1;
  assign same_word1 = valid1 && !close0 && lane0 != 2'd3;
  assign complete = (valid0 && (lane0 == 2'd3 || close0))
                  || (same_word1 && (lane1 == 2'd3 || close1));
  assign word_index = position[7:2];
  assign beats_odd = cfg_parity[2];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      word[8*l +: 8] = (l < 3) ? gather[l] : 8'h00;
      if (valid0 && int'(lane0) == l) begin
        word[8*l +: 8] = byte0;
      end else if (same_word1 && int'(lane1) == l) begin
        word[8*l +: 8] = byte1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid0 && !complete) begin
      gather[lane0] <= byte0;
    end
    if (valid1) begin
      if (!same_word1) begin
        gather[0] <= byte1;
      end else if (!complete) begin
        gather[lane1] <= byte1;
      end
    end
  end

  // Key equation, search, output
  logic       key_busy;
  logic       key_done;
  logic [7:0] locator [1:16];
  logic [7:0] evaluator [16];
  logic [4:0] order;
  logic       skip;
  logic       failed;
  logic       search_take;
  logic       push;
  logic [7:0] push_position;
  logic [7:0] push_value;
  logic       finish;
  logic       uncorrectable;
  logic [4:0] correction_count;
  logic [5:0] list_free;
  logic       read_valid;
  logic       read_half;
  logic [7:0] read_address;
  logic [31:0] read_data;
  logic       release_slot;

  sdm_rs_berlekamp u_berlekamp (
    .clk             (clk),
    .rst             (rst),
    .parity          (cfg_parity),
    .start           (close),
    .syndrome        (syndrome),
    .erasure_location(location_closed),
    .erasure_count   (count_closed),
    .take            (search_take),
    .busy            (key_busy),
    .done            (key_done),
    .locator         (locator),
    .evaluator       (evaluator),
    .order           (order),
    .skip            (skip),
    .failed          (failed)
  );

  sdm_rs_chien_forney u_chien_forney (
    .clk             (clk),
    .rst             (rst),
    .parity          (cfg_parity),
    .ready           (key_done),
    .locator         (locator),
    .evaluator       (evaluator),
    .order           (order),
    .skip            (skip),
    .failed          (failed),
    .list_free       (list_free),
    .take            (search_take),
    .push            (push),
    .push_position   (push_position),
    .push_value      (push_value),
    .finish          (finish),
    .uncorrectable   (uncorrectable),
    .correction_count(correction_count)
  );

  sdm_rs_buffer u_buffer (
    .clk          (clk),
    .rst          (rst),
    .write_valid  (complete),
    .write_half   (word_index[0] ^ (slot[0] & beats_odd)),
    .write_address({slot, word_index[5:1]}),
    .write_data   (word),
    .read_valid   (read_valid),
    .read_half    (read_half),
    .read_address (read_address),
    .read_data    (read_data)
  );

  sdm_rs_output u_output (
    .clk             (clk),
    .rst             (rst),
    .parity          (cfg_parity),
    .push            (push),
    .push_position   (push_position),
    .push_value      (push_value),
    .mark            (search_take),
    .finish          (finish),
    .uncorrectable   (uncorrectable),
    .correction_count(correction_count),
    .list_free       (list_free),
    .read_valid      (read_valid),
    .read_half       (read_half),
    .read_address    (read_address),
    .read_data       (read_data),
    .release_slot    (release_slot),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_cw_start    (out_cw_start),
    .out_uncorr      (out_uncorr),
    .out_ready       (out_ready)
  );

  // Slots in use, counting the one being written
  logic [3:0] slots_used;

  always_ff @(posedge clk) begin
    if (rst) begin
      slots_used <= 4'd1;
    end else if (close && !release_slot) begin
      slots_used <= slots_used + 4'd1;
    end else if (release_slot && !close) begin
      slots_used <= slots_used - 4'd1;
    end
  end

  assign back_room = (int'(position) + BYTES_IN_FLIGHT < 255)
                   || (!key_busy && int'(slots_used) < SLOTS);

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
      assert (!(close && slots_used == 4'(SLOTS) && !release_slot))
        else $error("rs decoder: codeword closed with every slot in use");
    end
  end
`endif

endmodule
