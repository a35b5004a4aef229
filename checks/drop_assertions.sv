// The final drop's internal assertions, bound into every partition and the top
package drop_assertion_counts;

  int bound_write_once;
  int pick_once;
  int started_after_copies;
  int mask_window;
  int scan_last;

  // Mask writes by their edge against the edge r at which root_seq changes, r - 6 to r + 2
  int window_writes [-6:2];
  int window_changes [-6:2];

endpackage

module drop_partition_checker (
  input logic         clk,
  input logic         rst,
  input logic [2:0]   part_id,
  input logic         query_start,
  input logic [255:0] running,
  input logic         bound_valid,
  input logic [7:0]   bound_index,
  input logic         bound_last,
  input logic         take,
  input logic [7:0]   cand_index,
  input logic         protect_pick,
  input logic [7:0]   protect_index,
  input logic         preg_valid,
  input logic         preg_write,
  input logic [5:0]   preg_addr,
  input logic [31:0]  preg_wdata,
  input logic         root_seq,
  input logic         query_done
);

  import drop_assertion_counts::*;

  // Bound-table writes and picks of the running query
  logic [255:0] written;
  logic [255:0] picked;
  logic [255:0] picked_before;
  logic         pick_valid;
  logic [7:0]   pick_index;
  logic         last_written;
  logic         any_written;
  logic         query_done_q;

  assign pick_valid = take | protect_pick;
  assign pick_index = protect_pick ? protect_index : cand_index;
  assign picked_before = query_start ? '0 : picked;

  always_ff @(posedge clk) begin
    if (rst | query_start) begin
      written <= '0;
      last_written <= 1'b0;
      any_written <= 1'b0;
    end else if (bound_valid) begin
      written[bound_index] <= 1'b1;
      last_written <= last_written | bound_last;
      any_written <= 1'b1;
    end
    if (rst) begin
      picked <= '0;
    end else if (pick_valid) begin
      picked <= picked_before | (256'd1 << pick_index);
    end else begin
      picked <= picked_before;
    end
    query_done_q <= rst ? 1'b0 : query_done;
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) bound_valid |-> !written[bound_index])
    else $error("drop assertion bound_write_once: partition %0d wrote bound-table entry %0d twice in one query",
                $sampled(part_id), $sampled(bound_index));

  assert property (@(posedge clk) disable iff (rst !== 1'b0) pick_valid |-> !picked_before[pick_index])
    else $error("drop assertion pick_once: partition %0d picked local block %0d twice in one query",
                $sampled(part_id), $sampled(pick_index));

  // The scan's last read is the one after which no bit is left, so its bound write is the
  // query's last, and a query that wrote any bound has one marked last by the time it is done
  assert property (@(posedge clk) disable iff (rst !== 1'b0) bound_valid |-> !last_written)
    else $error("drop assertion scan_last: partition %0d wrote entry %0d after the write marked last",
                $sampled(part_id), $sampled(bound_index));

  assert property (@(posedge clk) disable iff (rst !== 1'b0) query_done && !query_done_q |-> last_written || !any_written)
    else $error("drop assertion scan_last: partition %0d finished a query whose bound writes had none marked last",
                $sampled(part_id));

  // Mask writes seen at the pins, edge by edge. After each edge, stage[i] holds the write taken
  // i edges earlier and settled the load copy with every write taken five or more edges earlier.
  typedef struct packed {
    logic        valid;
    logic        changes;
    logic [2:0]  word;
    logic [31:0] data;
  } pin_write_t;

  pin_write_t  stage [7];
  pin_write_t  taken;
  logic [31:0] settled [8];
  logic [31:0] load_model [8];
  logic        root_seq_q;
  logic        copy_fresh;
  logic [255:0] copy;
  logic [1:0]  after_change;

  assign taken.valid = preg_valid & preg_write & (preg_addr[5:3] == 3'b001) & !rst;
  assign taken.word = preg_addr[2:0];
  assign taken.data = preg_wdata;
  assign taken.changes = preg_wdata != load_model[preg_addr[2:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 7; i++) stage[i] <= '0;
      for (int w = 0; w < 8; w++) begin
        settled[w] <= '1;
        load_model[w] <= '1;
      end
    end else begin
      stage[0] <= taken;
      for (int i = 1; i < 7; i++) stage[i] <= stage[i - 1];
      if (stage[4].valid) settled[stage[4].word] <= stage[4].data;
      if (taken.valid) load_model[taken.word] <= taken.data;
    end
    root_seq_q <= rst ? 1'b0 : root_seq;
    copy_fresh <= !rst & query_start;
    if (query_start) copy <= running;
  end

  // At the edge after r: writes at r - 4 and earlier must be in the copy, r - 3 may be,
  // and r - 2 and later must not
  logic        root_changed;
  logic [31:0] expected [8];
  logic [7:0]  word_ok;

  assign root_changed = root_seq != root_seq_q;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      expected[w] = (stage[4].valid && stage[4].word == 3'(w)) ? stage[4].data : settled[w];
      word_ok[w] = copy[32 * w +: 32] == expected[w]
                   || (stage[3].valid && stage[3].word == 3'(w) && copy[32 * w +: 32] == stage[3].data);
    end
  end

  // First word outside the window, for the message
  logic [2:0]  bad_word;
  logic [31:0] bad_copy;
  logic [31:0] bad_expected;

  always_comb begin
    bad_word = 3'd0;
    for (int w = 7; w >= 0; w--) if (word_ok[w] !== 1'b1) bad_word = 3'(w);
    bad_copy = copy[32 * bad_word +: 32];
    bad_expected = expected[bad_word];
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) root_changed == copy_fresh)
    else $error("drop assertion mask_window: partition %0d root_seq %s the edge after a running copy was %s",
                $sampled(part_id), $sampled(root_changed) ? "changed" : "held", $sampled(copy_fresh) ? "taken" : "not taken");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) root_changed |-> word_ok == 8'hFF)
    else $error("drop assertion mask_window: partition %0d took P_MASK%0d = %h into the running copy, expected %h (writes up to r - 4) or the r - 3 write",
                $sampled(part_id), $sampled(bad_word), $sampled(bad_copy), $sampled(bad_expected));

  // Attempts and the window's histogram
  always @(posedge clk) begin
    if (!rst) begin
      if (bound_valid) bound_write_once++;
      if (pick_valid) pick_once++;
      if (bound_valid || (query_done && !query_done_q)) scan_last++;
      if (root_changed === 1'b1) begin
        mask_window++;
        for (int i = 0; i < 7; i++) begin
          if (stage[i].valid) begin
            window_writes[-i]++;
            if (stage[i].changes) window_changes[-i]++;
          end
        end
      end else if (after_change != 2'd0 && stage[0].valid) begin
        window_writes[after_change]++;
        if (stage[0].changes) window_changes[after_change]++;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      after_change <= 2'd0;
    end else if (root_changed === 1'b1) begin
      after_change <= 2'd1;
    end else if (after_change != 2'd0) begin
      after_change <= after_change == 2'd2 ? 2'd0 : after_change + 2'd1;
    end
  end

endmodule

module drop_top_checker (
  input logic        clk,
  input logic        rst,
  input logic [31:0] started,
  input logic [7:0]  part_rst,
  input logic [7:0]  query_start
);

  import drop_assertion_counts::*;

  // Running copies taken by each partition since its reset
  int copies [8];
  logic [31:0] started_q;
  logic        copies_ok;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (part_rst[p]) copies[p] <= 0;
      else if (query_start[p]) copies[p] <= copies[p] + 1;
    end
    started_q <= started;
  end

  always_comb begin
    copies_ok = 1'b1;
    for (int p = 0; p < 8; p++) if (copies[p] < int'(started)) copies_ok = 1'b0;
  end

  function automatic string copy_list();
    string list = "";
    for (int p = 0; p < 8; p++) list = {list, $sformatf(" %0d", copies[p])};
    return list;
  endfunction

  assert property (@(posedge clk) disable iff (rst !== 1'b0) started != started_q |-> copies_ok)
    else $error("drop assertion started_after_copies: STARTED reached %0d with running copies taken by partitions 0 to 7:%s",
                $sampled(started), copy_list());

  always @(posedge clk) begin
    if (!rst && started != started_q) started_after_copies++;
  end

  final begin
    string writes = "";
    string changes = "";
    for (int o = -6; o <= 2; o++) begin
      writes = {writes, $sformatf(" %0d", window_writes[o])};
      changes = {changes, $sformatf(" %0d", window_changes[o])};
    end
    $display("drop assertions checked: bound_write_once %0d, pick_once %0d, started_after_copies %0d, mask_window %0d, scan_last %0d",
             bound_write_once, pick_once, started_after_copies, mask_window, scan_last);
    $display("drop assertions: mask writes at r-6 to r+2:%s", writes);
    $display("drop assertions: of which changed the word:%s", changes);
  end

endmodule

bind idx_partition drop_partition_checker u_drop_checker (
  .clk           (clk),
  .rst           (rst),
  .part_id       (part_id_q),
  .query_start   (query_start),
  .running       (u_ctrl.running),
  .bound_valid   (bound_valid),
  .bound_index   (bound_index),
  .bound_last    (bound_last),
  .take          (take),
  .cand_index    (cand_index),
  .protect_pick  (protect_pick),
  .protect_index (protect_index),
  .preg_valid    (preg_valid),
  .preg_write    (preg_write),
  .preg_addr     (preg_addr),
  .preg_wdata    (preg_wdata),
  .root_seq      (root_seq),
  .query_done    (query_done)
);

bind tropicbird_idx drop_top_checker u_drop_checker (
  .clk         (clk),
  .rst         (rst_q),
  .started     (u_slice_regs.started_q),
  .part_rst    ({u_part7.rst, u_part6.rst, u_part5.rst, u_part4.rst, u_part3.rst, u_part2.rst, u_part1.rst, u_part0.rst}),
  .query_start ({u_part7.query_start, u_part6.query_start, u_part5.query_start, u_part4.query_start,
                 u_part3.query_start, u_part2.query_start, u_part1.query_start, u_part0.query_start})
);
