// Syndrome accumulators S_j = r(alpha^j), j = 0..15, by Horner's rule on up
// to two bytes per cycle. A codeword can close on either byte; its finished
// syndromes are presented in that cycle and the accumulators restart with
// the byte that follows, if any.
module sdm_rs_syndromes (
  input  logic            clk,
  input  logic            rst,
  input  logic [1:0]      byte_count,
  input  logic [7:0]      byte0,
  input  logic [7:0]      byte1,
  input  logic            close0,
  input  logic            close1,
  output logic [7:0]      syndrome [16]
);

  logic [7:0] accumulator [16];
  logic [7:0] scaled [16];
  logic [7:0] after_first [16];
  logic [7:0] scaled_first [16];
  logic [7:0] after_second [16];

  for (genvar j = 0; j < 16; j++) begin : g_syndrome
    sdm_gf_scale #(.POWER(j)) u_scale (.in(accumulator[j]), .out(scaled[j]));
    sdm_gf_scale #(.POWER(j)) u_scale_first (.in(after_first[j]), .out(scaled_first[j]));

    assign after_first[j] = scaled[j] ^ byte0;
    assign after_second[j] = scaled_first[j] ^ byte1;
    assign syndrome[j] = close0 ? after_first[j] : after_second[j];

    always_ff @(posedge clk) begin
      if (rst) begin
        accumulator[j] <= 8'h00;
      end else if (close0) begin
        accumulator[j] <= (byte_count == 2'd2) ? byte1 : 8'h00;
      end else if (close1) begin
        accumulator[j] <= 8'h00;
      end else if (byte_count == 2'd2) begin
        accumulator[j] <= after_second[j];
      end else if (byte_count == 2'd1) begin
        accumulator[j] <= after_first[j];
      end
    end
  end

endmodule
