// The projection intake's duplicated dispatch and lockup latches, bound into proj_intake
module intake_checker (
  input logic         clk,
  input logic         rst,

  // early copy
  input logic         early_dispatch_query,
  input logic         early_dispatch,
  input logic         head_free,
  input logic         early_running,

  // balanced copy
  input logic         dispatch_query,
  input logic         dispatch,
  input logic         stamp_head_free,
  input logic         running_next,

  // head flops
  input logic         head_valid_q,
  input logic         skid_valid_q,
  input logic         head_kind_q,
  input logic [17:0]  head_index_q,
  input logic [255:0] head_data_q,

  // lockup latches
  input logic         lockup_head_valid,
  input logic         lockup_skid_valid,
  input logic         lockup_kind,
  input logic [17:0]  lockup_index,
  input logic [255:0] lockup_data
);

  // Each assertion stands down on an edge at which either side is unknown,
  // because the bench starts the design from X.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   !$isunknown({early_dispatch_query, dispatch_query}) |-> dispatch_query == early_dispatch_query)
    else $error("intake assertion dispatch_query: early %b, balanced %b",
                $sampled(early_dispatch_query), $sampled(dispatch_query));

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   !$isunknown({early_dispatch, dispatch}) |-> dispatch == early_dispatch)
    else $error("intake assertion dispatch: early %b, balanced %b",
                $sampled(early_dispatch), $sampled(dispatch));

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   !$isunknown({head_free, stamp_head_free}) |-> stamp_head_free == head_free)
    else $error("intake assertion head_free: early %b, balanced %b",
                $sampled(head_free), $sampled(stamp_head_free));

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   !$isunknown({early_running, running_next}) |-> running_next == early_running)
    else $error("intake assertion running: early %b, balanced %b",
                $sampled(early_running), $sampled(running_next));

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   !$isunknown({head_valid_q, lockup_head_valid}) |-> lockup_head_valid == head_valid_q)
    else $error("intake assertion lockup_head_valid: flop %b, latch %b",
                $sampled(head_valid_q), $sampled(lockup_head_valid));

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   !$isunknown({skid_valid_q, lockup_skid_valid}) |-> lockup_skid_valid == skid_valid_q)
    else $error("intake assertion lockup_skid_valid: flop %b, latch %b",
                $sampled(skid_valid_q), $sampled(lockup_skid_valid));

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   !$isunknown({head_kind_q, lockup_kind}) |-> lockup_kind == head_kind_q)
    else $error("intake assertion lockup_kind: flop %b, latch %b",
                $sampled(head_kind_q), $sampled(lockup_kind));

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   !$isunknown({head_index_q, lockup_index}) |-> lockup_index == head_index_q)
    else $error("intake assertion lockup_index: flop %h, latch %h",
                $sampled(head_index_q), $sampled(lockup_index));

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   !$isunknown({head_data_q, lockup_data}) |-> lockup_data == head_data_q)
    else $error("intake assertion lockup_data: flop %h, latch %h",
                $sampled(head_data_q), $sampled(lockup_data));

  // Edges out of reset, and those at which each pair was known
  int edges;
  int known_dispatch_query;
  int known_dispatch;
  int known_head_free;
  int known_running;
  int known_latches;
  int query_dispatches;

  always @(posedge clk) begin
    if (rst === 1'b0) begin
      edges++;
      if (!$isunknown({early_dispatch_query, dispatch_query})) known_dispatch_query++;
      if (!$isunknown({early_dispatch, dispatch})) known_dispatch++;
      if (!$isunknown({head_free, stamp_head_free})) known_head_free++;
      if (!$isunknown({early_running, running_next})) known_running++;
      if (!$isunknown({head_valid_q, skid_valid_q, head_kind_q, head_index_q, head_data_q,
                       lockup_head_valid, lockup_skid_valid, lockup_kind, lockup_index, lockup_data})) known_latches++;
      if (early_dispatch_query === 1'b1) query_dispatches++;
    end
  end

  final begin
    $display("intake assertions checked: %0d", edges);
    $display("intake assertions known: dispatch_query %0d, dispatch %0d, head_free %0d, running %0d, latches %0d, query dispatches %0d",
             known_dispatch_query, known_dispatch, known_head_free, known_running, known_latches, query_dispatches);
  end

endmodule

bind proj_intake intake_checker u_intake_checker (
  .clk                  (clk),
  .rst                  (rst),
  .early_dispatch_query (early_dispatch_query),
  .early_dispatch       (early_dispatch),
  .head_free            (head_free),
  .early_running        (early_running),
  .dispatch_query       (dispatch_query),
  .dispatch             (dispatch),
  .stamp_head_free      (stamp_head_free),
  .running_next         (running_next),
  .head_valid_q         (head_valid_q),
  .skid_valid_q         (skid_valid_q),
  .head_kind_q          (head_kind_q),
  .head_index_q         (head_index_q),
  .head_data_q          (head_data_q),
  .lockup_head_valid    (lockup_head_valid),
  .lockup_skid_valid    (lockup_skid_valid),
  .lockup_kind          (lockup_kind),
  .lockup_index         (lockup_index),
  .lockup_data          (lockup_data)
);
