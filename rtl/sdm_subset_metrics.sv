// 4D subset metrics of a section, indexed by 4*u0 + 2*u1 + u2, from the branch sums of u3 = 0 and 1
//
// Besides the subset metric, the parallel-branch reliability and the decided
// u3, it gives the six pairwise differences M4(u0, k_j) - M4(u0, k_i) for each
// u0, which let the ACS rank its branches without adding the subset metrics
// first.
module sdm_subset_metrics (
  input  logic [7:0][1:0][8:0]       branch_metric,
  output logic [7:0][8:0]            subset_metric,
  output logic [7:0][3:0]            parallel_reliability,
  output logic [7:0]                 uncoded_bit,
  output logic [1:0][5:0][9:0]       subset_difference
);

  always_comb begin
    for (int subset = 0; subset < 8; subset++) begin
      logic signed [9:0] difference;
      logic [9:0] magnitude;
      logic [3:0] eighth;

      difference = $signed({1'b0, branch_metric[subset][1]}) - $signed({1'b0, branch_metric[subset][0]});
      uncoded_bit[subset] = difference[9];
      subset_metric[subset] = difference[9] ? branch_metric[subset][1] : branch_metric[subset][0];

      // min(15, |difference| >> 3), with ~d = -d - 1 for a negative d
      magnitude = difference[9] ? ~difference : difference;
      eighth = magnitude[6:3];
      if (magnitude[8:7] != '0)
        parallel_reliability[subset] = 4'd15;
      else if (difference[9] && eighth != 4'd15 && magnitude[2:0] == 3'd7)
        parallel_reliability[subset] = eighth + 4'd1;
      else
        parallel_reliability[subset] = eighth;
    end
  end

  // pairs (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  localparam int PAIR_FIRST [6] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_SECOND [6] = '{1, 2, 3, 2, 3, 3};

  always_comb begin
    for (int u0 = 0; u0 < 2; u0++)
      for (int pair = 0; pair < 6; pair++)
        subset_difference[u0][pair] = {1'b0, subset_metric[4*u0 + PAIR_SECOND[pair]]}
                                    - {1'b0, subset_metric[4*u0 + PAIR_FIRST[pair]]};
  end

endmodule
