// One indexer partition: 256 blocks' bounds in SRAM, best-first exact scoring and a top-32 heap.
// Every port is registered next to its pin, and the registered rst_in is the synchronous reset of
// the whole partition.
module idx_partition #(
  parameter int LANES = 16
) (
  input  logic          clk,
  input  logic          rst_in,
  input  logic [2:0]    part_id,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out,
  input  logic          cmd_valid,
  input  logic          cmd_kind,
  input  logic [17:0]   cmd_index,
  input  logic [255:0]  cmd_data,
  input  logic          cmd_seq,
  output logic          cmd_credit,
  output logic          fetch_valid,
  output logic [10:0]   fetch_block,
  output logic [3:0]    fetch_beat,
  input  logic          key_valid,
  input  logic [1023:0] key_data,
  output logic          root_valid,
  output logic          root_seq,
  output logic [15:0]   root_score,
  input  logic          thr_valid,
  input  logic          thr_seq,
  input  logic [15:0]   thr_score,
  output logic          query_done,
  input  logic          drain_credit,
  output logic          drain_valid,
  output logic          drain_end,
  output logic [15:0]   drain_score,
  output logic [10:0]   drain_block,
  input  logic          preg_valid,
  input  logic          preg_write,
  input  logic [5:0]    preg_addr,
  input  logic [31:0]   preg_wdata,
  output logic          preg_rvalid,
  output logic [31:0]   preg_rdata
);

  // Input port registers
  logic          rst;
  logic [2:0]    part_id_q;
  logic          cmd_valid_q;
  logic          cmd_kind_q;
  logic [17:0]   cmd_index_q;
  logic [255:0]  cmd_data_q;
  logic          cmd_seq_q;
  logic          key_valid_q;
  logic [1023:0] key_data_q;
  logic          thr_valid_q;
  logic          thr_seq_q;
  logic [15:0]   thr_score_q;
  logic          drain_credit_q;
  logic          preg_valid_q;
  logic          preg_write_q;
  logic [5:0]    preg_addr_q;
  logic [31:0]   preg_wdata_q;

  always_ff @(posedge clk) begin
    rst <= rst_in;
    part_id_q <= part_id;
    cmd_kind_q <= cmd_kind;
    cmd_index_q <= cmd_index;
    cmd_data_q <= cmd_data;
    cmd_seq_q <= cmd_seq;
    key_data_q <= key_data;
    thr_seq_q <= thr_seq;
    thr_score_q <= thr_score;
    preg_write_q <= preg_write;
    preg_addr_q <= preg_addr;
    preg_wdata_q <= preg_wdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid_q <= 1'b0;
      key_valid_q <= 1'b0;
      thr_valid_q <= 1'b0;
      drain_credit_q <= 1'b0;
      preg_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      key_valid_q <= key_valid;
      thr_valid_q <= thr_valid;
      drain_credit_q <= drain_credit;
      preg_valid_q <= preg_valid;
    end
  end

  // Scan chains are stitched in the layout
  assign scan_out = 4'd0;

  // Internal connections
  logic         credit_next;
  logic [255:0] command_data;
  logic [17:0]  command_index;
  logic         append_valid;
  logic         append_accept;
  logic         store_idle;
  logic         prune_disable;
  logic         query_start;
  logic [8:0]   local_blocks;
  logic         query_seq;
  logic         search_enable;
  logic         prune_enable;
  logic         thr_active;
  logic         root_update;
  logic         search_idle;
  logic         fetch_idle;
  logic         scorer_busy;
  logic         done_level;
  logic         heap_pop;
  logic         drain_send;
  logic         drain_end_send;

  logic         word_valid;
  logic [7:0]   word_index;
  logic         word_last;
  logic [511:0] word_data;
  logic         bound_valid;
  logic [7:0]   bound_index;
  logic [15:0]  bound_value;
  logic         bound_last;
  logic         bound_busy;

  logic         cand_valid;
  logic [7:0]   cand_index;
  logic [15:0]  cand_bound;
  logic [3:0]   pruned_count;
  logic         take;

  logic          issue_valid;
  logic [10:0]   issue_block;
  logic [3:0]    issue_beat;
  logic [4095:0] key_buffer;
  logic          sel_valid;
  logic [1:0]    sel_slot;
  logic [1:0]    sel_token;
  logic [1:0]    sel_part;
  logic          sel_first_part;
  logic          sel_last_part;
  logic          sel_token_valid;
  logic          sel_block_first;
  logic          sel_block_last;
  logic [10:0]   sel_block;
  logic [1:0]    abandon_count;

  logic          result_valid;
  logic [15:0]   result_score;
  logic [10:0]   result_block;
  logic          heap_root_valid;
  logic [15:0]   heap_root_score;
  logic          heap_top_valid;
  logic [15:0]   heap_top_score;
  logic [10:0]   heap_top_block;

  logic          regs_rvalid;
  logic [31:0]   regs_rdata;

  logic          scorer_clk;
  logic          bound_clk;
  logic          heap_clk;

  // Clock gates
  clock_gate u_gate_scorer (
    .clk      (clk),
    .enable   (sel_valid | scorer_busy),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (scorer_clk)
  );

  clock_gate u_gate_bound (
    .clk      (clk),
    .enable   (bound_busy),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (bound_clk)
  );

  clock_gate u_gate_heap (
    .clk      (clk),
    .enable   (result_valid | heap_pop | query_start),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (heap_clk)
  );

  // Units
  partition_ctrl u_ctrl (
    .clk            (clk),
    .rst            (rst),
    .part_id        (part_id_q),
    .cmd_valid      (cmd_valid_q),
    .cmd_kind       (cmd_kind_q),
    .cmd_index      (cmd_index_q),
    .cmd_data       (cmd_data_q),
    .cmd_seq        (cmd_seq_q),
    .cmd_credit     (credit_next),
    .command_data   (command_data),
    .command_index  (command_index),
    .append_valid   (append_valid),
    .append_accept  (append_accept),
    .store_idle     (store_idle),
    .prune_disable  (prune_disable),
    .thr_valid_in   (thr_valid_q),
    .thr_seq_in     (thr_seq_q),
    .query_start    (query_start),
    .local_blocks   (local_blocks),
    .query_seq      (query_seq),
    .search_enable  (search_enable),
    .prune_enable   (prune_enable),
    .thr_valid      (thr_active),
    .root_update    (root_update),
    .search_idle    (search_idle),
    .fetch_idle     (fetch_idle),
    .scorer_busy    (scorer_busy),
    .query_done     (done_level),
    .heap_top_valid (heap_top_valid),
    .drain_credit   (drain_credit_q),
    .heap_pop       (heap_pop),
    .drain_send     (drain_send),
    .drain_end      (drain_end_send)
  );

  partition_regs u_regs (
    .clk           (clk),
    .rst           (rst),
    .access_valid  (preg_valid_q),
    .access_write  (preg_write_q),
    .access_addr   (preg_addr_q),
    .access_wdata  (preg_wdata_q),
    .clear         (query_start),
    .scored_inc    (result_valid),
    .pruned_add    (pruned_count),
    .abandoned_add (abandon_count),
    .prune_disable (prune_disable),
    .read_valid    (regs_rvalid),
    .read_data     (regs_rdata)
  );

  bounds_store u_store (
    .clk             (clk),
    .rst             (rst),
    .append_valid    (append_valid),
    .append_position (command_index),
    .append_key      (command_data),
    .append_accept   (append_accept),
    .scan_start      (query_start),
    .scan_count      (local_blocks),
    .idle            (store_idle),
    .word_valid      (word_valid),
    .word_index      (word_index),
    .word_last       (word_last),
    .word_data       (word_data)
  );

  bound_scorer u_bound_scorer (
    .clk         (bound_clk),
    .rst         (rst),
    .query       (command_data),
    .word_valid  (word_valid),
    .word_index  (word_index),
    .word_last   (word_last),
    .word_data   (word_data),
    .bound_valid (bound_valid),
    .bound_index (bound_index),
    .bound_value (bound_value),
    .bound_last  (bound_last),
    .busy        (bound_busy)
  );

  bound_table u_table (
    .clk           (clk),
    .rst           (rst),
    .query_start   (query_start),
    .query_empty   (local_blocks == 9'd0),
    .search_enable (search_enable),
    .write_valid   (bound_valid),
    .write_index   (bound_index),
    .write_bound   (bound_value),
    .write_last    (bound_last),
    .prune_enable  (prune_enable),
    .root_valid    (heap_root_valid),
    .root_score    (heap_root_score),
    .thr_valid     (thr_active),
    .thr_score     (thr_score_q),
    .take          (take),
    .cand_valid    (cand_valid),
    .cand_index    (cand_index),
    .cand_bound    (cand_bound),
    .pruned_count  (pruned_count),
    .search_idle   (search_idle)
  );

  key_fetch #(
    .LANES (LANES)
  ) u_fetch (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .query_start     (query_start),
    .part_id         (part_id_q),
    .context_length  (command_index),
    .prune_enable    (prune_enable),
    .root_valid      (heap_root_valid),
    .root_score      (heap_root_score),
    .thr_valid       (thr_active),
    .thr_score       (thr_score_q),
    .cand_valid      (cand_valid),
    .cand_index      (cand_index),
    .cand_bound      (cand_bound),
    .key_valid       (key_valid_q),
    .key_data        (key_data_q),
    .take            (take),
    .issue_valid     (issue_valid),
    .issue_block     (issue_block),
    .issue_beat      (issue_beat),
    .key_buffer      (key_buffer),
    .sel_valid       (sel_valid),
    .sel_slot        (sel_slot),
    .sel_token       (sel_token),
    .sel_part        (sel_part),
    .sel_first_part  (sel_first_part),
    .sel_last_part   (sel_last_part),
    .sel_token_valid (sel_token_valid),
    .sel_block_first (sel_block_first),
    .sel_block_last  (sel_block_last),
    .sel_block       (sel_block),
    .abandon_count   (abandon_count),
    .idle            (fetch_idle)
  );

  exact_scorer #(
    .LANES (LANES)
  ) u_scorer (
    .clk             (scorer_clk),
    .rst             (rst),
    .key_buffer      (key_buffer),
    .query           (command_data),
    .sel_valid       (sel_valid),
    .sel_slot        (sel_slot),
    .sel_token       (sel_token),
    .sel_part        (sel_part),
    .sel_first_part  (sel_first_part),
    .sel_last_part   (sel_last_part),
    .sel_token_valid (sel_token_valid),
    .sel_block_first (sel_block_first),
    .sel_block_last  (sel_block_last),
    .sel_block       (sel_block),
    .result_valid    (result_valid),
    .result_score    (result_score),
    .result_block    (result_block),
    .busy            (scorer_busy)
  );

  topk_heap u_heap (
    .clk          (heap_clk),
    .rst          (rst),
    .clear        (query_start),
    .insert_valid (result_valid),
    .insert_score (result_score),
    .insert_block (result_block),
    .pop          (heap_pop),
    .root_valid   (heap_root_valid),
    .root_score   (heap_root_score),
    .top_valid    (heap_top_valid),
    .top_score    (heap_top_score),
    .top_block    (heap_top_block)
  );

  // Output port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_credit <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_block <= 11'd0;
      fetch_beat <= 4'd0;
      query_done <= 1'b0;
      drain_valid <= 1'b0;
      drain_end <= 1'b0;
      drain_score <= 16'd0;
      drain_block <= 11'd0;
      preg_rvalid <= 1'b0;
      preg_rdata <= 32'd0;
    end else begin
      cmd_credit <= credit_next;
      fetch_valid <= issue_valid;
      fetch_block <= issue_block;
      fetch_beat <= issue_beat;
      query_done <= done_level;
      drain_valid <= drain_send;
      drain_end <= drain_end_send;
      drain_score <= heap_top_valid ? heap_top_score : 16'd0;
      drain_block <= heap_top_valid ? heap_top_block : 11'd0;
      preg_rvalid <= regs_rvalid;
      preg_rdata <= regs_rdata;
    end
  end

  // The root is held once the query is done, so the drain never lowers the global threshold
  always_ff @(posedge clk) begin
    if (rst | query_start) begin
      root_valid <= 1'b0;
      root_score <= 16'd0;
    end else if (root_update) begin
      root_valid <= heap_root_valid;
      root_score <= heap_root_valid ? heap_root_score : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      root_seq <= 1'b0;
    end else begin
      root_seq <= query_seq;
    end
  end

endmodule
