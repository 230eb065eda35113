// Capture of a macro read every step, delivered two steps after the read
//
// The read data is taken in the cycle after the read, by a flag and not by the
// step. A second register keeps the word before it, so that the consumer two
// steps later finds its word whether or not the steps in between were back to
// back.
module sdm_read_capture #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             read,
  input  logic             read_previous_step,
  input  logic [WIDTH-1:0] macro_data,
  output logic [WIDTH-1:0] data
);

  logic             capture;
  logic [WIDTH-1:0] newer;
  logic [WIDTH-1:0] older;

  always_ff @(posedge clk) begin
    if (rst)
      capture <= 1'b0;
    else
      capture <= read;
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      newer <= macro_data;
      older <= newer;
    end
  end

  // The read of the previous step is still in the macro while capture is high.
  assign data = (read_previous_step && !capture) ? older : newer;

endmodule
