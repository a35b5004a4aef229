// Top-32 store of scored blocks, kept as a fully sorted array in flops with entry 0 the worst.
// An insertion better than entry 0 drops it and shifts every worse entry down by one, so the
// new root (the smaller of the new block and entry 1) is known at the same clock edge. Entries
// order by higher score, then by lower global block index. Draining shifts the best entry
// (entry 31) out at the top, so the heap empties in descending order.
module topk_heap (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        insert_valid,
  input  logic [15:0] insert_score,
  input  logic [10:0] insert_block,
  input  logic        pop,
  output logic        root_valid,
  output logic [15:0] root_score,
  output logic        top_valid,
  output logic [15:0] top_score,
  output logic [10:0] top_block
);

  localparam int DEPTH = 32;

  logic        entry_valid [DEPTH];
  logic [15:0] entry_score [DEPTH];
  logic [10:0] entry_block [DEPTH];

  // New block better than each entry (an empty entry is always worse)
  logic [DEPTH:0] beats;
  logic           do_insert;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      logic score_higher;
      logic score_equal;
      logic block_lower;
      score_higher = $signed(insert_score) > $signed(entry_score[j]);
      score_equal = insert_score == entry_score[j];
      block_lower = insert_block < entry_block[j];
      beats[j] = !entry_valid[j] | score_higher | (score_equal & block_lower);
    end
    beats[DEPTH] = 1'b0;
  end

  assign do_insert = insert_valid & beats[0];

  // Sorted insert and drain shift
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      for (int j = 0; j < DEPTH; j++) begin
        entry_valid[j] <= 1'b0;
      end
    end else if (do_insert) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (beats[j + 1]) begin
          entry_valid[j] <= entry_valid[j + 1];
          entry_score[j] <= entry_score[j + 1];
          entry_block[j] <= entry_block[j + 1];
        end else if (beats[j]) begin
          entry_valid[j] <= 1'b1;
          entry_score[j] <= insert_score;
          entry_block[j] <= insert_block;
        end
      end
    end else if (pop) begin
      entry_valid[0] <= 1'b0;
      for (int j = 1; j < DEPTH; j++) begin
        entry_valid[j] <= entry_valid[j - 1];
        entry_score[j] <= entry_score[j - 1];
        entry_block[j] <= entry_block[j - 1];
      end
    end
  end

  assign root_valid = entry_valid[0];
  assign root_score = entry_score[0];
  assign top_valid = entry_valid[DEPTH - 1];
  assign top_score = entry_score[DEPTH - 1];
  assign top_block = entry_block[DEPTH - 1];

endmodule
