// Dual-clock FIFO with Gray pointers and a clear handshake between its two sides.
// Each side has its own clear, which the instance derives from the resets of both sides.
module sdm_async_fifo #(
  parameter int WIDTH     = 48,
  parameter int ADDR_BITS = 4
) (
  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             read_take,
  output logic             read_available,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << ADDR_BITS;

  // Clear sequence
  // A clear closes its own side, the write side also closes when it sees the read side closed, and
  // each side zeroes its pointer only while it sees both sides closed, so no open side ever samples
  // a pointer that jumps. The read side reopens once its clear has ended and the write side reports
  // itself closed with a zero pointer, and the write side reopens only after it sees the read side
  // open again, so a stale entry is never read and the pointers restart level.

  logic [ADDR_BITS:0]   write_pointer;
  logic [ADDR_BITS:0]   write_gray;
  logic [ADDR_BITS:0]   read_pointer;
  logic [ADDR_BITS:0]   read_gray;
  logic [ADDR_BITS:0]   write_gray_sync;
  logic [ADDR_BITS:0]   read_gray_sync;
  logic                 write_open;
  logic                 write_idle;
  logic                 write_space;
  logic                 read_open;
  logic                 read_open_sync;
  logic                 write_idle_sync;
  logic [WIDTH-1:0]     store [DEPTH];

  // write side
  logic                 write_fire;
  logic                 write_open_next;
  logic [ADDR_BITS:0]   write_pointer_step;
  logic [ADDR_BITS:0]   write_gray_after;
  logic [ADDR_BITS:0]   full_gray;

  sdm_sync u_read_open_sync (
    .clk(write_clk),
    .d  (read_open),
    .q  (read_open_sync)
  );

  sdm_sync #(
    .WIDTH(ADDR_BITS + 1)
  ) u_read_gray_sync (
    .clk(write_clk),
    .d  (read_gray),
    .q  (read_gray_sync)
  );

  assign write_ready        = write_space & ~write_clear;
  assign write_fire         = write_valid & write_ready;
  assign write_pointer_step = write_pointer + 1'b1;
  assign write_gray_after   = write_fire ? (write_pointer_step ^ (write_pointer_step >> 1)) : write_gray;
  assign full_gray          = {~read_gray_sync[ADDR_BITS:ADDR_BITS-1], read_gray_sync[ADDR_BITS-2:0]};
  assign write_open_next    = ~write_clear & read_open_sync & (write_open | (read_gray_sync == '0));

  always_ff @(posedge write_clk) begin
    if (write_clear)
      write_open <= 1'b0;
    else
      write_open <= write_open_next;
  end

  always_ff @(posedge write_clk) begin
    if (write_clear)
      write_space <= 1'b0;
    else
      write_space <= write_open_next & (write_gray_after != full_gray);
  end

  always_ff @(posedge write_clk) begin
    if (!write_open && !read_open_sync) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_fire) begin
      write_pointer <= write_pointer_step;
      write_gray    <= write_gray_after;
    end
  end

  always_ff @(posedge write_clk) begin
    write_idle <= ~write_open & ~read_open_sync & (write_pointer == '0);
  end

  always_ff @(posedge write_clk) begin
    if (write_fire)
      store[write_pointer[ADDR_BITS-1:0]] <= write_data;
  end

  // read side
  logic                 read_fire;
  logic [ADDR_BITS:0]   read_pointer_step;

  sdm_sync u_write_idle_sync (
    .clk(read_clk),
    .d  (write_idle),
    .q  (write_idle_sync)
  );

  sdm_sync #(
    .WIDTH(ADDR_BITS + 1)
  ) u_write_gray_sync (
    .clk(read_clk),
    .d  (write_gray),
    .q  (write_gray_sync)
  );

  assign read_available    = read_open & ~read_clear & (read_gray != write_gray_sync);
  assign read_fire         = read_take & read_available;
  assign read_pointer_step = read_pointer + 1'b1;
  assign read_data         = store[read_pointer[ADDR_BITS-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_clear)
      read_open <= 1'b0;
    else if (write_idle_sync && write_gray_sync == '0 && read_pointer == '0)
      read_open <= 1'b1;
  end

  always_ff @(posedge read_clk) begin
    if (!read_open && write_idle_sync) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_fire) begin
      read_pointer <= read_pointer_step;
      read_gray    <= read_pointer_step ^ (read_pointer_step >> 1);
    end
  end

endmodule
