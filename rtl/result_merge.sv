// Result merge. Each partition drains its heap in descending order into a
// four-entry FIFO of its own and gets a credit back for every entry taken.
// Once every FIFO has a head, the best head is taken each cycle into a
// pending register; a word leaves only when the next choice, the 32nd word
// or eight end markers show whether it is the last. After 32 words the
// remaining entries are flushed, and the eight end markers close the drain.
module result_merge (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_async_n,

  // partition drains
  input  logic [7:0]       drain_valid,
  input  logic [7:0]       drain_end,
  input  logic [7:0][15:0] drain_score,
  input  logic [7:0][10:0] drain_block,
  output logic [7:0]       drain_credit,

  // sparse-attention port
  output logic             res_valid,
  input  logic             res_ready,
  output logic [31:0]      res_data,
  output logic             res_last,

  output logic             result_done,
  output logic             drain_done
);

  localparam int ENTRY_BITS = 28;
  localparam logic [5:0] RESULT_WORDS = 6'd32;

  logic [7:0]                  drain_valid_q;
  logic [7:0][ENTRY_BITS-1:0]  drain_entry_q;
  logic [7:0]                  have;
  logic [7:0][ENTRY_BITS-1:0]  head;
  logic [7:0]                  head_end;
  logic [7:0][ENTRY_BITS-1:0]  head_key;
  logic [7:0][7:0]             ahead;
  logic [7:0]                  win;
  logic [ENTRY_BITS-2:0]       win_word;
  logic [7:0]                  pop;
  logic [7:0]                  drain_credit_q;

  logic                        all_have;
  logic                        all_end;
  logic                        out_space;
  logic                        pick;
  logic                        close;
  logic                        send;
  logic                        send_last;

  logic                        pending_valid_q;
  logic [ENTRY_BITS-2:0]       pending_word_q;
  logic [5:0]                  count_q;
  logic                        flush_q;
  logic                        result_done_q;
  logic                        drain_done_q;

  logic                        port_valid;
  logic [ENTRY_BITS-1:0]       port_word;

  // drain capture
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid_q <= '0;
    end else begin
      drain_valid_q <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      drain_entry_q[p] <= {drain_end[p], drain_score[p], drain_block[p]};
    end
  end

  // drain FIFOs
  for (genvar p = 0; p < 8; p++) begin : g_drain
    stream_fifo #(
      .WIDTH     (ENTRY_BITS),
      .ADDR_BITS (2)
    ) u_drain_fifo (
      .clk       (clk),
      .rst       (rst),
      .push      (drain_valid_q[p]),
      .push_data (drain_entry_q[p]),
      .pop       (pop[p]),
      .not_empty (have[p]),
      .head      (head[p])
    );

    // End markers sort below every entry, and equal scores put the lower
    // block first.
    assign head_end[p] = head[p][27];
    assign head_key[p] = {~head[p][27], ~head[p][26], head[p][25:11], ~head[p][10:0]};
  end

  // best head, compared pairwise in parallel
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      ahead[i][i] = 1'b1;
      for (int j = i + 1; j < 8; j++) begin
        ahead[i][j] = (head_key[i] >= head_key[j]);
        ahead[j][i] = ~ahead[i][j];
      end
    end
    for (int i = 0; i < 8; i++) begin
      win[i] = &ahead[i];
    end
  end

  always_comb begin
    win_word = '0;
    for (int i = 0; i < 8; i++) begin
      win_word = win_word | (head[i][ENTRY_BITS-2:0] & {(ENTRY_BITS-1){win[i]}});
    end
  end

  // merge control
  assign all_have  = &have;
  assign all_end   = &head_end;
  assign pick      = ~flush_q & all_have & ~all_end & (~pending_valid_q | out_space);
  assign close     = all_have & all_end & (~pending_valid_q | out_space);
  assign send_last = pending_valid_q & out_space & (flush_q | (all_have & all_end));
  assign send      = send_last | (pick & pending_valid_q);

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      pop[p] = (pick & win[p]) | (flush_q & have[p] & ~head_end[p]) | close;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid_q <= 1'b0;
      count_q         <= '0;
      flush_q         <= 1'b0;
      drain_credit_q  <= '0;
      result_done_q   <= 1'b0;
      drain_done_q    <= 1'b0;
    end else begin
      if (pick) begin
        pending_valid_q <= 1'b1;
      end else if (send_last) begin
        pending_valid_q <= 1'b0;
      end

      if (close) begin
        count_q <= '0;
      end else if (pick) begin
        count_q <= count_q + 6'd1;
      end

      if (close) begin
        flush_q <= 1'b0;
      end else if (pick && count_q == RESULT_WORDS - 6'd1) begin
        flush_q <= 1'b1;
      end

      drain_credit_q <= pop;
      result_done_q  <= (port_valid & res_ready & port_word[27]) | (close & (count_q == '0));
      drain_done_q   <= close;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      pending_word_q <= win_word;
    end
  end

  // result port
  port_skid #(
    .WIDTH (ENTRY_BITS)
  ) u_result_port (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (send),
    .in_ready  (out_space),
    .in_data   ({send_last, pending_word_q}),
    .out_valid (port_valid),
    .out_ready (res_ready),
    .out_data  (port_word)
  );

  assign res_valid    = port_valid & rst_async_n;
  assign res_last     = port_word[27];
  assign res_data     = {port_word[26:11], 5'd0, port_word[10:0]};
  assign drain_credit = drain_credit_q;
  assign result_done  = result_done_q;
  assign drain_done   = drain_done_q;

endmodule
