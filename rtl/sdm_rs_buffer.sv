// Codeword buffer: two single-port 256x32 macros of eight codeword slots.
// A read always wins its macro. A finished word waits in a 2-word buffer and
// goes to its macro in the first cycle that no read uses it. Reads alternate
// between the macros, so a waiting word never waits more than one cycle
// while the reads run. Read data comes out two cycles after the request.
module sdm_rs_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        write_valid,
  input  logic        write_half,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_valid,
  input  logic        read_half,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic        pending_valid [2];
  logic        pending_half [2];
  logic [7:0]  pending_address [2];
  logic [31:0] pending_data [2];
  logic        drain [2];

  always_comb begin
    drain[0] = pending_valid[0] && !(read_valid && read_half == pending_half[0]);
    drain[1] = pending_valid[1] && !(read_valid && read_half == pending_half[1])
             && !(drain[0] && pending_half[0] == pending_half[1]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid[0] <= 1'b0;
      pending_valid[1] <= 1'b0;
    end else begin
      if (drain[0] && !drain[1] && pending_valid[1]) begin
        pending_valid[0] <= 1'b1;
        pending_half[0] <= pending_half[1];
        pending_address[0] <= pending_address[1];
        pending_data[0] <= pending_data[1];
        pending_valid[1] <= 1'b0;
        if (write_valid) begin
          pending_valid[1] <= 1'b1;
          pending_half[1] <= write_half;
          pending_address[1] <= write_address;
          pending_data[1] <= write_data;
        end
      end else begin
        if (drain[0]) begin
          pending_valid[0] <= 1'b0;
        end
        if (drain[1]) begin
          pending_valid[1] <= 1'b0;
        end
        if (write_valid) begin
          if (!pending_valid[0] || drain[0]) begin
            pending_valid[0] <= 1'b1;
            pending_half[0] <= write_half;
            pending_address[0] <= write_address;
            pending_data[0] <= write_data;
          end else begin
            pending_valid[1] <= 1'b1;
            pending_half[1] <= write_half;
            pending_address[1] <= write_address;
            pending_data[1] <= write_data;
          end
        end
      end
    end
  end

  // Macros
  logic        macro_enable [2];
  logic        macro_write [2];
  logic        macro_read [2];
  logic [7:0]  macro_address [2];
  logic [31:0] macro_wdata [2];
  logic [31:0] macro_rdata [2];
  logic        macro_read_q [2];
  logic [31:0] held [2];
  logic        read_half_q;
  logic        read_half_qq;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_read[m] = read_valid && read_half == m[0];
      macro_write[m] = 1'b0;
      macro_address[m] = read_address;
      macro_wdata[m] = '0;
      for (int e = 1; e >= 0; e--) begin
        if (drain[e] && pending_half[e] == m[0]) begin
          macro_write[m] = 1'b1;
          macro_address[m] = pending_address[e];
          macro_wdata[m] = pending_data[e];
        end
      end
      macro_enable[m] = macro_read[m] || macro_write[m];
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    sdm_ram_256x32 u_ram (
      .clk  (clk),
      .ce   (macro_enable[m]),
      .we   (macro_write[m]),
      .addr (macro_address[m]),
      .wdata(macro_wdata[m]),
      .rdata(macro_rdata[m])
    );
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (rst) begin
        macro_read_q[m] <= 1'b0;
      end else begin
        macro_read_q[m] <= macro_read[m];
      end
      if (macro_read_q[m]) begin
        held[m] <= macro_rdata[m];
      end
    end
    read_half_q <= read_half;
    read_half_qq <= read_half_q;
  end

  assign read_data = held[read_half_qq];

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
      assert (!(write_valid && pending_valid[0] && !drain[0] && pending_valid[1] && !drain[1]))
        else $error("codeword buffer: write buffer overflows");
    end
  end
`endif

endmodule
