// Hillerod-SDM: soft demapper and trellis and Reed-Solomon decoder of one MGfast line
module hillerod_sdm #(
  parameter int RELIABILITY_DEPTH = 12
) (
  input  logic        clk_hi,
  input  logic        clk_sys,
  input  logic        clk_fe,
  input  logic        clk_scan,
  input  logic        rst_fe_n,
  input  logic        rst_core_n,
  input  logic        rst_sys_n,
  input  logic        feq_valid,
  input  logic [47:0] feq_data,
  output logic        feq_ready,
  output logic        dfr_valid,
  output logic [31:0] dfr_data,
  output logic        dfr_cw_start,
  output logic        dfr_uncorr,
  input  logic        dfr_ready,
  output logic        sts_rate_hi,
  output logic        sts_cfg_err,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // clocks
  logic rst;
  logic clk;
  logic clk_in;
  logic clk_out;
  logic rate_hi;
  logic switching;

  sdm_clock_control u_clock_control (
    .clk_hi     (clk_hi),
    .clk_sys    (clk_sys),
    .clk_fe     (clk_fe),
    .clk_scan   (clk_scan),
    .test_mode  (test_mode),
    .rst_core_n (rst_core_n),
    .rst        (rst),
    .rate_hi    (rate_hi),
    .switching  (switching),
    .clk_core   (clk),
    .clk_in     (clk_in),
    .clk_out    (clk_out),
    .sts_rate_hi(sts_rate_hi)
  );

  // resets
  // Each side of the output FIFO sees both of its resets through synchronizers in its own clock.
  // The input FIFO is cleared by the core reset alone, and rst_fe_n only holds its write side.
  logic sys_reset_core;
  logic in_reset;
  logic core_reset_in;
  logic out_reset;
  logic core_reset_out;

  sdm_reset_sync u_core_reset (
    .clk  (clk),
    .rst_n(rst_core_n),
    .rst  (rst)
  );

  sdm_reset_sync u_sys_reset_core (
    .clk  (clk),
    .rst_n(rst_sys_n),
    .rst  (sys_reset_core)
  );

  sdm_reset_sync u_in_reset (
    .clk  (clk_in),
    .rst_n(rst_fe_n),
    .rst  (in_reset)
  );

  sdm_reset_sync u_core_reset_in (
    .clk  (clk_in),
    .rst_n(rst_core_n),
    .rst  (core_reset_in)
  );

  sdm_reset_sync u_out_reset (
    .clk  (clk_out),
    .rst_n(rst_sys_n),
    .rst  (out_reset)
  );

  sdm_reset_sync u_core_reset_out (
    .clk  (clk_out),
    .rst_n(rst_core_n),
    .rst  (core_reset_out)
  );

  // input FIFO
  logic        beat_available;
  logic [47:0] beat_data;
  logic        beat_take;

  sdm_input_fifo u_input_fifo (
    .clk_in        (clk_in),
    .in_hold       (in_reset),
    .in_clear      (core_reset_in),
    .feq_valid     (feq_valid),
    .feq_data      (feq_data),
    .feq_ready     (feq_ready),
    .clk           (clk),
    .core_clear    (rst),
    .beat_take     (beat_take),
    .beat_available(beat_available),
    .beat_data     (beat_data)
  );

  // parser and tone tables
  logic        step;
  logic        pair_hold;
  logic        tone_valid_next;
  logic        tone_load;
  logic        beat_issue;
  logic        table_read;
  logic        table_write;
  logic [12:0] table_word;
  logic [37:0] table_data;
  logic        table_slot;
  logic        table_done;
  logic        table_done_slot;
  logic        entry_slot;
  logic        entry_half;
  logic [3:0]  entry_bits;
  logic [14:0] entry_scale;
  logic        entry_bad;
  logic        tone_valid;
  logic        tone_start;
  logic        tone_last;
  logic        tone_term;
  logic        tone_half;
  logic [9:0]  tone_i;
  logic [9:0]  tone_q;
  logic [3:0]  tone_bits;
  logic [14:0] tone_scale;
  logic [3:0]  tone_thresh;
  logic [4:0]  cfg_parity;
  logic [7:0]  cfg_depth;
  logic        cfg_error;

  sdm_parser u_parser (
    .clk            (clk),
    .rst            (rst),
    .beat_available (beat_available),
    .beat_data      (beat_data),
    .beat_take      (beat_take),
    .switching      (switching),
    .rate_hi        (rate_hi),
    .step           (step),
    .pair_hold      (pair_hold),
    .tone_valid_next(tone_valid_next),
    .tone_load      (tone_load),
    .beat_issue     (beat_issue),
    .table_read     (table_read),
    .table_write    (table_write),
    .table_word     (table_word),
    .table_data     (table_data),
    .table_slot     (table_slot),
    .table_done     (table_done),
    .table_done_slot(table_done_slot),
    .entry_slot     (entry_slot),
    .entry_half     (entry_half),
    .entry_bits     (entry_bits),
    .entry_scale    (entry_scale),
    .entry_bad      (entry_bad),
    .tone_valid     (tone_valid),
    .tone_start     (tone_start),
    .tone_last      (tone_last),
    .tone_term      (tone_term),
    .tone_i         (tone_i),
    .tone_q         (tone_q),
    .tone_bits      (tone_bits),
    .tone_scale     (tone_scale),
    .tone_thresh    (tone_thresh),
    .cfg_parity     (cfg_parity),
    .cfg_depth      (cfg_depth),
    .cfg_error      (cfg_error)
  );

  sdm_tone_table u_tone_table (
    .clk           (clk),
    .rst           (rst),
    .read          (table_read),
    .write         (table_write),
    .word          (table_word),
    .write_data    (table_data),
    .read_slot     (table_slot),
    .read_done     (table_done),
    .read_done_slot(table_done_slot),
    .entry_slot    (entry_slot),
    .entry_half    (entry_half),
    .entry_bits    (entry_bits),
    .entry_scale   (entry_scale),
    .entry_bad     (entry_bad)
  );

  // step control
  logic back_room;

  sdm_step_control u_step_control (
    .clk            (clk),
    .rst            (rst),
    .switching      (switching),
    .back_room      (back_room),
    .tone_valid     (tone_valid),
    .tone_last      (tone_last),
    .tone_valid_next(tone_valid_next),
    .step           (step),
    .tone_half      (tone_half),
    .pair_hold      (pair_hold),
    .beat_take      (beat_take),
    .beat_issue     (beat_issue),
    .tone_load      (tone_load)
  );

  // demapper
  logic       sec_valid;
  logic       sec_last;
  logic       sec_term;
  logic       sec_u1;
  logic       sec_u2;
  logic       sec_u3;
  logic [3:0] sec_bits_a;
  logic [3:0] sec_bits_b;
  logic [9:0] sec_uncoded_a;
  logic [9:0] sec_uncoded_b;
  logic       sec_unreliable;

  sdm_demapper #(
    .RELIABILITY_DEPTH(RELIABILITY_DEPTH)
  ) u_demapper (
    .clk           (clk),
    .rst           (rst),
    .step          (step),
    .tone_valid    (tone_valid),
    .tone_start    (tone_start),
    .tone_last     (tone_last),
    .tone_term     (tone_term),
    .tone_half     (tone_half),
    .tone_i        (tone_i),
    .tone_q        (tone_q),
    .tone_bits     (tone_bits),
    .tone_scale    (tone_scale),
    .tone_thresh   (tone_thresh),
    .sec_valid     (sec_valid),
    .sec_last      (sec_last),
    .sec_term      (sec_term),
    .sec_u1        (sec_u1),
    .sec_u2        (sec_u2),
    .sec_u3        (sec_u3),
    .sec_bits_a    (sec_bits_a),
    .sec_bits_b    (sec_bits_b),
    .sec_uncoded_a (sec_uncoded_a),
    .sec_uncoded_b (sec_uncoded_b),
    .sec_unreliable(sec_unreliable)
  );

  // back end
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_cw_start;
  logic        out_uncorr;
  logic        out_ready;

  sdm_backend u_backend (
    .clk           (clk),
    .rst           (rst),
    .step          (step),
    .cfg_parity    (cfg_parity),
    .cfg_depth     (cfg_depth),
    .sec_valid     (sec_valid),
    .sec_last      (sec_last),
    .sec_term      (sec_term),
    .sec_u1        (sec_u1),
    .sec_u2        (sec_u2),
    .sec_u3        (sec_u3),
    .sec_bits_a    (sec_bits_a),
    .sec_bits_b    (sec_bits_b),
    .sec_uncoded_a (sec_uncoded_a),
    .sec_uncoded_b (sec_uncoded_b),
    .sec_unreliable(sec_unreliable),
    .back_room     (back_room),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_cw_start  (out_cw_start),
    .out_uncorr    (out_uncorr),
    .out_ready     (out_ready)
  );

  // output FIFO
  sdm_output_fifo u_output_fifo (
    .clk         (clk),
    .core_clear  (rst | sys_reset_core),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_cw_start(out_cw_start),
    .out_uncorr  (out_uncorr),
    .out_ready   (out_ready),
    .clk_out     (clk_out),
    .out_clear   (out_reset | core_reset_out),
    .dfr_valid   (dfr_valid),
    .dfr_data    (dfr_data),
    .dfr_cw_start(dfr_cw_start),
    .dfr_uncorr  (dfr_uncorr),
    .dfr_ready   (dfr_ready)
  );

  // protocol error status
  logic cfg_error_out;

  sdm_sync u_cfg_error_sync (
    .clk(clk_out),
    .d  (cfg_error),
    .q  (cfg_error_out)
  );

  always_ff @(posedge clk_out) begin
    if (out_reset)
      sts_cfg_err <= 1'b0;
    else
      sts_cfg_err <= cfg_error_out;
  end

  // scan chains are stitched after synthesis
  assign scan_out = 16'd0;

endmodule
