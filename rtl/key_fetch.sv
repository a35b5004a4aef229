// Fetch requests and the four-slot key buffer. The taken block is requested one 1,024-bit beat at
// a time while a slot is free; beats return in request order into the slots in turn, and the read
// sequencer hands them to the exact scorer slice by slice. A slot is freed once fewer than eight of
// its reads remain, which the request-to-beat loop of at least eight cycles covers. A block whose
// bound falls strictly below the threshold stops requesting, and its beats already on the way are
// neither written nor read; a block once skipped stays skipped, so it never reaches the heap.
module key_fetch #(
  parameter int LANES = 16
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          query_start,
  input  logic [2:0]    part_id,
  input  logic [17:0]   context_length,
  input  logic          prune_enable,
  input  logic          root_valid,
  input  logic [15:0]   root_score,
  input  logic          thr_valid,
  input  logic [15:0]   thr_score,
  input  logic          cand_valid,
  input  logic [7:0]    cand_index,
  input  logic [15:0]   cand_bound,
  input  logic          key_valid,
  input  logic [1023:0] key_data,
  output logic          take,
  output logic          issue_valid,
  output logic [10:0]   issue_block,
  output logic [3:0]    issue_beat,
  output logic [4095:0] key_buffer,
  output logic          sel_valid,
  output logic [1:0]    sel_slot,
  output logic [1:0]    sel_token,
  output logic [1:0]    sel_part,
  output logic          sel_first_part,
  output logic          sel_last_part,
  output logic          sel_token_valid,
  output logic          sel_block_first,
  output logic          sel_block_last,
  output logic [10:0]   sel_block,
  output logic [1:0]    abandon_count,
  output logic          idle
);

  localparam int PARTS = 32 / LANES;
  localparam int RELEASE_STEP = 4 * PARTS - 8;

  // Request stage
  logic        req_active;
  logic [7:0]  req_block;
  logic [15:0] req_bound;
  logic [3:0]  req_beat;
  logic        req_below;
  logic        cand_below;
  logic        req_abandon;

  // Slot bookkeeping
  logic [2:0]  credits;
  logic [2:0]  pending_beats;
  logic [2:0]  ready_beats;
  logic [1:0]  req_slot;
  logic [1:0]  arrive_slot;
  logic [1:0]  head_slot;
  logic [7:0]  slot_block [4];
  logic [3:0]  slot_beat [4];
  logic [15:0] slot_bound [4];
  logic [3:0]  slot_skip;

  // Read sequencer
  logic        reading;
  logic [1:0]  read_slot;
  logic [1:0]  read_token;
  logic [1:0]  read_part;
  logic [7:0]  read_block;
  logic [3:0]  read_beat;
  logic        drop_valid;
  logic [7:0]  drop_block;

  logic        arrive;
  logic        arrive_below;
  logic        head_below;
  logic        head_dropped;
  logic        head_skip;
  logic        step_last;
  logic        can_start;
  logic        start;
  logic        skip;
  logic        release_slot;
  logic [3:0]  slot_write;

  prune_compare u_cand_compare (
    .enable     (prune_enable),
    .bound      (cand_bound),
    .root_valid (root_valid),
    .root_score (root_score),
    .thr_valid  (thr_valid),
    .thr_score  (thr_score),
    .below      (cand_below)
  );

  prune_compare u_req_compare (
    .enable     (prune_enable),
    .bound      (req_bound),
    .root_valid (root_valid),
    .root_score (root_score),
    .thr_valid  (thr_valid),
    .thr_score  (thr_score),
    .below      (req_below)
  );

  prune_compare u_arrive_compare (
    .enable     (prune_enable),
    .bound      (slot_bound[arrive_slot]),
    .root_valid (root_valid),
    .root_score (root_score),
    .thr_valid  (thr_valid),
    .thr_score  (thr_score),
    .below      (arrive_below)
  );

  prune_compare u_head_compare (
    .enable     (prune_enable),
    .bound      (slot_bound[head_slot]),
    .root_valid (root_valid),
    .root_score (root_score),
    .thr_valid  (thr_valid),
    .thr_score  (thr_score),
    .below      (head_below)
  );

  // Take and issue
  assign take = !req_active & cand_valid & !cand_below;
  assign req_abandon = req_active & req_below;
  assign issue_valid = req_active & !req_below & (credits != 3'd0);
  assign issue_block = {req_block, part_id};
  assign issue_beat = req_beat;

  always_ff @(posedge clk) begin
    if (rst | query_start) begin
      req_active <= 1'b0;
    end else if (take) begin
      req_active <= 1'b1;
    end else if (req_abandon) begin
      req_active <= 1'b0;
    end else if (issue_valid & (req_beat == 4'd15)) begin
      req_active <= 1'b0;
    end
    if (take) begin
      req_block <= cand_index;
      req_bound <= cand_bound;
      req_beat <= 4'd0;
    end else if (issue_valid) begin
      req_beat <= req_beat + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      slot_block[req_slot] <= req_block;
      slot_beat[req_slot] <= req_beat;
      slot_bound[req_slot] <= req_bound;
    end
  end

  // Arrival; a beat with no request outstanding is ignored
  assign arrive = key_valid & (pending_beats != 3'd0);

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic          slot_clk;
    logic [1023:0] slot_data;

    assign slot_write[s] = arrive & (arrive_slot == 2'(s)) & !arrive_below;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (slot_write[s]),
      .force_on (rst),
      .scan_en  (scan_en),
      .gclk     (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= key_data;
    end

    assign key_buffer[1024 * s +: 1024] = slot_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_skip <= 4'd0;
    end else if (arrive) begin
      slot_skip[arrive_slot] <= arrive_below;
    end
  end

  // Read start or skip at the head slot
  assign head_dropped = drop_valid & (drop_block == slot_block[head_slot]);
  assign head_skip = slot_skip[head_slot] | head_below | head_dropped;
  assign step_last = reading & (read_token == 2'd3) & (read_part == 2'(PARTS - 1));
  assign can_start = (!reading | step_last) & (ready_beats != 3'd0);
  assign start = can_start & !head_skip;
  assign skip = can_start & head_skip;
  assign release_slot = skip | (reading & (4'(read_token) * 4'(PARTS) + 4'(read_part) == 4'(RELEASE_STEP)));

  always_ff @(posedge clk) begin
    if (rst | query_start) begin
      reading <= 1'b0;
      drop_valid <= 1'b0;
    end else begin
      if (start) begin
        reading <= 1'b1;
      end else if (step_last) begin
        reading <= 1'b0;
      end
      if (skip) begin
        drop_valid <= 1'b1;
      end
    end
    if (start) begin
      read_slot <= head_slot;
      read_token <= 2'd0;
      read_part <= 2'd0;
      read_block <= slot_block[head_slot];
      read_beat <= slot_beat[head_slot];
    end else if (reading) begin
      if (read_part == 2'(PARTS - 1)) begin
        read_part <= 2'd0;
        read_token <= read_token + 2'd1;
      end else begin
        read_part <= read_part + 2'd1;
      end
    end
    if (skip) begin
      drop_block <= slot_block[head_slot];
    end
  end

  // Slot counters
  always_ff @(posedge clk) begin
    if (rst | query_start) begin
      credits <= 3'd4;
      pending_beats <= 3'd0;
      ready_beats <= 3'd0;
      req_slot <= 2'd0;
      arrive_slot <= 2'd0;
      head_slot <= 2'd0;
    end else begin
      credits <= credits - 3'(issue_valid) + 3'(release_slot);
      pending_beats <= pending_beats + 3'(issue_valid) - 3'(arrive);
      ready_beats <= ready_beats + 3'(arrive) - 3'(start | skip);
      req_slot <= req_slot + 2'(issue_valid);
      arrive_slot <= arrive_slot + 2'(arrive);
      head_slot <= head_slot + 2'(start | skip);
    end
  end

  // Scorer select
  assign sel_valid = reading;
  assign sel_slot = read_slot;
  assign sel_token = read_token;
  assign sel_part = read_part;
  assign sel_first_part = read_part == 2'd0;
  assign sel_last_part = read_part == 2'(PARTS - 1);
  assign sel_block = {read_block, part_id};
  assign sel_block_first = (read_beat == 4'd0) & (read_token == 2'd0);
  assign sel_block_last = (read_beat == 4'd15) & (read_token == 2'd3);
  assign sel_token_valid = {1'b0, read_block, part_id, read_beat, read_token} < context_length;

  assign abandon_count = 2'(req_abandon) + 2'(skip & (slot_beat[head_slot] == 4'd15));
  assign idle = !req_active & (pending_beats == 3'd0) & (ready_beats == 3'd0) & !reading;

endmodule
