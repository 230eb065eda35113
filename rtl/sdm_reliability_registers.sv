// Register-exchange reliabilities of the 16 states, ENTRIES sections deep
//
// Each entry holds the coded bits (v1, v0, w1, w0) of one section and a 4-bit
// reliability per bit. At an update every state takes the entries of its
// survivor's predecessor shifted by one, lowered to the decision's reliability
// where the competitor's predecessor disagrees, with a new entry 0 built from
// the survivor and competitor branches.
module sdm_reliability_registers #(
  parameter int ENTRIES = 12
) (
  input  logic                  clk,
  input  logic                  update,
  input  logic                  invalid,
  input  logic [15:0][3:0]      survivor,
  input  logic [15:0][3:0]      competitor,
  input  logic [15:0][5:0][3:0] pair_gap,
  input  logic [7:0]            uncoded_bit,
  input  logic [7:0][3:0]       parallel_reliability,
  input  logic [15:0]           best_state,
  output logic [3:0]            oldest_coded,
  output logic [3:0][3:0]       oldest_reliability
);

  // entry: coded bits at 19:16 (v1, v0, w1, w0), their reliabilities at 15:0 in the same order
  typedef logic [19:0] entry_t;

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

  function automatic logic [3:0] branch_coded(input logic u0, input logic u1, input logic u2, input logic u3);
    return {u1 ^ u3, u3, u0 ^ u1 ^ u2 ^ u3, u2 ^ u3};
  endfunction

  // Branch selects are one-hot, so that every pick maps to AND-OR cells.
  function automatic entry_t choose(input logic [3:0] branch, input entry_t [3:0] entry);
    entry_t result;
    result = '0;
    for (int k = 0; k < 4; k++)
      result = result | (entry[k] & {20{branch[k]}});
    return result;
  endfunction

  // lower a reliability to the decision's where the two paths disagree on the bit
  function automatic entry_t lowered(input entry_t kept, input logic [3:0] other_coded, input logic [3:0] delta);
    entry_t result;
    result = kept;
    for (int x = 0; x < 4; x++) begin
      logic take;
      take = (kept[16 + x] ^ other_coded[x]) && delta < kept[4*x +: 4];
      result[4*x +: 4] = (kept[4*x +: 4] & {4{!take}}) | (delta & {4{take}});
    end
    return result;
  endfunction

  for (genvar target = 0; target < 16; target++) begin : g_state
    logic [3:0] survivor_coded;
    logic [3:0] competitor_coded;
    logic [3:0] parallel;
    logic [3:0] delta;

    always_comb begin
      survivor_coded = '0;
      competitor_coded = '0;
      parallel = '0;
      for (int k = 0; k < 4; k++) begin
        logic [3:0] coded;
        coded = branch_coded(target[3], k[1], k[0], uncoded_bit[{target[3], 2'(k)}]);
        survivor_coded = survivor_coded | (coded & {4{survivor[target][k]}});
        competitor_coded = competitor_coded | (coded & {4{competitor[target][k]}});
        parallel = parallel | (parallel_reliability[{target[3], 2'(k)}] & {4{survivor[target][k]}});
      end

      // min(15, (competitor - survivor) >> 2), from the gap of their pair
      delta = '0;
      for (int pair = 0; pair < 6; pair++) begin
        logic both;
        both = (survivor[target][PAIR_FIRST[pair]] || survivor[target][PAIR_SECOND[pair]])
            && (competitor[target][PAIR_FIRST[pair]] || competitor[target][PAIR_SECOND[pair]]);
        delta = delta | (pair_gap[target][pair] & {4{both}});
      end
    end

    // entry 0
    always_ff @(posedge clk) begin
      if (update) begin
        if (invalid)
          register[target][0] <= {4'd0, {4{4'd15}}};
        else
          register[target][0] <= lowered({survivor_coded, {4{parallel}}}, competitor_coded, delta);
      end
    end

    // older entries, from the four predecessors of the state
    for (genvar j = 1; j < ENTRIES; j++) begin : g_entry
      entry_t [3:0] branch_entry;
      entry_t       kept;
      entry_t       other;

      for (genvar k = 0; k < 4; k++) begin : g_branch
        assign branch_entry[k] = register[origin(target, k)][j-1];
      end
      assign kept = choose(survivor[target], branch_entry);
      assign other = choose(competitor[target], branch_entry);

      always_ff @(posedge clk) begin
        if (update)
          register[target][j] <= lowered(kept, other[19:16], delta);
      end
    end
  end

  // reliability output of the best state
  entry_t [15:0] oldest;
  entry_t        best;

  always_comb begin
    for (int state = 0; state < 16; state++)
      oldest[state] = register[state][ENTRIES-1];
    best = '0;
    for (int state = 0; state < 16; state++)
      best = best | (oldest[state] & {20{best_state[state]}});
  end

  assign oldest_coded = best[19:16];
  assign oldest_reliability = best[15:0];

endmodule
