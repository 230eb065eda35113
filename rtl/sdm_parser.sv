// Beat parser, settings and table writer, and the tone record that feeds the demapper.
// A beat in the parse register is either a command, executed at once, or a tone beat, which
// claims one of two section slots and starts the table read of its word. The record takes the
// two tones of the oldest complete slot in turn, whenever it is empty or its tone is being
// stepped, unless the step control holds it empty for the second step of a drain pair.
module sdm_parser (
  input  logic        clk,
  input  logic        rst,
  input  logic        beat_available,
  input  logic [47:0] beat_data,
  output logic        beat_take,
  input  logic        switching,
  output logic        rate_hi,
  input  logic        step,
  input  logic        pair_hold,
  output logic        tone_valid_next,
  output logic        tone_load,
  output logic        beat_issue,
  output logic        table_read,
  output logic        table_write,
  output logic [12:0] table_word,
  output logic [37:0] table_data,
  output logic        table_slot,
  input  logic        table_done,
  input  logic        table_done_slot,
  output logic        entry_slot,
  output logic        entry_half,
  input  logic [3:0]  entry_bits,
  input  logic [14:0] entry_scale,
  input  logic        entry_bad,
  output logic        tone_valid,
  output logic        tone_start,
  output logic        tone_last,
  output logic        tone_term,
  output logic [9:0]  tone_i,
  output logic [9:0]  tone_q,
  output logic [3:0]  tone_bits,
  output logic [14:0] tone_scale,
  output logic [3:0]  tone_thresh,
  output logic [4:0]  cfg_parity,
  output logic [7:0]  cfg_depth,
  output logic        cfg_error
);

  localparam logic [3:0] TABLE_POS  = 4'd1;
  localparam logic [3:0] TABLE_DATA = 4'd2;
  localparam logic [3:0] RATE       = 4'd3;
  localparam logic [3:0] TONES      = 4'd4;
  localparam logic [3:0] THRESH     = 4'd5;
  localparam logic [3:0] PARITY     = 4'd6;
  localparam logic [3:0] DEPTH      = 4'd7;

  // parse register
  logic        beat_valid;
  logic [47:0] beat;

  logic        beat_start;
  logic        beat_config;
  logic [3:0]  opcode;
  logic        reserved;
  logic [39:0] payload;

  assign beat_start  = beat[40];
  assign beat_config = beat[41];
  assign opcode      = beat[45:42];
  assign reserved    = beat[47] | beat[46];
  assign payload     = beat[39:0];

  // settings and symbol state
  logic [12:0] symbol_beats_less_one;
  logic [3:0]  thresh;
  logic [12:0] table_position;
  logic        first_symbol_seen;
  logic        symbol_open;
  logic [12:0] beat_index;
  logic [12:0] beats_after;
  logic        after_one;
  logic        after_two_or_less;

  // section slots
  logic [1:0]  slot_ready;
  logic [1:0]  slots_used;
  logic        head;
  logic        head_second;
  logic        tail;
  logic [39:0] slot_tones [2];
  logic [1:0]  slot_start;
  logic [1:0]  slot_last;
  logic [1:0]  slot_term;
  logic [3:0]  slot_thresh [2];

  // classification
  logic        bad_opcode;
  logic        command;
  logic        tone_beat;
  logic        tone_accept;
  logic        slot_release;
  logic        slot_free;
  logic        beat_consume;
  logic        execute;
  logic        command_valid;
  logic        beat_error;

  assign bad_opcode  = (opcode == 4'd0) | opcode[3];
  assign command     = beat_config & ~reserved & ~symbol_open & ~bad_opcode;
  assign tone_beat   = ~beat_config & ~reserved;
  assign tone_accept = tone_beat & (symbol_open | beat_start);

  // A slot counts as free in the cycle its second tone enters the record. Without that look-ahead
  // two slots could not cover the three cycles from issue to capture at one beat every two cycles.
  assign slot_free    = (slots_used != 2'd2) | slot_release;
  assign beat_consume = beat_valid & ~switching & (~tone_accept | slot_free);
  assign beat_issue   = beat_consume & tone_accept;
  assign execute      = beat_consume & command;
  assign beat_take    = beat_available & (~beat_valid | beat_consume);

  always_comb begin
    case (opcode)
      TABLE_POS: command_valid = ~payload[0];
      TONES:     command_valid = ~payload[0] & (payload[14:0] >= 15'd8) & (payload[14:0] <= 15'd16384);
      PARITY:    command_valid = ~first_symbol_seen & ~payload[0] & (payload[4:0] <= 5'd16);
      DEPTH:     command_valid = ~first_symbol_seen & (payload[7:0] != 8'd0) & (payload[7:0] <= 8'd128);
      default:   command_valid = 1'b1;
    endcase
  end

  assign beat_error = reserved
                    | (beat_config & (symbol_open | bad_opcode))
                    | (tone_beat & (symbol_open == beat_start))
                    | (command & ~command_valid);

  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else if (beat_take)
      beat_valid <= 1'b1;
    else if (beat_consume)
      beat_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (beat_take)
      beat <= beat_data;
  end

  // commands
  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_beats_less_one <= 13'd8191;
      thresh                <= 4'd0;
      table_position        <= 13'd0;
      rate_hi               <= 1'b0;
      cfg_parity            <= 5'd16;
      cfg_depth             <= 8'd16;
    end else if (execute && command_valid) begin
      case (opcode)
        TABLE_POS:  table_position <= payload[13:1];
        TABLE_DATA: table_position <= table_position + 13'd1;
        RATE:       rate_hi <= payload[0];
        TONES:      symbol_beats_less_one <= payload[13:1] - 13'd1;
        THRESH:     thresh <= payload[3:0];
        PARITY:     cfg_parity <= payload[4:0];
        DEPTH:      cfg_depth <= payload[7:0];
        default:    ;
      endcase
    end
  end

  // table requests
  assign table_read  = beat_issue;
  assign table_write = execute & (opcode == TABLE_DATA);
  assign table_word  = tone_beat ? (symbol_open ? beat_index : 13'd0) : table_position;
  assign table_data  = payload[37:0];
  assign table_slot  = tail;

  // symbol count
  // A symbol has at least four beats, so a start beat is never one of the last two sections.
  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_open       <= 1'b0;
      first_symbol_seen <= 1'b0;
    end else if (beat_issue) begin
      if (!symbol_open) begin
        symbol_open       <= 1'b1;
        first_symbol_seen <= 1'b1;
      end else if (after_one) begin
        symbol_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_issue) begin
      if (!symbol_open) begin
        beat_index        <= 13'd1;
        beats_after       <= symbol_beats_less_one;
        after_one         <= 1'b0;
        after_two_or_less <= 1'b0;
      end else begin
        beat_index        <= beat_index + 13'd1;
        beats_after       <= beats_after - 13'd1;
        after_one         <= beats_after == 13'd2;
        after_two_or_less <= after_two_or_less | (beats_after == 13'd3);
      end
    end
  end

  // section slots
  always_ff @(posedge clk) begin
    if (beat_issue) begin
      slot_tones[tail]  <= payload;
      slot_start[tail]  <= ~symbol_open;
      slot_last[tail]   <= symbol_open & after_one;
      slot_term[tail]   <= symbol_open & after_two_or_less;
      slot_thresh[tail] <= thresh;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slots_used  <= 2'd0;
      head        <= 1'b0;
      head_second <= 1'b0;
      tail        <= 1'b0;
    end else begin
      slots_used <= slots_used + {1'b0, beat_issue} - {1'b0, slot_release};
      if (tone_load)
        head_second <= ~head_second;
      if (slot_release)
        head <= ~head;
      if (beat_issue)
        tail <= ~tail;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot_ready
    always_ff @(posedge clk) begin
      if (rst)
        slot_ready[s] <= 1'b0;
      else if (slot_release && head == s)
        slot_ready[s] <= 1'b0;
      else if (table_done && table_done_slot == s)
        slot_ready[s] <= 1'b1;
    end
  end

  // tone record
  logic [19:0] head_tone;

  assign entry_slot      = head;
  assign entry_half      = head_second;
  assign tone_load       = (~tone_valid | step) & slot_ready[head] & ~pair_hold;
  assign slot_release    = tone_load & head_second;
  assign tone_valid_next = tone_load | (tone_valid & ~step);
  assign head_tone       = head_second ? slot_tones[head][39:20] : slot_tones[head][19:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      tone_valid <= 1'b0;
      tone_start <= 1'b0;
      tone_last  <= 1'b0;
      tone_term  <= 1'b0;
    end else if (tone_load) begin
      tone_valid <= 1'b1;
      tone_start <= slot_start[head] & ~head_second;
      tone_last  <= slot_last[head] & head_second;
      tone_term  <= slot_term[head];
    end else if (step) begin
      tone_valid <= 1'b0;
      tone_start <= 1'b0;
      tone_last  <= 1'b0;
      tone_term  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tone_load) begin
      tone_i      <= head_tone[9:0];
      tone_q      <= head_tone[19:10];
      tone_bits   <= entry_bits;
      tone_scale  <= entry_scale;
      tone_thresh <= slot_thresh[head];
    end
  end

  // protocol error
  always_ff @(posedge clk) begin
    if (rst)
      cfg_error <= 1'b0;
    else if ((beat_consume && beat_error) || (tone_load && entry_bad))
      cfg_error <= 1'b1;
  end

endmodule
