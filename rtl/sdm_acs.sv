// Add-compare-select of the 16-state trellis for one section
//
// Each state ranks its four branches k = 2*u1 + u2 (ties to the lower k) from
// six pairwise differences PM(j) - PM(i) + M4(j) - M4(i), whose subset part
// comes precomputed, so the comparison is one three-input adder deep. The
// branch sums, needed only for the new metric, are formed in parallel and
// picked one-hot. The survivor-competitor pair comes out one-hot over the six
// pairs, beside the saturated gap of every pair, and the register exchange
// picks the pair's gap one step later, which keeps the pick off this cycle.
module sdm_acs (
  input  logic [15:0][11:0]     path_metric,
  input  logic [7:0][8:0]       subset_metric,
  input  logic [1:0][5:0][9:0]  subset_difference,
  output logic [15:0][11:0]     new_metric,
  output logic [15:0][3:0]      survivor,
  output logic [15:0][5:0]      top_pair,
  output logic [15:0][5:0][3:0] pair_gap
);

  localparam int PAIR_FIRST [6] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_SECOND [6] = '{1, 2, 3, 2, 3, 3};

  function automatic logic [3:0] origin(input int target, input int branch);
    logic u0, u1, u2;
    u0 = target[3];
    u1 = branch[1];
    u2 = branch[0];
    return {target[2] ^ u2, target[1] ^ u1 ^ u2, target[0] ^ u0 ^ u2, u0};
  endfunction

  // min(15, d >> 3), read as if d >= 0
  function automatic logic [3:0] saturated_up(input logic [12:0] difference);
    return (difference[11:7] != '0) ? 4'd15 : difference[6:3];
  endfunction

  // min(15, -d >> 3), read as if d < 0, from ~d = -d - 1
  function automatic logic [3:0] saturated_down(input logic [12:0] difference);
    logic [12:0] complement;
    complement = ~difference;
    if (complement[11:7] != '0 || complement[6:3] == 4'd15)
      return 4'd15;
    return complement[6:3] + {3'd0, complement[2:0] == 3'd7};
  endfunction

  logic [15:0][3:0][11:0] candidate;
  logic [15:0][11:0]      selected_metric;
  logic                   all_high;

  // Every new metric has bit 11 set exactly when all 64 branch sums have it,
  // which keeps the normalization off the ranking.
  always_comb begin
    all_high = 1'b1;
    for (int target = 0; target < 16; target++) begin
      for (int k = 0; k < 4; k++) begin
        candidate[target][k] = path_metric[origin(target, k)] + {3'd0, subset_metric[{target[3], 2'(k)}]};
        all_high = all_high & candidate[target][k][11];
      end
    end
  end

  // The survivor beats the other three. The survivor and the competitor are the
  // pair that both beat the remaining two.
  always_comb begin
    for (int target = 0; target < 16; target++) begin
      logic [3:0][3:0] beats;
      logic [3:0]      survivor_hot;

      for (int i = 0; i < 4; i++)
        beats[i][i] = 1'b1;
      for (int pair = 0; pair < 6; pair++) begin
        int i, j;
        logic signed [12:0] difference;
        i = PAIR_FIRST[pair];
        j = PAIR_SECOND[pair];
        difference = $signed({1'b0, path_metric[origin(target, j)]})
                   - $signed({1'b0, path_metric[origin(target, i)]})
                   + $signed({{3{subset_difference[target[3]][pair][9]}}, subset_difference[target[3]][pair]});
        beats[i][j] = !difference[12];
        beats[j][i] = difference[12];
        pair_gap[target][pair] = difference[12] ? saturated_down(difference) : saturated_up(difference);
      end

      for (int pair = 0; pair < 6; pair++) begin
        int i, j, k, l;
        i = PAIR_FIRST[pair];
        j = PAIR_SECOND[pair];
        k = PAIR_FIRST[5 - pair];
        l = PAIR_SECOND[5 - pair];
        top_pair[target][pair] = beats[i][k] && beats[i][l] && beats[j][k] && beats[j][l];
      end

      selected_metric[target] = '0;
      for (int i = 0; i < 4; i++) begin
        survivor_hot[i] = &beats[i];
        selected_metric[target] = selected_metric[target] | (candidate[target][i] & {12{survivor_hot[i]}});
      end
      survivor[target] = survivor_hot;

      // normalization
      new_metric[target] = {selected_metric[target][11] & !all_high, selected_metric[target][10:0]};
    end
  end

endmodule
