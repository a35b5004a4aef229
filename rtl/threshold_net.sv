// Global threshold. Each partition's root is captured, the largest root
// that is valid and belongs to the running query is found in one cycle,
// and the result goes back to every partition from spine registers.
module threshold_net (
  input  logic             clk,
  input  logic             rst,
  input  logic             query_seq,

  input  logic [7:0]       root_valid,
  input  logic [7:0]       root_seq,
  input  logic [7:0][15:0] root_score,

  output logic             thr_valid,
  output logic             thr_seq,
  output logic [15:0]      thr_score
);

  logic [7:0]       root_valid_q;
  logic [7:0]       root_seq_q;
  logic [7:0][15:0] root_score_q;

  // Tree nodes hold {valid, score with its sign bit inverted}, so that an
  // unsigned compare orders valid roots by score above invalid ones.
  logic [7:0][16:0] level0;
  logic [3:0][16:0] level1;
  logic [1:0][16:0] level2;
  logic [16:0]      best;

  logic             thr_valid_q;
  logic             thr_seq_q;
  logic [15:0]      thr_score_q;

  // root capture
  always_ff @(posedge clk) begin
    if (rst) begin
      root_valid_q <= '0;
    end else begin
      root_valid_q <= root_valid;
    end
  end

  always_ff @(posedge clk) begin
    root_seq_q   <= root_seq;
    root_score_q <= root_score;
  end

  // maximum of eight
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      level0[p] = {root_valid_q[p] & (root_seq_q[p] == query_seq), ~root_score_q[p][15], root_score_q[p][14:0]};
    end
    for (int n = 0; n < 4; n++) begin
      level1[n] = (level0[2*n] >= level0[2*n+1]) ? level0[2*n] : level0[2*n+1];
    end
    for (int n = 0; n < 2; n++) begin
      level2[n] = (level1[2*n] >= level1[2*n+1]) ? level1[2*n] : level1[2*n+1];
    end
    best = (level2[0] >= level2[1]) ? level2[0] : level2[1];
  end

  // spine registers
  always_ff @(posedge clk) begin
    if (rst) begin
      thr_valid_q <= 1'b0;
      thr_seq_q   <= 1'b0;
      thr_score_q <= '0;
    end else begin
      thr_valid_q <= best[16];
      thr_seq_q   <= query_seq;
      thr_score_q <= {~best[15], best[14:0]};
    end
  end

  // Root to prune comparator in four cycles: the partition's output register, the capture
  // above, the spine register and the partition's input register. The specification allows
  // six, so every valid root of the running query must be covered two cycles after it arrives.
  always_ff @(posedge clk) begin
    if (!rst && !$past(rst) && !$past(rst, 2) && query_seq == $past(query_seq, 2)) begin
      for (int p = 0; p < 8; p++) begin
        if ($past(root_valid[p], 2) && $past(root_seq[p], 2) == query_seq) begin
          assert (thr_valid_q && $signed(thr_score_q) >= $signed($past(root_score[p], 2)));
        end
      end
    end
  end

  assign thr_valid = thr_valid_q;
  assign thr_seq   = thr_seq_q;
  assign thr_score = thr_score_q;

endmodule
