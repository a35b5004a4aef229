// Projection intake. Commands are captured at the west pins into a head
// register with one skid entry behind a registered ready, and the head is
// dispatched into the spine registers that broadcast it to all partitions.
// The dispatcher holds four command credits per partition, lets a query go
// only when no query or result drain is open, and holds ready low while a
// query runs. The capture and ready flops sit on an early clock branch, and
// everything they pass to the balanced tree goes through lockup latches.
module proj_intake (
  input  logic           clk,
  input  logic           rst,
  input  logic           rst_async_n,
  input  logic           parts_ready,
  input  logic [31:0]    cycle_count,

  // projection port
  input  logic           proj_valid,
  output logic           proj_ready,
  input  logic           proj_kind,
  input  logic [17:0]    proj_index,
  input  logic [255:0]   proj_data,

  // partition commands
  output logic           cmd_valid,
  output logic           cmd_kind,
  output logic [17:0]    cmd_index,
  output logic [255:0]   cmd_data,
  output logic           cmd_seq,
  input  logic [7:0]     cmd_credit,

  // query progress
  input  logic           result_done,
  input  logic           drain_done,
  output logic           query_running,
  output logic [31:0]    query_stamp,
  output logic           intake_busy
);

  localparam logic [2:0] CREDITS = 3'd4;

  logic           ready_q;
  logic           accept;

  logic           head_valid_q;
  logic           head_kind_q;
  logic [17:0]    head_index_q;
  logic [255:0]   head_data_q;
  logic [31:0]    head_stamp_q;

  logic           skid_valid_q;
  logic           skid_kind_q;
  logic [17:0]    skid_index_q;
  logic [255:0]   skid_data_q;
  logic [31:0]    skid_stamp_q;

  logic [7:0]     credit_return_q;
  logic [7:0][2:0] credit_q;
  logic [7:0]     credit_free;
  logic [2:0]     head_part;

  logic           running_q;
  logic           drain_open_q;
  logic           seq_q;
  logic [31:0]    stamp_q;

  logic           cmd_valid_q;
  logic           cmd_kind_q;
  logic [17:0]    cmd_index_q;
  logic [255:0]   cmd_data_q;

  logic           lockup_head_valid;
  logic           lockup_skid_valid;
  logic           lockup_kind;
  logic [17:0]    lockup_index;
  logic [255:0]   lockup_data;

  logic           early_dispatch_query;
  logic           early_dispatch;
  logic           head_free;
  logic           skid_valid_next;
  logic           running_next;
  logic           early_running;

  logic           dispatch_append;
  logic           dispatch_query;
  logic           dispatch;
  logic           stamp_head_free;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      credit_free[p] = (credit_q[p] != 3'd0);
    end
  end

  // Lockup latches
  // The head and skid flops run on the early branch, several hundred ps
  // ahead of the balanced tree. These latches open half a period after the
  // early edge, so a balanced flop always samples the head as it was after
  // the previous edge and its hold check needs no delay cells.
  always_latch begin
    if (!clk) begin
      lockup_head_valid = head_valid_q;
      lockup_skid_valid = skid_valid_q;
      lockup_kind       = head_kind_q;
      lockup_index      = head_index_q;
      lockup_data       = head_data_q;
    end
  end

  // Dispatch, early copy for the intake's own enables and ready
  assign early_dispatch_query = head_valid_q & head_kind_q & ~running_q & ~drain_open_q & parts_ready & (&credit_free);
  assign early_dispatch       = early_dispatch_query
                              | (head_valid_q & ~head_kind_q & ~running_q & parts_ready & credit_free[head_index_q[8:6]]);
  assign head_free            = ~head_valid_q | early_dispatch;

  // Dispatch, balanced copy from the latches
  assign head_part       = lockup_index[8:6];
  assign dispatch_append = lockup_head_valid & ~lockup_kind & ~running_q & parts_ready & credit_free[head_part];
  assign dispatch_query  = lockup_head_valid & lockup_kind & ~running_q & ~drain_open_q & parts_ready & (&credit_free);
  assign dispatch        = dispatch_append | dispatch_query;
  assign stamp_head_free = ~lockup_head_valid | dispatch;

  // Ready is computed from this cycle's transfer, so the skid entry can
  // never be overrun. The internal accept uses the ungated ready because
  // everything it loads is cleared by the synchronous reset that follows.
  assign accept          = proj_valid & ready_q;
  assign skid_valid_next = ~head_free & (skid_valid_q | accept);
  assign running_next    = (running_q & ~result_done) | dispatch_query;
  assign early_running   = (running_q & ~result_done) | early_dispatch_query;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q      <= 1'b0;
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q      <= ~skid_valid_next & ~early_running;
      skid_valid_q <= skid_valid_next;
      if (head_free) begin
        head_valid_q <= skid_valid_q | accept;
      end
    end
  end

  // head and skid entries
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_kind_q  <= skid_valid_q ? skid_kind_q : proj_kind;
      head_index_q <= skid_valid_q ? skid_index_q : proj_index;
      head_data_q  <= skid_valid_q ? skid_data_q : proj_data;
    end
    if (!skid_valid_q) begin
      skid_kind_q  <= proj_kind;
      skid_index_q <= proj_index;
      skid_data_q  <= proj_data;
    end
  end

  // arrival stamps, on the balanced tree
  always_ff @(posedge clk) begin
    if (stamp_head_free) begin
      head_stamp_q <= lockup_skid_valid ? skid_stamp_q : cycle_count;
    end
    if (!lockup_skid_valid) begin
      skid_stamp_q <= cycle_count;
    end
  end

  // command credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return_q <= '0;
      for (int p = 0; p < 8; p++) begin
        credit_q[p] <= CREDITS;
      end
    end else begin
      credit_return_q <= cmd_credit;
      for (int p = 0; p < 8; p++) begin
        if ((dispatch_query || (dispatch_append && head_part == 3'(p))) && !credit_return_q[p]) begin
          credit_q[p] <= credit_q[p] - 3'd1;
        end else if (!(dispatch_query || (dispatch_append && head_part == 3'(p))) && credit_return_q[p]) begin
          credit_q[p] <= credit_q[p] + 3'd1;
        end
      end
    end
  end

  // query state
  always_ff @(posedge clk) begin
    if (rst) begin
      running_q    <= 1'b0;
      drain_open_q <= 1'b0;
      seq_q        <= 1'b0;
      stamp_q      <= '0;
    end else begin
      running_q <= running_next;
      if (dispatch_query) begin
        drain_open_q <= 1'b1;
      end else if (drain_done) begin
        drain_open_q <= 1'b0;
      end
      if (dispatch_query) begin
        seq_q   <= ~seq_q;
        stamp_q <= head_stamp_q;
      end
    end
  end

  // spine registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= dispatch;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      cmd_kind_q  <= lockup_kind;
      cmd_index_q <= lockup_index;
      cmd_data_q  <= lockup_data;
    end
  end

  assign proj_ready    = ready_q & rst_async_n;
  assign cmd_valid     = cmd_valid_q;
  assign cmd_kind      = cmd_kind_q;
  assign cmd_index     = cmd_index_q;
  assign cmd_data      = cmd_data_q;
  assign cmd_seq       = seq_q;
  assign query_running = running_q;
  assign query_stamp   = stamp_q;
  assign intake_busy   = lockup_head_valid | lockup_skid_valid;

endmodule
