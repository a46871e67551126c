// ------------------------------------------------------------------
// rx_viterbi_acs.sv
// Add-compare-select unit with modulo path metrics
// ------------------------------------------------------------------

module rx_viterbi_acs (
  input  logic [8:0]        metric_zero,
  input  logic [8:0]        metric_one,
  input  logic signed [4:0] branch,
  output logic [8:0]        metric_new,
  output logic              decision
);

  logic [8:0] branch_wide;
  logic [8:0] candidate_zero;
  logic [8:0] candidate_one;
  logic [8:0] difference;

  assign branch_wide    = 9'(branch);
  assign candidate_zero = metric_zero + branch_wide;
  assign candidate_one  = metric_one - branch_wide;

  // Sign of candidate_zero - candidate_one, formed as one three-input sum so it does not wait for both candidates
  assign difference = metric_zero - metric_one + {branch_wide[7:0], 1'b0};
  assign decision   = difference[8];
  assign metric_new = decision ? candidate_one : candidate_zero;

endmodule
