// Bound against threshold: true when the bound lies strictly below the local root or the global threshold
module prune_compare (
  input  logic        enable,
  input  logic [15:0] bound,
  input  logic        root_valid,
  input  logic [15:0] root_score,
  input  logic        thr_valid,
  input  logic [15:0] thr_score,
  output logic        below
);

  // Two comparators instead of a maximum in front of one, to keep the root path short
  logic below_root;
  logic below_thr;

  assign below_root = root_valid & ($signed(bound) < $signed(root_score));
  assign below_thr = thr_valid & ($signed(bound) < $signed(thr_score));
  assign below = enable & (below_root | below_thr);

endmodule
