// Register-exchange reliabilities of the 16 states, ENTRIES sections deep
//
// Each entry holds the coded bits (v1, v0, w1, w0) of one section and one
// 4-bit reliability. At an update every state takes the entries of its
// survivor's predecessor shifted by one, lowered to the decision's reliability
// where the competitor's predecessor holds other coded bits, with a new entry 0
// from the survivor branch. The four states fed by one set of predecessors
// share the six pairwise comparisons of those predecessors' coded bits.
module sdm_reliability_registers #(
  parameter int ENTRIES = 12
) (
  input  logic                  clk,
  input  logic                  update,
  input  logic                  invalid,
  input  logic [15:0][3:0]      survivor,
  input  logic [15:0][5:0]      top_pair,
  input  logic [15:0][5:0][3:0] pair_gap,
  input  logic [7:0]            uncoded_bit,
  input  logic [7:0][3:0]       parallel_reliability,
  input  logic [15:0]           best_state,
  output logic [3:0]            oldest_coded,
  output logic [3:0]            oldest_reliability
);

  // entry: coded bits at 7:4 (v1, v0, w1, w0), reliability at 3:0
  typedef logic [7:0] entry_t;

  entry_t [15:0][ENTRIES-1:0] register;

  localparam int PAIR_FIRST [6] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_SECOND [6] = '{1, 2, 3, 2, 3, 3};

  function automatic logic [3:0] origin(input int target, input int branch);
    logic u0, u1, u2;
    u0 = target[3];
    u1 = branch[1];
    u2 = branch[0];
    return {target[2] ^ u2, target[1] ^ u1 ^ u2, target[0] ^ u0 ^ u2, u0};
  endfunction

  // Predecessor sets: group {s0, s3 ^ s1}, member {s2, s3} within the group.
  function automatic int group_of(input int target);
    return int'({target[3], target[2] ^ target[0] ^ target[3]});
  endfunction

  function automatic logic [3:0] member_state(input int group, input int member);
    return {member[0], member[1], member[0] ^ group[0], group[1]};
  endfunction

  function automatic int member_of(input logic [3:0] state);
    return 2 * state[2] + state[3];
  endfunction

  function automatic int pair_of(input int first, input int second);
    int low, high;
    low = (first < second) ? first : second;
    high = (first < second) ? second : first;
    return (low == 0) ? high - 1 : (low == 1) ? high + 1 : 5;
  endfunction

  function automatic logic [3:0] branch_coded(input logic u0, input logic u1, input logic u2, input logic u3);
    return {u1 ^ u3, u3, u0 ^ u1 ^ u2 ^ u3, u2 ^ u3};
  endfunction

  // coded bits differ between two predecessors of a group, per entry
  logic [3:0][ENTRIES-2:0][5:0] differs;

  for (genvar group = 0; group < 4; group++) begin : g_group
    for (genvar j = 0; j < ENTRIES - 1; j++) begin : g_entry
      for (genvar pair = 0; pair < 6; pair++) begin : g_pair
        assign differs[group][j][pair] =
          register[member_state(group, PAIR_FIRST[pair])][j][7:4] != register[member_state(group, PAIR_SECOND[pair])][j][7:4];
      end
    end
  end

  for (genvar target = 0; target < 16; target++) begin : g_state
    localparam int GROUP = group_of(target);

    logic [3:0] survivor_coded;
    logic [3:0] parallel;
    logic [3:0] delta;
    logic [3:0] first_reliability;

    always_comb begin
      survivor_coded = '0;
      parallel = '0;
      for (int k = 0; k < 4; k++) begin
        logic [3:0] coded;
        coded = branch_coded(target[3], k[1], k[0], uncoded_bit[{target[3], 2'(k)}]);
        survivor_coded = survivor_coded | (coded & {4{survivor[target][k]}});
        parallel = parallel | (parallel_reliability[{target[3], 2'(k)}] & {4{survivor[target][k]}});
      end

      // min(15, (competitor - survivor) >> 3), the gap of their pair
      delta = '0;
      for (int pair = 0; pair < 6; pair++)
        delta = delta | (pair_gap[target][pair] & {4{top_pair[target][pair]}});
      first_reliability = (delta < parallel) ? delta : parallel;
    end

    // entry 0
    always_ff @(posedge clk) begin
      if (update) begin
        if (invalid)
          register[target][0] <= {4'd0, 4'd15};
        else
          register[target][0] <= {survivor_coded, first_reliability};
      end
    end

    // older entries, from the four predecessors of the state
    for (genvar j = 1; j < ENTRIES; j++) begin : g_entry
      entry_t [3:0] branch_entry;
      entry_t       kept;
      logic         differ;
      logic         lower;

      for (genvar k = 0; k < 4; k++) begin : g_branch
        assign branch_entry[k] = register[origin(target, k)][j-1];
      end

      always_comb begin
        kept = '0;
        for (int k = 0; k < 4; k++)
          kept = kept | (branch_entry[k] & {8{survivor[target][k]}});
        differ = 1'b0;
        for (int pair = 0; pair < 6; pair++)
          differ = differ | (top_pair[target][pair]
                             && differs[GROUP][j-1][pair_of(member_of(origin(target, PAIR_FIRST[pair])),
                                                            member_of(origin(target, PAIR_SECOND[pair])))]);
        lower = differ && delta < kept[3:0];
      end

      always_ff @(posedge clk) begin
        if (update)
          register[target][j] <= {kept[7:4], lower ? delta : kept[3:0]};
      end
    end
  end

  // reliability output of the best state
  entry_t best;

  always_comb begin
    best = '0;
    for (int state = 0; state < 16; state++)
      best = best | (register[state][ENTRIES-1] & {8{best_state[state]}});
  end

  assign oldest_coded = best[7:4];
  assign oldest_reliability = best[3:0];

endmodule
