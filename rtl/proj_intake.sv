// Projection intake. Commands are captured at the west pins into a head
// register with one skid entry behind a registered ready, and the head is
// dispatched into the spine registers that broadcast it to all partitions.
// The dispatcher holds four command credits per partition, lets a query go
// only when no query or result drain is open, and holds ready low while a
// query runs.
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

  logic           dispatch_append;
  logic           dispatch_query;
  logic           dispatch;
  logic           head_free;
  logic           skid_valid_next;
  logic           running_next;

  // dispatch decision
  assign head_part = head_index_q[8:6];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      credit_free[p] = (credit_q[p] != 3'd0);
    end
  end

  assign dispatch_append = head_valid_q & ~head_kind_q & ~running_q & parts_ready & credit_free[head_part];
  assign dispatch_query  = head_valid_q & head_kind_q & ~running_q & ~drain_open_q & parts_ready & (&credit_free);
  assign dispatch        = dispatch_append | dispatch_query;
  assign head_free       = ~head_valid_q | dispatch;

  // Ready is computed from this cycle's transfer, so the skid entry can
  // never be overrun. The internal accept uses the ungated ready because
  // everything it loads is cleared by the synchronous reset that follows.
  assign accept          = proj_valid & ready_q;
  assign skid_valid_next = ~head_free & (skid_valid_q | accept);
  assign running_next    = (running_q & ~result_done) | dispatch_query;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q      <= 1'b0;
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q      <= ~skid_valid_next & ~running_next;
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
      head_stamp_q <= skid_valid_q ? skid_stamp_q : cycle_count;
    end
    if (!skid_valid_q) begin
      skid_kind_q  <= proj_kind;
      skid_index_q <= proj_index;
      skid_data_q  <= proj_data;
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
      cmd_kind_q  <= head_kind_q;
      cmd_index_q <= head_index_q;
      cmd_data_q  <= head_data_q;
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
  assign intake_busy   = head_valid_q | skid_valid_q;

endmodule
