`timescale 1ns/1ps

// Query time of the slice for set orders of the block scores

module block_order_tb;
  import idx_reference_pkg::*;

  // run settings
  string order_list = "all";
  string fraction = "both";
  real period_ns = 1.176;
  real config_period_ns = 5.0;
  int seed = 1;
  bit keep_going = 1'b0;
  real watchdog_ns;

  localparam int QUERY_CYCLES_GOAL = 4499;
  localparam int CLOCK_RESET_CYCLES = 64;
  localparam int CONFIG_RESET_CYCLES = 16;
  localparam int FABRIC_LATENCY = 16;
  localparam int LOCAL_BLOCKS = BLOCKS_MAX / PARTITIONS;
  localparam int ORDERS = 5;
  localparam int TENTH_SURVIVORS = 205;
  localparam int RESULT_TIMEOUT_CYCLES = 100000;

  // final drop registers, which the base reserves
  localparam logic [31:0] DROP_ID = 32'h7B1D_0200;
  localparam logic [9:0] STARTED_REGISTER = 10'h005;
  localparam logic [9:0] MASK_LOADED_REGISTER = 10'h006;
  localparam int MASK_WORDS_PER_PARTITION = 8;
  localparam int NEWEST_PROTECTED = 4;

  // orders
  localparam int RANDOM_ORDER = 0;
  localparam int NEWEST_ORDER = 1;
  localparam int OLDEST_ORDER = 2;
  localparam int MIDDLE_ORDER = 3;
  localparam int WORST_ORDER = 4;

  // clocks and resets
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  real clock_last_edge = 0.0;
  real config_last_edge = 0.0;

  // projection port
  logic proj_valid = 1'b0;
  logic proj_ready;
  logic proj_kind = 1'b0;
  logic [17:0] proj_index = '0;
  logic [255:0] proj_data = '0;

  // memory fabric port
  logic mem_req_valid;
  logic mem_req_ready = 1'b1;
  logic [10:0] mem_req_block;
  logic [3:0] mem_req_beat;
  logic mem_key_valid = 1'b0;
  logic mem_key_ready;
  logic [1023:0] mem_key_data = '0;

  // sparse-attention port
  logic res_valid;
  logic res_ready = 1'b1;
  logic [31:0] res_data;
  logic res_last;

  // register port
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  // test pins
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [36:0] scan_in = '0;
  logic [36:0] scan_out;

  tropicbird_idx dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .proj_valid(proj_valid),
    .proj_ready(proj_ready),
    .proj_kind(proj_kind),
    .proj_index(proj_index),
    .proj_data(proj_data),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_block(mem_req_block),
    .mem_req_beat(mem_req_beat),
    .mem_key_valid(mem_key_valid),
    .mem_key_ready(mem_key_ready),
    .mem_key_data(mem_key_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // failure reporting; +keep_going lists every mismatch instead of stopping at the first
  int failures = 0;
  string first_failure = "";

  function automatic void fail(string message);
    failures++;
    if (failures == 1) first_failure = message;
    if (keep_going) $display("MISMATCH at %0.3f ns: %s", $realtime, message);
    else $error("BENCH FAIL: %s", message);
  endfunction

  logic [63:0] data_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] next_random();
    data_state ^= data_state << 13;
    data_state ^= data_state >> 7;
    data_state ^= data_state << 17;
    return data_state[63:32];
  endfunction

  function automatic int data_range(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  // Every token of a block carries the block's key, which makes each block's bound equal its score.
  logic [255:0] block_key [BLOCKS_MAX];
  int filled_blocks = 0;

  // the running query and its reference
  int context_blocks = 0;
  bit allowed [BLOCKS_MAX];
  int block_score [BLOCKS_MAX];
  logic [31:0] expected_words [RESULT_WORDS];
  int expected_count = 0;
  int owned [PARTITIONS];
  int in_result [PARTITIONS];
  int survivors [PARTITIONS];
  int must_score [PARTITIONS];
  int final_threshold = 0;
  int queries_sent = 0;

  // Projection driver. Fill appends are made up one at a time from a count, and a whole context
  // needs no queue.
  typedef struct packed {
    logic kind;
    logic [17:0] index;
    logic [255:0] data;
  } command_t;

  command_t query_queue[$];
  command_t presented;
  bit presenting = 1'b0;
  int fill_next = 0;
  int fill_end = 0;
  int commands_accepted = 0;

  // monitor state
  longint cycle = 0;
  bit query_open = 1'b0;
  bit result_complete = 1'b0;
  longint accept_cycle = 0;
  int result_index = 0;
  int query_cycles = 0;
  logic [15:0] beats_requested [BLOCKS_MAX];

  typedef struct packed {
    logic [10:0] block;
    logic [3:0] beat;
    longint due;
  } beat_request_t;

  beat_request_t fabric_queue[$];
  longint last_due = 0;

  // revision and masks
  bit drop_revision = 1'b0;
  logic [31:0] mask_model [PARTITIONS][MASK_WORDS_PER_PARTITION];
  logic [31:0] mask_target [PARTITIONS][MASK_WORDS_PER_PARTITION];

  // order of each channel, and the partition that sets the threshold of each order's tenth
  int heavy_partition [ORDERS];
  int random_rank [PARTITIONS][LOCAL_BLOCKS];
  string summary[$];

  function automatic string order_name(int order);
    case (order)
      RANDOM_ORDER: return "random";
      NEWEST_ORDER: return "newest";
      OLDEST_ORDER: return "oldest";
      MIDDLE_ORDER: return "middle";
      default: return "worst";
    endcase
  endfunction

  function automatic string order_title(int order);
    case (order)
      RANDOM_ORDER: return "random permutation";
      NEWEST_ORDER: return "newest highest";
      OLDEST_ORDER: return "oldest highest";
      MIDDLE_ORDER: return "middle highest";
      default: return "worst order for the bit-reversed scan";
    endcase
  endfunction

  // the orders held to the throughput goal
  function automatic bit order_has_goal(int order);
    return order == RANDOM_ORDER || order == NEWEST_ORDER || order == OLDEST_ORDER;
  endfunction

  function automatic int order_channel(int order, bit eighth);
    return 2 * order + int'(eighth);
  endfunction

  // Half of the channels take the minimum, which exercises the bound scorer's choice by sign.
  function automatic bit channel_on_minimum(int order, bit eighth);
    return (order + int'(eighth)) % 2 == 1;
  endfunction

  function automatic int reversed_index(int value);
    int result;
    result = 0;
    for (int b = 0; b < 8; b++) if (value[b]) result |= 1 << (7 - b);
    return result;
  endfunction

  // Rank 0 is a partition's best local block. The worst order for the bit-reversed scan ranks
  // blocks by their scan position from the last, which puts the 32 best at local i = 7 mod 8.
  function automatic int order_rank(int order, int partition, int local_index);
    int distance;
    case (order)
      RANDOM_ORDER: return random_rank[partition][local_index];
      NEWEST_ORDER: return LOCAL_BLOCKS - 1 - local_index;
      OLDEST_ORDER: return local_index;
      MIDDLE_ORDER: begin
        distance = 2 * local_index - (LOCAL_BLOCKS - 1);
        if (distance < 0) distance = -distance;
        return distance - 1 + int'(local_index >= LOCAL_BLOCKS / 2);
      end
      default: return LOCAL_BLOCKS - 1 - reversed_index(local_index);
    endcase
  endfunction

  // At 12.5% every partition has the same levels, and the 32 best of each survive. For a tenth
  // the heavy partition keeps 32 and the others are moved down by 7 or 8 levels, which leaves
  // 25 in five of them and 24 in two, 205 in all.
  function automatic int level_shift(int order, bit eighth, int partition);
    int offset;
    if (eighth) return 0;
    offset = (partition - heavy_partition[order] + PARTITIONS) % PARTITIONS;
    if (offset == 0) return 0;
    return offset <= 2 ? 8 : 7;
  endfunction

  function automatic int block_level(int order, bit eighth, int block);
    int level;
    level = 127 - order_rank(order, block % PARTITIONS, block / PARTITIONS) - level_shift(order, eighth, block % PARTITIONS);
    return level < -128 ? -128 : level;
  endfunction

  function automatic logic [255:0] order_query(int order, bit eighth);
    logic [255:0] query;
    query = '0;
    query[8*order_channel(order, eighth) +: 8] = channel_on_minimum(order, eighth) ? -8'sd128 : 8'sd127;
    return query;
  endfunction

  // Channels 0 to 9 carry the orders, a level on the maximum side and -level - 1 on the
  // minimum side. A higher level scores higher on either side. Channels 10 to 31 are noise.
  task automatic build_keys();
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int i = 0; i < LOCAL_BLOCKS; i++) random_rank[p][i] = i;
      for (int i = LOCAL_BLOCKS - 1; i > 0; i--) begin
        int j;
        int swap;
        j = data_range(0, i);
        swap = random_rank[p][i];
        random_rank[p][i] = random_rank[p][j];
        random_rank[p][j] = swap;
      end
    end
    for (int order = 0; order < ORDERS; order++) heavy_partition[order] = data_range(0, PARTITIONS - 1);

    for (int b = 0; b < BLOCKS_MAX; b++) begin
      logic [255:0] key;
      for (int c = 2 * ORDERS; c < CHANNELS; c++) key[8*c +: 8] = 8'(data_range(-128, 127));
      for (int order = 0; order < ORDERS; order++) begin
        for (int eighth = 0; eighth < 2; eighth++) begin
          int level;
          level = block_level(order, eighth[0], b);
          key[8*order_channel(order, eighth[0]) +: 8] = channel_on_minimum(order, eighth[0]) ? 8'(-level - 1) : 8'(level);
        end
      end
      block_key[b] = key;
    end
  endtask

  // clk domain: projection driver, result and fetch monitors, fabric model
  always @(posedge clk) begin : clock_domain
    cycle++;

    if (rst_n) begin
      if (proj_valid && proj_ready === 1'b1) begin
        presenting = 1'b0;
        commands_accepted++;
        if (proj_kind) begin
          accept_cycle = cycle;
          query_open = 1'b1;
          result_index = 0;
          for (int b = 0; b < BLOCKS_MAX; b++) beats_requested[b] = '0;
        end
      end

      // result words
      if (res_valid === 1'b1 && res_ready) begin
        if (!query_open || result_index >= expected_count) begin
          fail($sformatf("result word %08h with no result outstanding at cycle %0d", res_data, cycle));
        end else begin
          bit last_expected;
          last_expected = result_index == expected_count - 1;
          if (res_data !== expected_words[result_index] || res_last !== last_expected)
            fail($sformatf("query %0d word %0d: expected %08h last %0d, seen %08h last %0d",
                           queries_sent, result_index, expected_words[result_index], last_expected, res_data, res_last));
          result_index++;
          if (last_expected || res_last === 1'b1) begin
            query_cycles = int'(cycle - accept_cycle);
            query_open = 1'b0;
            result_complete = 1'b1;
          end
        end
      end

      // fetch requests
      if (mem_req_valid === 1'b1 && mem_req_ready) begin
        int block;
        int beat;
        longint due;
        if ($isunknown({mem_req_block, mem_req_beat})) begin
          fail($sformatf("unknown fetch request at cycle %0d", cycle));
        end else begin
          block = int'(mem_req_block);
          beat = int'(mem_req_beat);
          if (!query_open || block >= context_blocks)
            fail($sformatf("fetch of block %0d beat %0d outside the running query's context of %0d blocks at cycle %0d",
                           block, beat, context_blocks, cycle));
          else if (!allowed[block])
            fail($sformatf("fetch of masked block %0d beat %0d at cycle %0d", block, beat, cycle));
          else if (beats_requested[block][beat])
            fail($sformatf("block %0d beat %0d requested twice in one query at cycle %0d", block, beat, cycle));
          beats_requested[block][beat] = 1'b1;
          due = cycle + longint'(FABRIC_LATENCY);
          if (due <= last_due) due = last_due + 1;
          last_due = due;
          fabric_queue.push_back({11'(block), 4'(beat), due});
        end
      end
    end

    // Blocks are filled eight at a time, one of each partition, token by token. Appends to the
    // eight partitions then interleave, and no partition's credits hold the intake back.
    if (!presenting && query_queue.size() != 0) begin
      presented = query_queue.pop_front();
      presenting = 1'b1;
    end else if (!presenting && fill_next < fill_end) begin
      int block;
      block = PARTITIONS * (fill_next / (PARTITIONS * BLOCK_TOKENS)) + fill_next % PARTITIONS;
      presented = {1'b0, 18'(BLOCK_TOKENS * block + (fill_next / PARTITIONS) % BLOCK_TOKENS), block_key[block]};
      presenting = 1'b1;
      fill_next++;
    end
    proj_valid <= presenting;
    if (presenting) begin
      proj_kind <= presented.kind;
      proj_index <= presented.index;
      proj_data <= presented.data;
    end

    // beats leave the fabric in request order, four tokens of one key
    if (mem_key_valid && mem_key_ready === 1'b1 && fabric_queue.size() != 0) void'(fabric_queue.pop_front());
    if (fabric_queue.size() != 0 && fabric_queue[0].due <= cycle + 1) begin
      mem_key_valid <= 1'b1;
      mem_key_data <= {4{block_key[int'(fabric_queue[0].block)]}};
    end else begin
      mem_key_valid <= 1'b0;
    end
  end

  // register access on cfg_clk, four-phase
  task automatic register_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;
    read_data = 'x;
    @(posedge cfg_clk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 400);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("register access to %03h got no acknowledge", address));
      reg_req <= 1'b0;
      return;
    end
    read_data = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 400);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack for %03h never fell", address));
    if (!write && read_data === ABORT_VALUE) fail($sformatf("access to %03h answered with the abort value", address));
  endtask

  task automatic read_register(input logic [9:0] address, output logic [31:0] value);
    register_access(1'b0, address, '0, value);
  endtask

  task automatic write_register(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] value;
    register_access(1'b1, address, data, value);
  endtask

  task automatic check_register(input logic [9:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) fail($sformatf("register %03h: expected %08h, seen %08h", address, expected, value));
  endtask

  // projection traffic
  task automatic send_query(input int length, input logic [255:0] query);
    int accepted;
    int waited;
    accepted = commands_accepted;
    query_queue.push_back({1'b1, 18'(length), query});
    waited = 0;
    while (commands_accepted == accepted && waited < RESULT_TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (commands_accepted == accepted) fail($sformatf("query of %0d tokens never accepted", length));
  endtask

  task automatic fill_context(int blocks);
    longint started;
    int target;
    started = cycle;
    target = commands_accepted + BLOCK_TOKENS * (blocks - filled_blocks);
    fill_next = BLOCK_TOKENS * filled_blocks;
    fill_end = BLOCK_TOKENS * blocks;
    while (commands_accepted < target && cycle - started < 4 * longint'(fill_end)) @(posedge clk);
    if (commands_accepted < target) fail($sformatf("%0d appends not accepted", target - commands_accepted));
    $display("context of %0d blocks appended in %0d cycles", blocks, cycle - started);
    filled_blocks = blocks;
  endtask

  function automatic bit mask_allows(int block);
    if (!drop_revision) return 1'b1;
    return mask_model[block % PARTITIONS][(block / PARTITIONS) / 32][(block / PARTITIONS) % 32];
  endfunction

  // A partition's protected block in the final drop: its last block in the context, when that is
  // one of the newest four and its mask bit is set. -1 when there is none.
  function automatic int protected_block(int partition);
    int last;
    if (!drop_revision || context_blocks <= partition) return -1;
    last = partition + PARTITIONS * ((context_blocks - 1 - partition) / PARTITIONS);
    if (last + NEWEST_PROTECTED < context_blocks || !allowed[last]) return -1;
    return last;
  endfunction

  // Reference of a query: block scores (every token of a block is alike, and a block scores as
  // its key), the exact result over the allowed blocks, the highest final threshold (the
  // largest 32nd-best score of a partition) and the blocks whose bound reaches it.
  function automatic void reference_query(int length, logic [255:0] query);
    bit taken [BLOCKS_MAX];
    int allowed_count;
    int words;

    context_blocks = blocks_in_context(length);
    allowed_count = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      owned[p] = 0;
      in_result[p] = 0;
      survivors[p] = 0;
      must_score[p] = 0;
    end
    for (int b = 0; b < BLOCKS_MAX; b++) allowed[b] = 1'b0;
    for (int b = 0; b < context_blocks; b++) begin
      allowed[b] = mask_allows(b);
      taken[b] = !allowed[b];
      if (!allowed[b]) continue;
      block_score[b] = token_score(block_key[b], query);
      owned[b % PARTITIONS]++;
      allowed_count++;
    end

    words = allowed_count < RESULT_WORDS ? allowed_count : RESULT_WORDS;
    expected_count = words;
    for (int w = 0; w < words; w++) begin
      int pick;
      pick = -1;
      for (int b = 0; b < context_blocks; b++)
        if (!taken[b] && (pick < 0 || better(block_score[b], b, block_score[pick], pick))) pick = b;
      taken[pick] = 1'b1;
      in_result[pick % PARTITIONS]++;
      expected_words[w] = result_word(block_score[pick], pick);
    end

    final_threshold = -32768;
    for (int p = 0; p < PARTITIONS; p++) begin
      int partition_best;
      if (owned[p] < RESULT_WORDS) continue;
      for (int b = p; b < context_blocks; b += PARTITIONS) taken[b] = !allowed[b];
      for (int k = 0; k < RESULT_WORDS; k++) begin
        int pick;
        pick = -1;
        for (int b = p; b < context_blocks; b += PARTITIONS)
          if (!taken[b] && (pick < 0 || better(block_score[b], b, block_score[pick], pick))) pick = b;
        taken[pick] = 1'b1;
        partition_best = block_score[pick];
      end
      if (partition_best > final_threshold) final_threshold = partition_best;
    end

    for (int b = 0; b < context_blocks; b++) begin
      if (!allowed[b]) continue;
      if (block_score[b] >= final_threshold) survivors[b % PARTITIONS]++;
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      int protected_index;
      protected_index = protected_block(p);
      for (int b = p; b < context_blocks; b += PARTITIONS) begin
        bit kept;
        if (!allowed[b]) continue;
        kept = block_score[b] >= final_threshold || b == protected_index;
        for (int w = 0; w < words; w++) if (expected_words[w][10:0] == 11'(b)) kept = 1'b1;
        if (kept) must_score[p]++;
      end
    end
  endfunction

  function automatic int total(int counts [PARTITIONS]);
    int sum;
    sum = 0;
    for (int p = 0; p < PARTITIONS; p++) sum += counts[p];
    return sum;
  endfunction

  function automatic string per_partition(int counts [PARTITIONS]);
    string line;
    line = "";
    for (int p = 0; p < PARTITIONS; p++) line = {line, $sformatf(" %0d", counts[p])};
    return line;
  endfunction

  // One query to its last word, then LAST_CYCLES and the partition counters. Returns the
  // query's cycles, or -1 when it never completed.
  task automatic run_query(input string label, input int length, input logic [255:0] query, output int cycles,
                           output int busiest);
    int waited;
    int scored [PARTITIONS];
    int pruned [PARTITIONS];
    int abandoned [PARTITIONS];
    logic [31:0] value;
    string line;

    cycles = -1;
    busiest = 0;
    reference_query(length, query);
    queries_sent++;
    result_complete = 1'b0;
    send_query(length, query);
    waited = 0;
    while (!result_complete && waited < RESULT_TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (!result_complete) begin
      fail($sformatf("%s: result incomplete after %0d cycles, %0d of %0d words", label, waited, result_index, expected_count));
      return;
    end
    cycles = query_cycles;
    check_register(REG_LAST_CYCLES, 32'(cycles));

    for (int p = 0; p < PARTITIONS; p++) begin
      read_register(partition_address(p, P_SCORED), value);
      scored[p] = int'(value);
      read_register(partition_address(p, P_PRUNED), value);
      pruned[p] = int'(value);
      read_register(partition_address(p, P_ABANDONED), value);
      abandoned[p] = int'(value);
      if (scored[p] > busiest) busiest = scored[p];
    end
    $display("%s: %0d cycles", label, cycles);
    $display("%s: blocks scored per partition:%s", label, per_partition(scored));
    $display("%s: blocks with a bound at or above the final threshold %0d:%s (%0d of %0d)",
             label, final_threshold, per_partition(survivors), total(survivors), total(owned));
    line = "";
    for (int p = 0; p < PARTITIONS; p++) line = {line, $sformatf(" %0d/%0d", pruned[p], abandoned[p])};
    $display("%s: pruned/abandoned per partition:%s", label, line);

    for (int p = 0; p < PARTITIONS; p++) begin
      if (scored[p] + pruned[p] + abandoned[p] != owned[p])
        fail($sformatf("%s partition %0d: scored %0d pruned %0d abandoned %0d against %0d blocks",
                       label, p, scored[p], pruned[p], abandoned[p], owned[p]));
      if (scored[p] < must_score[p])
        fail($sformatf("%s partition %0d: scored %0d, of which %0d must be scored (%0d above the final threshold, %0d in the result)",
                       label, p, scored[p], must_score[p], survivors[p], in_result[p]));
    end
  endtask

  function automatic void add_summary(string label, int cycles, int busiest, string note);
    string line;
    line = {label, ":"};
    while (line.len() < 60) line = {line, " "};
    summary.push_back($sformatf("%s%5d cycles, busiest partition %0d blocks%s", line, cycles, busiest, note));
  endfunction

  task automatic run_order(int order, bit eighth);
    string label;
    string note;
    int cycles;
    int busiest;
    bit built;

    label = {order_title(order), ", a tenth surviving"};
    if (eighth) label = {order_title(order), ", 12.5% surviving"};
    run_query(label, TOKENS_MAX, order_query(order, eighth), cycles, busiest);
    if (cycles < 0) return;
    $display("FIGURE query_cycles %0d", cycles);

    // the bench's own construction, which the figure rests on
    if (eighth) built = survivors[0] == RESULT_WORDS && total(survivors) == PARTITIONS * RESULT_WORDS;
    else built = survivors[heavy_partition[order]] == RESULT_WORDS && total(survivors) == TENTH_SURVIVORS;
    if (!built)
      fail($sformatf("%s: survivors%s are not as built", label, per_partition(survivors)));

    if (order_has_goal(order) && cycles > QUERY_CYCLES_GOAL)
      fail($sformatf("%s: query_cycles %0d above the goal of %0d", label, cycles, QUERY_CYCLES_GOAL));
    note = "";
    if (!order_has_goal(order)) note = ", not held to the goal";
    else if (cycles > QUERY_CYCLES_GOAL) note = ", over the goal";
    add_summary(label, cycles, busiest, note);
  endtask

  // Short contexts with the newest blocks highest, in a context filled to 264 blocks or more
  task automatic run_short_contexts();
    int lengths [10];
    int cycles;
    int busiest;
    lengths = '{1, 64, 65, 130, 1000, 2048, 2049, 8192, 16384, 16385};
    foreach (lengths[i]) begin
      string label;
      label = $sformatf("newest highest, L = %0d", lengths[i]);
      run_query(label, lengths[i], order_query(NEWEST_ORDER, 1'b1), cycles, busiest);
      add_summary(label, cycles, busiest, "");
    end
  endtask

  // Contexts that end partway through every partition, newest blocks highest. Each length puts
  // the partitions' block counts in one range of the scan's step (2 to 137 blocks, steps of 128
  // down to 1), mostly off a power of two, so that the scan skips positions beyond the context.
  int partial_lengths [11] = '{1300, 2500, 5000, 10000, 20000, 33281, 38401, 40000, 65024, 66000, 70000};

  // Every partition holds a block beyond the longest partial context.
  function automatic int partial_fill_blocks();
    int blocks;
    blocks = 0;
    foreach (partial_lengths[i]) if (blocks_in_context(partial_lengths[i]) > blocks) blocks = blocks_in_context(partial_lengths[i]);
    return PARTITIONS * ((blocks + PARTITIONS - 1) / PARTITIONS + 1);
  endfunction

  task automatic run_partial_contexts();
    int cycles;
    int busiest;
    foreach (partial_lengths[i]) begin
      string label;
      int blocks;
      blocks = blocks_in_context(partial_lengths[i]);
      label = $sformatf("newest highest, L = %0d (%0d to %0d blocks a partition)", partial_lengths[i],
                        blocks / PARTITIONS, (blocks + PARTITIONS - 1) / PARTITIONS);
      run_query(label, partial_lengths[i], order_query(NEWEST_ORDER, 1'b1), cycles, busiest);
      add_summary(label, cycles, busiest, "");
    end
  endtask

  // Final drop: masks for packed sequences, loaded in the order that the interface document
  // gives (section Final drop). The master writes the words that change and reads MASK_LOADED.
  // A 0 there sends it through a full load of the 64 words, after which it sets the flag.
  task automatic load_masks();
    logic [31:0] value;
    for (int p = 0; p < PARTITIONS; p++)
      for (int w = 0; w < MASK_WORDS_PER_PARTITION; w++)
        if (mask_model[p][w] !== mask_target[p][w]) begin
          write_register(partition_address(p, P_MASK + w), mask_target[p][w]);
          mask_model[p][w] = mask_target[p][w];
        end
    read_register(MASK_LOADED_REGISTER, value);
    if (value[0] !== 1'b1) begin
      for (int p = 0; p < PARTITIONS; p++)
        for (int w = 0; w < MASK_WORDS_PER_PARTITION; w++) write_register(partition_address(p, P_MASK + w), mask_target[p][w]);
      write_register(MASK_LOADED_REGISTER, 32'd1);
      check_register(MASK_LOADED_REGISTER, 32'd1);
    end
  endtask

  function automatic void target_run(int first, int last);
    for (int p = 0; p < PARTITIONS; p++)
      for (int w = 0; w < MASK_WORDS_PER_PARTITION; w++) mask_target[p][w] = '0;
    for (int b = first; b <= last; b++) mask_target[b % PARTITIONS][(b / PARTITIONS) / 32][(b / PARTITIONS) % 32] = 1'b1;
  endfunction

  task automatic run_packed();
    int sequence_counts [2];
    int cycles;
    int busiest;
    logic [31:0] value;

    if (!drop_revision) begin
      fail("packed sequences need the final drop's block masks");
      return;
    end
    sequence_counts = '{2, 4};
    foreach (sequence_counts[k]) begin
      int length;
      length = BLOCKS_MAX / sequence_counts[k];
      for (int s = 0; s < sequence_counts[k]; s++) begin
        string label;
        int first;
        int last;
        first = s * length;
        last = first + length - 1;
        label = $sformatf("%0d sequences, blocks %0d to %0d, newest highest", sequence_counts[k], first, last);
        target_run(first, last);
        load_masks();
        run_query(label, BLOCK_TOKENS * (last + 1), order_query(NEWEST_ORDER, 1'b1), cycles, busiest);
        add_summary(label, cycles, busiest, "");
        check_register(STARTED_REGISTER, 32'(queries_sent));
        read_register(MASK_LOADED_REGISTER, value);
        if (value !== 32'd1) fail($sformatf("%s: MASK_LOADED %08h after the query", label, value));
      end
    end
    for (int p = 0; p < PARTITIONS; p++)
      for (int w = 0; w < MASK_WORDS_PER_PARTITION; w++) mask_target[p][w] = 32'hFFFF_FFFF;
    load_masks();
  endtask

  // Reset pins never move within 20 ps of a rising edge of either clock.
  task automatic clear_of_edges();
    forever begin
      real now;
      now = $realtime;
      if (now - clock_last_edge < 0.02 || clock_last_edge + period_ns - now < 0.02 ||
          now - config_last_edge < 0.02 || config_last_edge + config_period_ns - now < 0.02) #(0.03);
      else break;
    end
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      clock_last_edge = $realtime;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(0.5 + 4.0 * real'((phase_seed * 7919 + 3) % 1000) / 1000.0);
    forever begin
      #(config_period_ns / 2.0);
      config_last_edge = $realtime;
      cfg_clk = 1'b1;
      #(config_period_ns / 2.0);
      cfg_clk = 1'b0;
    end
  end

  // watchdog
  initial begin
    watchdog_ns = 1.5e6 * 1.176;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: still running after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Both resets from the start, each at its minimum length. Each reset has a process of its own,
  // because the sign-off build of this bench fails on a fork in the main sequence.
  int resets_released = 0;

  initial begin : clock_reset
    #(0.05);
    rst_n = 1'b0;
    #(period_ns * CLOCK_RESET_CYCLES);
    clear_of_edges();
    rst_n = 1'b1;
    resets_released++;
  end

  initial begin : config_reset
    #(0.05);
    cfg_rst_n = 1'b0;
    #(config_period_ns * CONFIG_RESET_CYCLES);
    clear_of_edges();
    cfg_rst_n = 1'b1;
    resets_released++;
  end

  // main sequence
  initial begin
    string parts[$];
    int start;
    int fill_blocks;
    bit known;
    logic [31:0] value;

    void'($value$plusargs("order=%s", order_list));
    void'($value$plusargs("fraction=%s", fraction));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    keep_going = $test$plusargs("keep_going");
    data_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    start = 0;
    for (int i = 0; i <= order_list.len(); i++) begin
      if (i == order_list.len() || order_list.substr(i, i) == ",") begin
        string part;
        part = order_list.substr(start, i - 1);
        if (part == "all") begin
          for (int order = 0; order < ORDERS; order++) parts.push_back(order_name(order));
          parts.push_back("short");
        end else begin
          parts.push_back(part);
        end
        start = i + 1;
      end
    end
    fill_blocks = 264;
    foreach (parts[i]) begin
      if (parts[i] == "partial" && fill_blocks < partial_fill_blocks()) fill_blocks = partial_fill_blocks();
      else if (parts[i] != "short" && parts[i] != "partial") fill_blocks = BLOCKS_MAX;
    end
    $display("orders %s, fraction %s, seed %0d, clk period %0.3f ns", order_list, fraction, seed, period_ns);

    wait (resets_released == 2);
    repeat (10) @(posedge cfg_clk);

    // revision
    read_register(REG_ID, value);
    drop_revision = value === DROP_ID;
    if (value !== ID_VALUE) fail($sformatf("ID %08h, the reference package expects %08h", value, ID_VALUE));
    for (int p = 0; p < PARTITIONS; p++)
      for (int w = 0; w < MASK_WORDS_PER_PARTITION; w++) mask_model[p][w] = 32'hFFFF_FFFF;
    if (drop_revision) check_register(MASK_LOADED_REGISTER, 32'd0);

    build_keys();
    fill_context(fill_blocks);

    foreach (parts[i]) begin
      known = 1'b0;
      for (int order = 0; order < ORDERS; order++) begin
        if (parts[i] != order_name(order)) continue;
        known = 1'b1;
        if (fraction != "eighth") run_order(order, 1'b0);
        if (fraction != "tenth") run_order(order, 1'b1);
      end
      if (parts[i] == "short") begin
        known = 1'b1;
        run_short_contexts();
      end
      if (parts[i] == "partial") begin
        known = 1'b1;
        run_partial_contexts();
      end
      if (parts[i] == "packed") begin
        known = 1'b1;
        run_packed();
      end
      if (!known) fail($sformatf("unknown order %s", parts[i]));
    end

    check_register(REG_QUERIES, 32'(queries_sent));
    repeat (50) @(posedge clk);
    if (fabric_queue.size() != 0) fail($sformatf("%0d fetched beats never taken", fabric_queue.size()));
    foreach (summary[i]) $display("summary: %s", summary[i]);
    $display("%0d queries, %0d cycles", queries_sent, cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches, first: %s", failures, first_failure);
    $finish;
  end

endmodule
