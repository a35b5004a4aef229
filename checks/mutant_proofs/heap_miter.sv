// Heap and mutated heap side by side, compared as the partition reads them
module heap_miter (
  input logic        clk,
  input logic        rst,
  input logic        clear,
  input logic        insert_valid,
  input logic [15:0] insert_score,
  input logic [10:0] insert_block,
  input logic        pop
);

  logic        gold_root_valid;
  logic [15:0] gold_root_score;
  logic        gold_top_valid;
  logic [15:0] gold_top_score;
  logic [10:0] gold_top_block;
  logic        gate_root_valid;
  logic [15:0] gate_root_score;
  logic        gate_top_valid;
  logic [15:0] gate_top_score;
  logic [10:0] gate_top_block;

  topk_heap u_gold (
    .clk          (clk),
    .rst          (rst),
    .clear        (clear),
    .insert_valid (insert_valid),
    .insert_score (insert_score),
    .insert_block (insert_block),
    .pop          (pop),
    .root_valid   (gold_root_valid),
    .root_score   (gold_root_score),
    .top_valid    (gold_top_valid),
    .top_score    (gold_top_score),
    .top_block    (gold_top_block)
  );

  topk_heap_mutant u_gate (
    .clk          (clk),
    .rst          (rst),
    .clear        (clear),
    .insert_valid (insert_valid),
    .insert_score (insert_score),
    .insert_block (insert_block),
    .pop          (pop),
    .root_valid   (gate_root_valid),
    .root_score   (gate_root_score),
    .top_valid    (gate_top_valid),
    .top_score    (gate_top_score),
    .top_block    (gate_top_block)
  );

  // The partition reads a score or block index only through its valid bit
  always @* begin
    assert (gold_root_valid == gate_root_valid);
    assert (gold_top_valid == gate_top_valid);
    assert ((gold_root_valid ? gold_root_score : 16'd0) == (gate_root_valid ? gate_root_score : 16'd0));
    assert ((gold_top_valid ? gold_top_score : 16'd0) == (gate_top_valid ? gate_top_score : 16'd0));
    assert ((gold_top_valid ? gold_top_block : 11'd0) == (gate_top_valid ? gate_top_block : 11'd0));
  end

`ifndef OUTPUTS_ONLY
  // Entry by entry, which makes the comparison inductive
  for (genvar j = 0; j < 32; j++) begin : g_entry
    always @* begin
      assert (u_gold.entry_valid[j] == u_gate.entry_valid[j]);
      assert (!u_gold.entry_valid[j] || u_gold.entry_score[j] == u_gate.entry_score[j]);
      assert (!u_gold.entry_valid[j] || u_gold.entry_block[j] == u_gate.entry_block[j]);
    end
  end
`endif

endmodule
