// Traceback engine of a SOVA stage with its request queue
//
// Requests wait in a queue in section order. A regular request (24 sections,
// the older 12 decoded) is ready at once, and a final request (from state 0
// over the symbol's open sections) becomes ready when the reliability output of
// its first section has been written. The engine reads one section
// of both survivor macros per step and walks the trellis two steps later, when
// the words arrive, so back-to-back requests keep the macros busy every step.
module sdm_traceback #(
  parameter int QUEUE_DEPTH = 4,
  parameter int PAYLOAD_WIDTH = 29
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     step,

  // requests
  input  logic                     push,
  input  logic                     push_final,
  input  logic [6:0]               push_section,
  input  logic [3:0]               push_state,
  input  logic [4:0]               push_count,

  // reliability writes into the survivor words
  input  logic                     reliability_written,
  input  logic [6:0]               reliability_section,

  // survivor macros
  output logic                     read_enable,
  output logic [5:0]               read_address,
  input  logic [63:0]              first_word,
  input  logic [63:0]              second_word,

  // decoded sections, newest first
  output logic                     out_valid,
  output logic [6:0]               out_section,
  output logic [2:0]               out_decision,
  output logic [3:0]               out_coded,
  output logic [3:0]               out_agree,
  output logic [3:0]               out_reliability,
  output logic [PAYLOAD_WIDTH-1:0] out_first_payload,
  output logic [PAYLOAD_WIDTH-1:0] out_second_payload,
  output logic                     out_last,
  output logic                     out_group_start,
  output logic [4:0]               out_group_size
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);

  // request queue
  typedef struct packed {
    logic       final_request;
    logic [6:0] section;
    logic [3:0] state;
    logic [4:0] count;
  } request_t;

  request_t                   queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]     queue_ready;
  logic [POINTER_WIDTH-1:0]   head;
  logic [POINTER_WIDTH-1:0]   tail;
  logic [POINTER_WIDTH:0]     queued;
  logic                       pop;
  logic                       head_ready;

  assign head_ready = (queued != '0) && queue_ready[head];

  function automatic logic [POINTER_WIDTH-1:0] next_pointer(input logic [POINTER_WIDTH-1:0] pointer);
    return (32'(pointer) == QUEUE_DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      queued <= '0;
    end else if (step) begin
      if (push)
        tail <= next_pointer(tail);
      if (pop)
        head <= next_pointer(head);
      queued <= queued + (POINTER_WIDTH+1)'(push) - (POINTER_WIDTH+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (push && 32'(tail) == slot) begin
          queue[slot] <= '{final_request: push_final, section: push_section, state: push_state,
                           count: push_count};
          queue_ready[slot] <= !push_final;
        end else if (reliability_written && queue[slot].section == reliability_section) begin
          queue_ready[slot] <= 1'b1;
        end
      end
    end
  end

  // engine
  logic       busy;
  logic [6:0] section;
  logic [4:0] index;
  request_t   current;

  assign pop = head_ready && (!busy || index == current.count - 5'd1);
  assign read_enable = step && busy;
  assign read_address = section[5:0];

  always_ff @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else if (step)
      busy <= pop || (busy && index != current.count - 5'd1);
  end

  always_ff @(posedge clk) begin
    if (step) begin
      if (pop) begin
        current <= queue[head];
        section <= queue[head].section;
        index <= '0;
      end else begin
        section <= section - 7'd1;
        index <= index + 5'd1;
      end
    end
  end

  // reads in flight
  typedef struct packed {
    logic       valid;
    logic       first;
    logic [3:0] state;
    logic       emit;
    logic       last;
    logic       group_start;
    logic [4:0] group_size;
    logic [6:0] section;
  } flight_t;

  flight_t issued;
  flight_t flight_q1;
  flight_t flight_q2;

  always_comb begin
    issued.valid = busy;
    issued.first = (index == 5'd0);
    issued.state = current.state;
    issued.emit = current.final_request || index >= 5'd12;
    issued.last = current.final_request && index == 5'd0;
    issued.group_start = current.final_request ? (index == 5'd0) : (index == 5'd12);
    issued.group_size = current.final_request ? current.count : 5'd12;
    issued.section = section;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_q1.valid <= 1'b0;
      flight_q2.valid <= 1'b0;
    end else if (step) begin
      flight_q1.valid <= issued.valid;
      flight_q2.valid <= flight_q1.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      {flight_q1.first, flight_q1.state, flight_q1.emit, flight_q1.last, flight_q1.group_start,
       flight_q1.group_size, flight_q1.section} <=
        {issued.first, issued.state, issued.emit, issued.last, issued.group_start,
         issued.group_size, issued.section};
      {flight_q2.first, flight_q2.state, flight_q2.emit, flight_q2.last, flight_q2.group_start,
       flight_q2.group_size, flight_q2.section} <=
        {flight_q1.first, flight_q1.state, flight_q1.emit, flight_q1.last, flight_q1.group_start,
         flight_q1.group_size, flight_q1.section};
    end
  end

  // survivor words of the section read two steps ago
  logic [63:0] first_data;
  logic [63:0] second_data;

  sdm_read_capture #(.WIDTH(64)) u_first_capture (
    .clk               (clk),
    .rst               (rst),
    .read              (read_enable),
    .read_previous_step(flight_q1.valid),
    .macro_data        (first_word),
    .data              (first_data)
  );

  sdm_read_capture #(.WIDTH(64)) u_second_capture (
    .clk               (clk),
    .rst               (rst),
    .read              (read_enable),
    .read_previous_step(flight_q1.valid),
    .macro_data        (second_word),
    .data              (second_data)
  );

  // trellis walk
  logic [3:0] state;
  logic [3:0] walk_state;
  logic [2:0] decision;
  logic       u0, u1, u2, u3;
  logic [3:0] coded;
  logic [3:0] stored_coded;

  always_comb begin
    walk_state = flight_q2.first ? flight_q2.state : state;
    decision = '0;
    for (int candidate = 0; candidate < 8; candidate++) begin
      decision = decision | (first_data[3*candidate +: 3] & {3{walk_state == 4'(candidate)}});
      decision = decision | (second_data[3*candidate +: 3] & {3{walk_state == 4'(candidate + 8)}});
    end
    u0 = walk_state[3];
    u1 = decision[2];
    u2 = decision[1];
    u3 = decision[0];
    coded = {u1 ^ u3, u3, u0 ^ u1 ^ u2 ^ u3, u2 ^ u3};
    stored_coded = {first_data[33:32], second_data[33:32]};
  end

  always_ff @(posedge clk) begin
    if (step && flight_q2.valid)
      state <= {walk_state[2] ^ u2, walk_state[1] ^ u1 ^ u2, walk_state[0] ^ u0 ^ u2, u0};
  end

  // merge with the register-exchange output written into the words
  // Both words of a section carry its reliability, and the first one's is used.
  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (step)
      out_valid <= flight_q2.valid && flight_q2.emit;
  end

  always_ff @(posedge clk) begin
    if (step) begin
      out_section <= flight_q2.section;
      out_decision <= decision;
      out_coded <= coded;
      out_agree <= ~(coded ^ stored_coded);
      out_reliability <= first_data[31:28];
      out_first_payload <= first_data[34 +: PAYLOAD_WIDTH];
      out_second_payload <= second_data[34 +: PAYLOAD_WIDTH];
      out_last <= flight_q2.last;
      out_group_start <= flight_q2.group_start;
      out_group_size <= flight_q2.group_size;
    end
  end

`ifndef SYNTHESIS
  // Checks start once the core reset has been seen, because the registers
  // they read hold anything before it.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    if (reset_seen && !rst && step) begin
      assert (32'(queued) + 32'(push) - 32'(pop) <= QUEUE_DEPTH)
        else $error("traceback request queue overflow");
    end
  end
`endif

endmodule
