// Bit loading and noise scale of 16,384 tone positions in four 2048x39 macros.
// Word w holds positions 2w (bits 18:0) and 2w+1 (bits 37:19), and lives in macro w>>11 at address
// w&2047. A read fills one of two capture slots two cycles after the request, so a section can
// wait there for its tones to leave while the next section's word is already on its way.
module sdm_tone_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        read,
  input  logic        write,
  input  logic [12:0] word,
  input  logic [37:0] write_data,
  input  logic        read_slot,
  output logic        read_done,
  output logic        read_done_slot,
  input  logic        entry_slot,
  input  logic        entry_half,
  output logic [3:0]  entry_bits,
  output logic [14:0] entry_scale,
  output logic        entry_bad
);

  logic [3:0]  macro_enable;
  logic        macro_write;
  logic [10:0] macro_address;
  logic [37:0] macro_data;
  logic        request_read;
  logic [1:0]  request_macro;
  logic        request_slot;
  logic        capture;
  logic [1:0]  capture_macro;
  logic        capture_slot;
  logic [38:0] read_data [4];
  logic [37:0] held [4][2];
  logic [1:0]  slot_macro [2];

  // request registers
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_enable <= 4'b0000;
      request_read <= 1'b0;
    end else begin
      macro_enable <= (read | write) ? (4'b0001 << word[12:11]) : 4'b0000;
      request_read <= read;
    end
  end

  // These load in every cycle, because the macro ignores them without chip enable and an enable
  // here would hang on the parser's late issue decision.
  always_ff @(posedge clk) begin
    macro_write   <= write;
    macro_address <= word[10:0];
    macro_data    <= write_data;
    request_macro <= word[12:11];
    request_slot  <= read_slot;
  end

  // read flag
  always_ff @(posedge clk) begin
    if (rst)
      capture <= 1'b0;
    else
      capture <= request_read;
  end

  always_ff @(posedge clk) begin
    capture_macro <= request_macro;
    capture_slot  <= request_slot;
  end

  assign read_done      = capture;
  assign read_done_slot = capture_slot;

  // macros and capture slots
  for (genvar m = 0; m < 4; m++) begin : g_macro
    sdm_ram_2048x39 u_ram (
      .clk  (clk),
      .ce   (macro_enable[m]),
      .we   (macro_write),
      .addr (macro_address),
      .wdata({1'b0, macro_data}),
      .rdata(read_data[m])
    );

    for (genvar s = 0; s < 2; s++) begin : g_slot
      always_ff @(posedge clk) begin
        if (capture && capture_macro == m && capture_slot == s)
          held[m][s] <= read_data[m][37:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture)
      slot_macro[capture_slot] <= capture_macro;
  end

  // entry of the selected tone
  logic [37:0] held_word;
  logic [18:0] entry;

  assign held_word   = held[slot_macro[entry_slot]][entry_slot];
  assign entry       = entry_half ? held_word[37:19] : held_word[18:0];
  assign entry_bad   = (entry[3:0] < 4'd2) | (entry[3:0] > 4'd12);
  assign entry_bits  = entry_bad ? 4'd2 : entry[3:0];
  assign entry_scale = entry[18:4];

endmodule
