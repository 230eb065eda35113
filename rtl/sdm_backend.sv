// Back end: bit packer, deinterleaver and RS decoder
module sdm_backend (
  input  logic        clk,
  input  logic        rst,
  input  logic        step,
  input  logic [4:0]  cfg_parity,
  input  logic [7:0]  cfg_depth,
  input  logic        sec_valid,
  input  logic        sec_last,
  input  logic        sec_term,
  input  logic        sec_u1,
  input  logic        sec_u2,
  input  logic        sec_u3,
  input  logic [3:0]  sec_bits_a,
  input  logic [3:0]  sec_bits_b,
  input  logic [9:0]  sec_uncoded_a,
  input  logic [9:0]  sec_uncoded_b,
  input  logic        sec_unreliable,
  output logic        back_room,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_cw_start,
  output logic        out_uncorr,
  input  logic        out_ready
);

  logic [1:0] packed_count;
  logic [7:0] packed_byte0;
  logic [7:0] packed_byte1;
  logic       packed_erased0;
  logic       packed_erased1;
  logic [1:0] delayed_count;
  logic [7:0] delayed_byte0;
  logic [7:0] delayed_byte1;
  logic       delayed_erased0;
  logic       delayed_erased1;

  sdm_packer u_packer (
    .clk           (clk),
    .rst           (rst),
    .step          (step),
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
    .byte_count    (packed_count),
    .byte0         (packed_byte0),
    .byte1         (packed_byte1),
    .erased0       (packed_erased0),
    .erased1       (packed_erased1)
  );

  sdm_deinterleaver u_deinterleaver (
    .clk        (clk),
    .rst        (rst),
    .step       (step),
    .cfg_depth  (cfg_depth),
    .in_count   (packed_count),
    .in_byte0   (packed_byte0),
    .in_byte1   (packed_byte1),
    .in_erased0 (packed_erased0),
    .in_erased1 (packed_erased1),
    .out_count  (delayed_count),
    .out_byte0  (delayed_byte0),
    .out_byte1  (delayed_byte1),
    .out_erased0(delayed_erased0),
    .out_erased1(delayed_erased1)
  );

  sdm_rs_decoder u_rs_decoder (
    .clk         (clk),
    .rst         (rst),
    .cfg_parity  (cfg_parity),
    .in_count    (delayed_count),
    .in_byte0    (delayed_byte0),
    .in_byte1    (delayed_byte1),
    .in_erased0  (delayed_erased0),
    .in_erased1  (delayed_erased1),
    .back_room   (back_room),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_cw_start(out_cw_start),
    .out_uncorr  (out_uncorr),
    .out_ready   (out_ready)
  );

endmodule
