// Key stream between the memory fabric and the partitions. Fetch requests
// queue per partition and a round-robin arbiter sends them to the fabric,
// while a steering FIFO records the partition of every accepted request.
// Beats come back in request order, so each captured beat is broadcast on
// the shared key bus with the valid of the partition at the steering head.
// After reset the arbiter waits out a 64-cycle window in which beats of
// requests made before the reset are taken and dropped.
module key_stream (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_async_n,

  // partition requests
  input  logic [7:0]        fetch_valid,
  input  logic [7:0][10:0]  fetch_block,
  input  logic [7:0][3:0]   fetch_beat,

  // memory fabric
  output logic              mem_req_valid,
  input  logic              mem_req_ready,
  output logic [10:0]       mem_req_block,
  output logic [3:0]        mem_req_beat,
  input  logic              mem_key_valid,
  output logic              mem_key_ready,
  input  logic [1023:0]     mem_key_data,

  // key bus
  output logic [7:0]        key_valid,
  output logic [1023:0]     key_data,

  output logic              drain_active
);

  // Only the block bits above the partition index are queued, because the
  // partition index is the block's low three bits.
  localparam int REQUEST_BITS = 12;

  logic [7:0]                         fetch_valid_q;
  logic [7:0][REQUEST_BITS-1:0]       fetch_request_q;
  logic [7:0]                         request_waiting;
  logic [7:0][REQUEST_BITS-1:0]       request_head;
  logic [7:0]                         grant;
  logic [2:0]                         grant_index;
  logic                               grant_any;
  logic [2:0]                         last_grant_q;
  logic                               issue;
  logic                               issue_ready;
  logic [REQUEST_BITS-1:0]            issue_request;
  logic [14:0]                        port_request;
  logic                               port_valid;
  logic                               request_accepted;

  logic                               steer_waiting;
  logic [2:0]                         steer_head;
  logic                               deliver;

  logic                               key_ready_q;
  logic                               beat_valid_q;
  logic [1023:0]                      beat_data_q;
  logic [7:0]                         key_valid_q;
  logic [1023:0]                      key_data_q;
  logic [6:0]                         drain_count_q;

  // request capture
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid_q <= '0;
    end else begin
      fetch_valid_q <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      fetch_request_q[p] <= {fetch_block[p][10:3], fetch_beat[p]};
    end
  end

  // per-partition request queues
  for (genvar p = 0; p < 8; p++) begin : g_request
    stream_fifo #(
      .WIDTH     (REQUEST_BITS),
      .ADDR_BITS (2)
    ) u_request_fifo (
      .clk       (clk),
      .rst       (rst),
      .push      (fetch_valid_q[p]),
      .push_data (fetch_request_q[p]),
      .pop       (grant[p]),
      .not_empty (request_waiting[p]),
      .head      (request_head[p])
    );
  end

  // round-robin arbiter
  always_comb begin
    grant_index = last_grant_q;
    grant_any   = 1'b0;
    for (int k = 1; k <= 8; k++) begin
      if (!grant_any && request_waiting[3'(last_grant_q + 3'(k))]) begin
        grant_index = 3'(last_grant_q + 3'(k));
        grant_any   = 1'b1;
      end
    end
  end

  assign issue = grant_any & issue_ready & ~drain_active;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      grant[p] = issue & (grant_index == 3'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant_q <= 3'd7;
    end else if (issue) begin
      last_grant_q <= grant_index;
    end
  end

  assign issue_request = request_head[grant_index];

  port_skid #(
    .WIDTH (15)
  ) u_request_port (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (issue),
    .in_ready  (issue_ready),
    .in_data   ({issue_request[11:4], grant_index, issue_request[3:0]}),
    .out_valid (port_valid),
    .out_ready (mem_req_ready),
    .out_data  (port_request)
  );

  assign mem_req_valid    = port_valid & rst_async_n;
  assign mem_req_block    = port_request[14:4];
  assign mem_req_beat     = port_request[3:0];
  assign request_accepted = port_valid & mem_req_ready;

  // Steering FIFO of the partition of every accepted request. At most
  // four requests per partition are outstanding, so 32 entries never fill.
  stream_fifo #(
    .WIDTH     (3),
    .ADDR_BITS (5)
  ) u_steer_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (request_accepted),
    .push_data (port_request[6:4]),
    .pop       (deliver),
    .not_empty (steer_waiting),
    .head      (steer_head)
  );

  // beat capture
  always_ff @(posedge clk) begin
    if (rst) begin
      key_ready_q  <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      key_ready_q  <= 1'b1;
      beat_valid_q <= mem_key_valid & key_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    beat_data_q <= mem_key_data;
  end

  // A beat with no request at the steering head is dropped: in the
  // window after reset these belong to requests made before it.
  assign deliver = beat_valid_q & steer_waiting;

  // broadcast stage
  always_ff @(posedge clk) begin
    if (rst) begin
      key_valid_q <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        key_valid_q[p] <= deliver & (steer_head == 3'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (deliver) begin
      key_data_q <= beat_data_q;
    end
  end

  // drain window after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count_q <= '0;
    end else if (!drain_count_q[6]) begin
      drain_count_q <= drain_count_q + 7'd1;
    end
  end

  assign drain_active  = ~drain_count_q[6];
  assign mem_key_ready = key_ready_q & rst_async_n;
  assign key_valid     = key_valid_q;
  assign key_data      = key_data_q;

endmodule
