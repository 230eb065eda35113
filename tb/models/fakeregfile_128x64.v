// Simulation model of the kit's fakeregfile_128x64 with the pins of its LEF and
// Liberty (the kit's own model has other pins): one read and one bit-masked
// write per cycle, read data registered and unknown after a cycle without a
// read, and a read of the word being written returns the old word.
//
// The design uses this macro only for the tone window, which every step reads
// exactly once, so the model also logs each read for the testbench's step
// checks.
package window_read_log;
  localparam int unsigned Entries = 64;
  int unsigned count = 0;
  realtime     times [Entries];

  function automatic void log_read(input realtime read_ns);
    times[count % Entries] = read_ns;
    count = count + 1;
  endfunction
endpackage

module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0] raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0] waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  import window_read_log::log_read;

  reg [63:0] mem [0:127];

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

  // read log
  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      log_read($realtime);
  end

endmodule
