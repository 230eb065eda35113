// Soft-output Viterbi stage: subset metrics, ACS, register exchange, survivor memory and traceback
//
// The stage takes one tone per step with its four coset metrics and works once
// per section. With the section's second tone at the input in step n, the
// branch sums are registered at the end of n and the subset metrics at the end
// of n+1, the ACS runs in n+2, the register exchange and the survivor write in
// n+3, the best state is found over n+3 and n+4, the reliability output is taken
// in n+5 and written into the survivor words in n+6. Decision writes fall in the
// steps of a first tone and reliability writes in the others, so each survivor
// macro sees one write per step.
// The final traceback of a symbol waits about RELIABILITY_DEPTH steps for its
// reliability output, so 8-tone symbols behind a 23-section final stack up
// their requests. The queue holds one more than the most seen in that case.
module sdm_sova_stage #(
  parameter int RELIABILITY_DEPTH = 24,
  parameter int PAYLOAD_WIDTH = 29,
  parameter int QUEUE_DEPTH = (RELIABILITY_DEPTH + 30) / 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     step,

  // tone with its coset metrics; address[0] is the tone's half of the section
  input  logic                     in_valid,
  input  logic                     in_start,
  input  logic                     in_last,
  input  logic [7:0]               in_address,
  input  logic [3:0][7:0]          in_metric,
  input  logic [PAYLOAD_WIDTH-1:0] in_payload,

  // decoded sections, newest first within each traceback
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

  localparam int ENTRIES = RELIABILITY_DEPTH / 2;

  typedef struct packed {
    logic       valid;
    logic       start;
    logic       last;
    logic [6:0] section;
  } tone_pair_t;

  typedef struct packed {
    logic       valid;
    logic [6:0] section;
    logic       regular;
    logic       final_request;
    logic [4:0] count;
  } section_t;

  function automatic logic [1:0] encode(input logic [3:0] hot);
    return {hot[3] | hot[2], hot[3] | hot[1]};
  endfunction

  // Registers of a phase load only in the steps of that phase. The enables are
  // named nets (first_step, second_step, metric_load) so that the flow can gate them.
  logic second_half;
  logic second_step;
  logic first_step;

  assign second_half = in_address[0];
  assign second_step = step & second_half;
  assign first_step = step & !second_half;

  // first tone of the section
  logic [3:0][7:0]          first_metric;
  logic                     first_start;
  logic [PAYLOAD_WIDTH-1:0] first_payload;

  always_ff @(posedge clk) begin
    if (step) begin
      first_metric <= in_metric;
      first_start <= in_start;
      first_payload <= in_payload;
    end
  end

  // branch sums for u3 = 0 and 1 of every subset, step n
  logic [7:0][1:0][8:0]     branch_metric;
  logic [7:0][1:0][8:0]     branch_metric_q;
  logic [PAYLOAD_WIDTH-1:0] branch_first_payload;
  logic [PAYLOAD_WIDTH-1:0] branch_second_payload;
  tone_pair_t               branch_pair;

  always_comb begin
    for (int subset = 0; subset < 8; subset++) begin
      for (int u3 = 0; u3 < 2; u3++) begin
        logic u0, u1, u2;
        logic [1:0] first_coset;
        logic [1:0] second_coset;
        u0 = subset[2];
        u1 = subset[1];
        u2 = subset[0];
        first_coset = {u1 ^ u3[0], u3[0]};
        second_coset = {u0 ^ u1 ^ u2 ^ u3[0], u2 ^ u3[0]};
        branch_metric[subset][u3] = {1'b0, first_metric[first_coset]} + {1'b0, in_metric[second_coset]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (second_step) begin
      branch_metric_q <= branch_metric;
      branch_first_payload <= first_payload;
      branch_second_payload <= in_payload;
      {branch_pair.start, branch_pair.last, branch_pair.section} <= {first_start, in_last, in_address[7:1]};
    end
  end

  // subset metrics, step n+1
  logic [7:0][8:0]          subset_metric;
  logic [7:0][3:0]          parallel_reliability;
  logic [7:0]               uncoded_bit;
  logic [1:0][5:0][9:0]     subset_difference;
  logic [7:0][8:0]          subset_metric_q;
  logic [7:0][3:0]          parallel_reliability_q;
  logic [7:0]               uncoded_bit_q;
  logic [1:0][5:0][9:0]     subset_difference_q;
  logic [PAYLOAD_WIDTH-1:0] first_payload_q;
  logic [PAYLOAD_WIDTH-1:0] second_payload_q;
  tone_pair_t               subset_pair;

  sdm_subset_metrics u_subset_metrics (
    .branch_metric       (branch_metric_q),
    .subset_metric       (subset_metric),
    .parallel_reliability(parallel_reliability),
    .uncoded_bit         (uncoded_bit),
    .subset_difference   (subset_difference)
  );

  always_ff @(posedge clk) begin
    if (first_step) begin
      subset_metric_q <= subset_metric;
      parallel_reliability_q <= parallel_reliability;
      uncoded_bit_q <= uncoded_bit;
      subset_difference_q <= subset_difference;
      first_payload_q <= branch_first_payload;
      second_payload_q <= branch_second_payload;
      {subset_pair.start, subset_pair.last, subset_pair.section} <=
        {branch_pair.start, branch_pair.last, branch_pair.section};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      branch_pair.valid <= 1'b0;
      subset_pair.valid <= 1'b0;
    end else begin
      if (second_step)
        branch_pair.valid <= in_valid;
      if (first_step)
        subset_pair.valid <= branch_pair.valid;
    end
  end

  // position in the symbol: regular tracebacks after sections 23, 35, 47, ...
  logic [3:0] block_position;
  logic       past_first_block;
  logic [6:0] first_open;
  logic [3:0] position;
  logic       block_end;
  logic       regular;
  logic [6:0] open_section;

  always_comb begin
    position = subset_pair.start ? 4'd0 : block_position;
    block_end = (position == 4'd11);
    regular = block_end && past_first_block && !subset_pair.start;
    open_section = regular ? subset_pair.section - 7'd11
                           : (subset_pair.start ? subset_pair.section : first_open);
  end

  always_ff @(posedge clk) begin
    if (second_step && subset_pair.valid) begin
      block_position <= block_end ? 4'd0 : position + 4'd1;
      past_first_block <= (past_first_block && !subset_pair.start) || block_end;
      first_open <= open_section;
    end
  end

  // add-compare-select, step n+2
  // The start metrics of a symbol are loaded in the step before its first ACS,
  // after the best-state search has taken the previous metrics, so that no
  // multiplexer sits at the head of the recursion.
  logic [15:0][11:0]     path_metric;
  logic [15:0][11:0]     new_metric;
  logic [15:0][3:0]      survivor;
  logic [15:0][5:0]      top_pair;
  logic [15:0][5:0][3:0] pair_gap;
  logic [15:0][3:0]      survivor_q;
  logic [15:0][5:0]      top_pair_q;
  logic [15:0][5:0][3:0] pair_gap_q;
  section_t              acs_section;
  logic                  metric_load;
  logic                  metric_start;

  sdm_acs u_acs (
    .path_metric      (path_metric),
    .subset_metric    (subset_metric_q),
    .subset_difference(subset_difference_q),
    .new_metric       (new_metric),
    .survivor         (survivor),
    .top_pair         (top_pair),
    .pair_gap         (pair_gap)
  );

  assign metric_start = !second_half || !subset_pair.valid;
  assign metric_load = second_step || (first_step && branch_pair.valid && branch_pair.start);

  always_ff @(posedge clk) begin
    if (metric_load) begin
      for (int state = 0; state < 16; state++)
        path_metric[state] <= metric_start ? ((state == 0) ? 12'd0 : 12'd2047) : new_metric[state];
    end
  end

  // A drain section sets the start metrics. Its register exchange is carried
  // out with the branch from state 0 into states 0, 2, 5 and 7 as survivor and
  // no competitor, which shifts state 0 into them exactly. The other states
  // keep a stale register instead of state 0's, which is never seen: a drain
  // section is always followed by a symbol start, where they carry metrics of
  // at least 2047 against at most 1020 through state 0 and cannot survive two
  // sections or lower a reliability.
  always_ff @(posedge clk) begin
    if (second_step) begin
      for (int state = 0; state < 16; state++) begin
        if (subset_pair.valid) begin
          survivor_q[state] <= survivor[state];
          top_pair_q[state] <= top_pair[state];
        end else begin
          survivor_q[state] <= 4'd1 << {state[1] ^ state[0], state[0]};
          top_pair_q[state] <= '0;
        end
      end
      pair_gap_q <= pair_gap;
      acs_section.section <= subset_pair.section;
      acs_section.regular <= regular;
      acs_section.final_request <= subset_pair.last;
      acs_section.count <= 5'(subset_pair.section - open_section + 7'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      acs_section.valid <= 1'b0;
    else if (second_step)
      acs_section.valid <= subset_pair.valid;
  end

  // register exchange, step n+3
  logic [3:0]  best_state;
  logic [15:0] best_hot;
  logic [3:0]  oldest_coded;
  logic [3:0]  oldest_reliability;

  sdm_reliability_registers #(.ENTRIES(ENTRIES)) u_reliability (
    .clk                 (clk),
    .update              (first_step),
    .invalid             (!acs_section.valid),
    .survivor            (survivor_q),
    .top_pair            (top_pair_q),
    .pair_gap            (pair_gap_q),
    .uncoded_bit         (uncoded_bit_q),
    .parallel_reliability(parallel_reliability_q),
    .best_state          (best_hot),
    .oldest_coded        (oldest_coded),
    .oldest_reliability  (oldest_reliability)
  );

  // best state over two steps, four groups of four in n+3
  logic [3:0][11:0] group_metric;
  logic [3:0][1:0]  group_index;
  logic [3:0][11:0] group_metric_q;
  logic [3:0][1:0]  group_index_q;
  section_t         exchange_section;
  section_t         best_section;

  function automatic logic [3:0] smallest_of_four(input logic [3:0][11:0] metric);
    logic [3:0][3:0] beats;
    logic [3:0] winner;
    for (int i = 0; i < 4; i++) begin
      beats[i][i] = 1'b1;
      for (int j = i + 1; j < 4; j++) begin
        beats[i][j] = metric[i] <= metric[j];
        beats[j][i] = !beats[i][j];
      end
    end
    for (int i = 0; i < 4; i++)
      winner[i] = &beats[i];
    return winner;
  endfunction

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      logic [3:0] winner;
      winner = smallest_of_four(path_metric[4*group +: 4]);
      group_index[group] = encode(winner);
      group_metric[group] = '0;
      for (int i = 0; i < 4; i++)
        group_metric[group] = group_metric[group] | (path_metric[4*group + i] & {12{winner[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (first_step) begin
      group_metric_q <= group_metric;
      group_index_q <= group_index;
      {exchange_section.section, exchange_section.regular, exchange_section.final_request,
       exchange_section.count} <=
        {acs_section.section, acs_section.regular, acs_section.final_request, acs_section.count};
    end
  end

  // best of the group winners in n+4, state 0 after a drain section
  logic [3:0] best_group;
  logic [3:0] best_in_group;
  logic [3:0] best_next;

  always_comb begin
    best_group = smallest_of_four(group_metric_q);
    best_in_group = '0;
    for (int group = 0; group < 4; group++)
      best_in_group = best_in_group | ({2'd0, group_index_q[group]} & {4{best_group[group]}});
    best_next = exchange_section.valid ? {encode(best_group), best_in_group[1:0]} : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (second_step) begin
      best_state <= best_next;
      best_hot <= 16'd1 << best_next;
      {best_section.section, best_section.regular, best_section.final_request, best_section.count} <=
        {exchange_section.section, exchange_section.regular, exchange_section.final_request,
         exchange_section.count};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      exchange_section.valid <= 1'b0;
      best_section.valid <= 1'b0;
    end else begin
      if (first_step)
        exchange_section.valid <= acs_section.valid;
      if (second_step)
        best_section.valid <= exchange_section.valid;
    end
  end

  // reliability output in n+5, for the section ENTRIES-1 back
  logic [3:0] output_coded;
  logic [3:0] output_reliability;
  logic [6:0] output_section;
  logic       final_waiting;
  logic [6:0] final_section;
  logic [4:0] final_count;

  always_ff @(posedge clk) begin
    if (first_step) begin
      output_coded <= oldest_coded;
      output_reliability <= oldest_reliability;
      output_section <= best_section.section - 7'(ENTRIES - 1);
      final_section <= best_section.section;
      final_count <= best_section.count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      final_waiting <= 1'b0;
    else if (first_step)
      final_waiting <= best_section.valid && best_section.final_request;
  end

  // traceback requests: regular in n+5, final in n+6
  logic       push;
  logic       push_final;
  logic [6:0] push_section;
  logic [3:0] push_state;
  logic [4:0] push_count;

  always_comb begin
    push = 1'b0;
    push_final = 1'b0;
    push_section = best_section.section;
    push_state = best_state;
    push_count = 5'd24;
    if (!second_half) begin
      push = best_section.valid && best_section.regular;
    end else begin
      push = final_waiting;
      push_final = 1'b1;
      push_section = final_section;
      push_state = 4'd0;
      push_count = final_count;
    end
  end

  // survivor macros: decisions in n+3, reliability output in n+6
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] first_write_data;
  logic [63:0] second_write_data;
  logic [63:0] write_mask;
  logic        read_enable;
  logic [5:0]  read_address;
  logic [63:0] first_read_data;
  logic [63:0] second_read_data;

  always_comb begin
    logic [15:0][2:0] decision;
    for (int state = 0; state < 16; state++) begin
      logic [1:0] branch;
      branch = encode(survivor_q[state]);
      decision[state] = {branch, uncoded_bit_q[{state[3], branch}]};
    end

    write_enable = step;
    if (!second_half) begin
      write_address = acs_section.section[5:0];
      first_write_data = 64'({first_payload_q, 10'd0, decision[7:0]});
      second_write_data = 64'({second_payload_q, 10'd0, decision[15:8]});
      write_mask = '1;
    end else begin
      write_address = output_section[5:0];
      first_write_data = {30'd0, output_coded[3:2], output_reliability, 28'd0};
      second_write_data = {30'd0, output_coded[1:0], output_reliability, 28'd0};
      write_mask = {30'd0, 10'h3FF, 24'd0};
    end
  end

  sdm_regfile_64x64 u_first_survivors (
    .clk       (clk),
    .read_en   (read_enable),
    .read_addr (read_address),
    .read_data (first_read_data),
    .write_en  (write_enable),
    .write_addr(write_address),
    .write_data(first_write_data),
    .write_mask(write_mask)
  );

  sdm_regfile_64x64 u_second_survivors (
    .clk       (clk),
    .read_en   (read_enable),
    .read_addr (read_address),
    .read_data (second_read_data),
    .write_en  (write_enable),
    .write_addr(write_address),
    .write_data(second_write_data),
    .write_mask(write_mask)
  );

  // traceback
  sdm_traceback #(
    .QUEUE_DEPTH  (QUEUE_DEPTH),
    .PAYLOAD_WIDTH(PAYLOAD_WIDTH)
  ) u_traceback (
    .clk                (clk),
    .rst                (rst),
    .step               (step),
    .push               (push),
    .push_final         (push_final),
    .push_section       (push_section),
    .push_state         (push_state),
    .push_count         (push_count),
    .reliability_written(second_step),
    .reliability_section(output_section),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .first_word         (first_read_data),
    .second_word        (second_read_data),
    .out_valid          (out_valid),
    .out_section        (out_section),
    .out_decision       (out_decision),
    .out_coded          (out_coded),
    .out_agree          (out_agree),
    .out_reliability    (out_reliability),
    .out_first_payload  (out_first_payload),
    .out_second_payload (out_second_payload),
    .out_last           (out_last),
    .out_group_start    (out_group_start),
    .out_group_size     (out_group_size)
  );

endmodule
