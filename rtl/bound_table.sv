// Bound and pending bit of each of the partition's 256 blocks, with the best-first selector.
// The selector passes over the table eight entries a cycle (32 cycles a pass) in a five-stage
// pipeline. On the way it clears the pending bit of every block whose bound lies strictly below
// the threshold and keeps the pending block with the highest bound (ties to the lower index),
// which becomes the candidate at the end of the pass. Taking the candidate clears its pending bit
// and restarts the pass, so a pass never offers a block that was already taken.
module bound_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        query_start,
  input  logic        query_empty,
  input  logic        search_enable,
  input  logic        write_valid,
  input  logic [7:0]  write_index,
  input  logic [15:0] write_bound,
  input  logic        write_last,
  input  logic        prune_enable,
  input  logic        root_valid,
  input  logic [15:0] root_score,
  input  logic        thr_valid,
  input  logic [15:0] thr_score,
  input  logic        take,
  output logic        cand_valid,
  output logic [7:0]  cand_index,
  output logic [15:0] cand_bound,
  output logic [3:0]  pruned_count,
  output logic        search_idle
);

  logic [15:0]  bound_array [256];
  logic [255:0] pending;
  logic         scan_done;

  // Pass position
  logic [4:0] pass_group;
  logic       pass_after_scan;

  // Stage 1: group read
  logic        s1_valid;
  logic [4:0]  s1_group;
  logic        s1_first;
  logic        s1_last;
  logic        s1_after_scan;
  logic [15:0] s1_bound [8];
  logic [7:0]  s1_pending;

  // Stage 2: prune flags and pair winners
  logic        s2_valid;
  logic [4:0]  s2_group;
  logic        s2_first;
  logic        s2_last;
  logic        s2_after_scan;
  logic [7:0]  s2_prune;
  logic [3:0]  s2_pair_valid;
  logic [15:0] s2_pair_bound [4];
  logic [3:0]  s2_pair_low;

  // Stage 3: half winners
  logic        s3_valid;
  logic [4:0]  s3_group;
  logic        s3_first;
  logic        s3_last;
  logic        s3_after_scan;
  logic [1:0]  s3_half_valid;
  logic [15:0] s3_half_bound [2];
  logic [2:0]  s3_half_position [2];

  // Stage 4: group winner
  logic        s4_valid;
  logic        s4_first;
  logic        s4_last;
  logic        s4_after_scan;
  logic        s4_group_valid;
  logic [15:0] s4_group_bound;
  logic [7:0]  s4_group_index;

  // Stage 5: running best of the pass
  logic        best_valid;
  logic [15:0] best_bound;
  logic [7:0]  best_index;

  logic        next_best_valid;
  logic [15:0] next_best_bound;
  logic [7:0]  next_best_index;

  logic [7:0]  s1_below;
  logic [7:0]  s1_candidate;
  logic [3:0]  pair_valid;
  logic [15:0] pair_bound [4];
  logic [3:0]  pair_low;
  logic [1:0]  half_valid;
  logic [15:0] half_bound [2];
  logic [2:0]  half_position [2];
  logic        group_valid;
  logic [15:0] group_bound;
  logic [2:0]  group_position;
  logic        group_better;
  logic        flush;

  assign flush = take | query_start | !search_enable;

  // Table writes
  always_ff @(posedge clk) begin
    if (write_valid) begin
      bound_array[write_index] <= write_bound;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      logic prune_hit;
      logic take_hit;
      prune_hit = s2_valid & s2_prune[i % 8] & (s2_group == 5'(i / 8));
      take_hit = take & (cand_index == 8'(i));
      if (rst | query_start) begin
        pending[i] <= 1'b0;
      end else if (write_valid & (write_index == 8'(i))) begin
        pending[i] <= 1'b1;
      end else if (prune_hit | take_hit) begin
        pending[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_done <= 1'b0;
    end else if (query_start) begin
      scan_done <= query_empty;
    end else if (write_valid & write_last) begin
      scan_done <= 1'b1;
    end
  end

  // Pass counter
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      pass_group <= 5'd0;
      pass_after_scan <= 1'b0;
    end else begin
      pass_group <= pass_group + 5'd1;
      if (pass_group == 5'd0) begin
        pass_after_scan <= scan_done;
      end
    end
  end

  // Stage 1
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= 1'b1;
    end
    s1_group <= pass_group;
    s1_first <= pass_group == 5'd0;
    s1_last <= pass_group == 5'd31;
    s1_after_scan <= (pass_group == 5'd0) ? scan_done : pass_after_scan;
    for (int k = 0; k < 8; k++) begin
      s1_bound[k] <= bound_array[{pass_group, 3'(k)}];
      s1_pending[k] <= pending[{pass_group, 3'(k)}];
    end
  end

  // Stage 2
  for (genvar k = 0; k < 8; k++) begin : g_compare
    prune_compare u_compare (
      .enable     (prune_enable),
      .bound      (s1_bound[k]),
      .root_valid (root_valid),
      .root_score (root_score),
      .thr_valid  (thr_valid),
      .thr_score  (thr_score),
      .below      (s1_below[k])
    );
  end

  assign s1_candidate = s1_pending & ~s1_below;

  // The lower entry of a pair wins a tie
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic low_wins;
      low_wins = s1_candidate[2 * p] & (!s1_candidate[2 * p + 1] | ($signed(s1_bound[2 * p]) >= $signed(s1_bound[2 * p + 1])));
      pair_valid[p] = s1_candidate[2 * p] | s1_candidate[2 * p + 1];
      pair_low[p] = low_wins;
      pair_bound[p] = low_wins ? s1_bound[2 * p] : s1_bound[2 * p + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
    s2_group <= s1_group;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_after_scan <= s1_after_scan;
    s2_prune <= s1_pending & s1_below;
    s2_pair_valid <= pair_valid;
    s2_pair_low <= pair_low;
    for (int p = 0; p < 4; p++) begin
      s2_pair_bound[p] <= pair_bound[p];
    end
  end

  // Stage 3
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic low_wins;
      low_wins = s2_pair_valid[2 * h] & (!s2_pair_valid[2 * h + 1] | ($signed(s2_pair_bound[2 * h]) >= $signed(s2_pair_bound[2 * h + 1])));
      half_valid[h] = s2_pair_valid[2 * h] | s2_pair_valid[2 * h + 1];
      half_bound[h] = low_wins ? s2_pair_bound[2 * h] : s2_pair_bound[2 * h + 1];
      half_position[h] = low_wins ? {1'(h), 1'b0, !s2_pair_low[2 * h]} : {1'(h), 1'b1, !s2_pair_low[2 * h + 1]};
    end
  end

  logic [3:0] prune_sum;

  always_comb begin
    prune_sum = 4'd0;
    for (int k = 0; k < 8; k++) begin
      prune_sum = prune_sum + 4'(s2_prune[k]);
    end
  end

  // Counted whether or not the pass is flushed, because the clears are applied either way
  always_ff @(posedge clk) begin
    if (rst) begin
      pruned_count <= 4'd0;
    end else begin
      pruned_count <= s2_valid ? prune_sum : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
    s3_group <= s2_group;
    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_after_scan <= s2_after_scan;
    s3_half_valid <= half_valid;
    for (int h = 0; h < 2; h++) begin
      s3_half_bound[h] <= half_bound[h];
      s3_half_position[h] <= half_position[h];
    end
  end

  // Stage 4
  assign group_valid = s3_half_valid[0] | s3_half_valid[1];
  assign group_better = s3_half_valid[0] & (!s3_half_valid[1] | ($signed(s3_half_bound[0]) >= $signed(s3_half_bound[1])));
  assign group_bound = group_better ? s3_half_bound[0] : s3_half_bound[1];
  assign group_position = group_better ? s3_half_position[0] : s3_half_position[1];

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
    s4_first <= s3_first;
    s4_last <= s3_last;
    s4_after_scan <= s3_after_scan;
    s4_group_valid <= group_valid;
    s4_group_bound <= group_bound;
    s4_group_index <= {s3_group, group_position};
  end

  // Stage 5: an earlier group has lower indices, so a later group must be strictly higher
  always_comb begin
    next_best_valid = best_valid;
    next_best_bound = best_bound;
    next_best_index = best_index;
    if (s4_first | (s4_group_valid & (!best_valid | ($signed(s4_group_bound) > $signed(best_bound))))) begin
      next_best_valid = s4_group_valid;
      next_best_bound = s4_group_bound;
      next_best_index = s4_group_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      best_valid <= 1'b0;
    end else if (s4_valid) begin
      best_valid <= next_best_valid;
    end
    if (s4_valid) begin
      best_bound <= next_best_bound;
      best_index <= next_best_index;
    end
  end

  // Candidate and end of search
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      cand_valid <= 1'b0;
    end else if (s4_valid & s4_last) begin
      cand_valid <= next_best_valid;
    end
    if (s4_valid & s4_last) begin
      cand_bound <= next_best_bound;
      cand_index <= next_best_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | query_start) begin
      search_idle <= 1'b0;
    end else if (s4_valid & s4_last & s4_after_scan & !next_best_valid) begin
      search_idle <= 1'b1;
    end
  end

endmodule
