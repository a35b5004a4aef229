// Command intake and query sequencing of one partition. Commands wait in a four-entry FIFO, whose
// freed entries are returned to the top as credits, and are taken in order into a command register
// that also holds the query for the whole of its run. A query clears the bound table, heap and
// counters, starts the bound scan, and is done once the scan is complete, a whole selector pass
// has found nothing to take, and no block is left in flight; the heap then drains best first under
// drain credits, followed by the end marker.
module partition_ctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic [2:0]   part_id,
  input  logic         cmd_valid,
  input  logic         cmd_kind,
  input  logic [17:0]  cmd_index,
  input  logic [255:0] cmd_data,
  input  logic         cmd_seq,
  output logic         cmd_credit,
  output logic [255:0] command_data,
  output logic [17:0]  command_index,
  output logic         append_valid,
  input  logic         append_accept,
  input  logic         store_idle,
  input  logic         prune_disable,
  input  logic         thr_valid_in,
  input  logic         thr_seq_in,
  output logic         query_start,
  output logic [8:0]   local_blocks,
  output logic         query_seq,
  output logic         search_enable,
  output logic         prune_enable,
  output logic         thr_valid,
  output logic         root_update,
  input  logic         search_idle,
  input  logic         fetch_idle,
  input  logic         scorer_busy,
  output logic         query_done,
  input  logic         heap_top_valid,
  input  logic         drain_credit,
  output logic         heap_pop,
  output logic         drain_send,
  output logic         drain_end
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN
  } state_t;

  state_t state;

  // Command FIFO
  logic         fifo_kind [4];
  logic [17:0]  fifo_index [4];
  logic [255:0] fifo_data [4];
  logic         fifo_seq [4];
  logic [1:0]   write_ptr;
  logic [1:0]   read_ptr;
  logic [2:0]   fifo_count;
  logic         enqueue;
  logic         load;

  // Command register
  logic         command_full;
  logic         command_kind;
  logic         command_seq;
  logic         consume;
  logic         query_begin;
  logic         query_finish;

  logic         prune_off;
  logic [2:0]   drain_credits;
  logic         done_now;
  logic [12:0]  context_blocks;
  logic [12:0]  owned_span;
  logic [7:0]   owned_groups;
  logic [8:0]   blocks_owned;

  // Appends of other partitions are dropped here and return no credit
  assign enqueue = cmd_valid & (cmd_kind | (cmd_index[8:6] == part_id));

  always_ff @(posedge clk) begin
    if (enqueue) begin
      fifo_kind[write_ptr] <= cmd_kind;
      fifo_index[write_ptr] <= cmd_index;
      fifo_data[write_ptr] <= cmd_data;
      fifo_seq[write_ptr] <= cmd_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      write_ptr <= write_ptr + 2'(enqueue);
      read_ptr <= read_ptr + 2'(load);
      fifo_count <= fifo_count + 3'(enqueue) - 3'(load);
    end
  end

  assign cmd_credit = load;

  // Command register
  assign append_valid = command_full & !command_kind & (state == IDLE);
  assign query_begin = command_full & command_kind & (state == IDLE) & store_idle;
  assign consume = (append_valid & append_accept) | query_finish;
  assign load = (fifo_count != 3'd0) & (!command_full | consume);

  always_ff @(posedge clk) begin
    if (rst) begin
      command_full <= 1'b0;
    end else if (load) begin
      command_full <= 1'b1;
    end else if (consume) begin
      command_full <= 1'b0;
    end
    if (load) begin
      command_kind <= fifo_kind[read_ptr];
      command_index <= fifo_index[read_ptr];
      command_data <= fifo_data[read_ptr];
      command_seq <= fifo_seq[read_ptr];
    end
  end

  // Blocks of this partition in the context: local i is owned when 8i + part_id < ceil(L/64)
  assign context_blocks = 13'((19'(command_index) + 19'd63) >> 6);
  assign owned_span = context_blocks - 13'd1 - 13'(part_id);
  assign owned_groups = 8'(owned_span >> 3);
  assign blocks_owned = (context_blocks > 13'(part_id)) ? 9'(owned_groups) + 9'd1 : 9'd0;

  // Query sequencing
  assign done_now = (state == RUN) & !query_start & search_idle & fetch_idle & !scorer_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      query_start <= 1'b0;
      query_done <= 1'b0;
      query_seq <= 1'b0;
      prune_off <= 1'b0;
      local_blocks <= 9'd0;
    end else begin
      query_start <= query_begin;
      case (state)
        IDLE: begin
          if (query_begin) begin
            state <= RUN;
            query_done <= 1'b0;
            query_seq <= command_seq;
            prune_off <= prune_disable;
            local_blocks <= blocks_owned;
          end
        end
        RUN: begin
          if (done_now) begin
            state <= DRAIN;
            query_done <= 1'b1;
          end
        end
        default: begin
          if (query_finish) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign search_enable = state == RUN;
  assign prune_enable = (state == RUN) & !prune_off;
  assign thr_valid = thr_valid_in & (thr_seq_in == query_seq) & (state == RUN);
  assign root_update = (state == RUN) & !query_start;

  // Drain under credits, then the end marker
  assign drain_send = (state == DRAIN) & (drain_credits != 3'd0);
  assign drain_end = drain_send & !heap_top_valid;
  assign heap_pop = drain_send & heap_top_valid;
  assign query_finish = drain_end;

  always_ff @(posedge clk) begin
    if (rst | query_start) begin
      drain_credits <= 3'd4;
    end else begin
      drain_credits <= drain_credits - 3'(drain_send) + 3'(drain_credit);
    end
  end

endmodule
