`timescale 1ns/1ps

module tropicbird_idx_tb;
  import idx_reference_pkg::*;

  // run settings
  string test_name = "workload";
  real period_ns = 1.176;
  real config_period_ns = 5.0;
  int seed = 1;
  bit keep_going = 1'b0;
  real watchdog_ns = 2.0e5;

  // goals and minimum reset lengths
  localparam int QUERY_CYCLES_GOAL = 4499;
  localparam int CLOCK_RESET_CYCLES = 64;
  localparam int CONFIG_RESET_CYCLES = 16;
  localparam int FETCH_WINDOW_EDGES = 68;
  localparam int READY_EDGES = 5;
  localparam int ABORT_TAKE_UP_EDGES = 4;
  localparam int CONFIG_IDLE_EDGES = 7;
  localparam int RESEND_APPENDS = 64;
  localparam int FABRIC_LATENCY = 16;
  localparam int BLOCK_APPEND_CYCLES = 128;
  localparam int PICK_MARGIN = 128;
  localparam int BLOCK_SCORE_CYCLES = 128;
  localparam int QUERY_OVERHEAD_CYCLES = 150;
  localparam int QUERY_SLOTS = 4;

  // clocks and resets
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  real config_phase;
  real clock_last_edge = 0.0;
  real config_last_edge = 0.0;
  int config_edges = 0;
  int release_config_edges = 0;
  int config_release_edges = -1000;

  // projection port
  logic proj_valid = 1'b0;
  logic proj_ready;
  logic proj_kind = 1'b0;
  logic [17:0] proj_index = '0;
  logic [255:0] proj_data = '0;

  // memory fabric port
  logic mem_req_valid;
  logic mem_req_ready = 1'b0;
  logic [10:0] mem_req_block;
  logic [3:0] mem_req_beat;
  logic mem_key_valid = 1'b0;
  logic mem_key_ready;
  logic [1023:0] mem_key_data = '0;

  // sparse-attention port
  logic res_valid;
  logic res_ready = 1'b0;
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

  // Two generators, so that stalls and phases never shift the key data.
  logic [63:0] data_state = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] traffic_state = 64'hD1B5_4A32_D192_ED03;

  function automatic logic [31:0] next_random(ref logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32];
  endfunction

  function automatic int data_range(int low, int high);
    return low + int'(next_random(data_state) % 32'(high - low + 1));
  endfunction

  function automatic int traffic_range(int low, int high);
    return low + int'(next_random(traffic_state) % 32'(high - low + 1));
  endfunction

  function automatic bit traffic_chance(int percent);
    return traffic_range(0, 99) < percent;
  endfunction

  function automatic real traffic_fraction();
    return 0.1 + 0.8 * real'(traffic_range(0, 1000)) / 1000.0;
  endfunction

  // Loop bounds are set at run time, so that loops with large bodies are not unrolled
  // when the bench is compiled.
  int channel_count;
  int block_tokens;
  int partition_count;
  int score_channels;
  int mask_words;
  int register_bits;
  int release_cases;
  int result_words;

  // key memory behind the fabric, and what has been sent
  logic [255:0] key_memory [TOKENS_MAX];
  int pushed_tokens = 0;
  int accepted_tokens = 0;

  typedef struct packed {
    logic kind;
    logic [17:0] index;
    logic [255:0] data;
  } command_t;

  command_t command_queue[$];
  command_t append_history[$];
  command_t presented;
  bit presenting = 1'b0;

  // traffic settings
  bit resend_after_reset = 1'b1;
  int proj_gap_percent = 0;
  int request_stall_percent = 0;
  int result_stall_percent = 0;
  bit fabric_latency_random = 1'b0;
  bit idle_noise = 1'b0;
  bit random_reset_inputs = 1'b0;
  bit random_clock_inputs = 1'b0;
  bit random_config_inputs = 1'b0;

  // expected results, one entry of words per query with at least one word
  logic [31:0] expected_words[$];
  int expected_counts[$];
  longint expected_accept_cycle[$];
  int result_index = 0;
  int results_done = 0;
  int queries_accepted = 0;
  int queries_since_reset = 0;
  int last_query_cycles = 0;
  int behind_counts[$];
  int fetch_contexts[$];
  int fetch_slots[$];
  logic [15:0] beats_requested [BLOCKS_MAX];

  // reference figures of the last accepted query
  int reference_score [BLOCKS_MAX];
  int reference_bound [BLOCKS_MAX];
  int last_blocks = 0;
  int last_owned [PARTITIONS];
  int last_in_result [PARTITIONS];
  int last_above_threshold [PARTITIONS];
  int last_threshold = 0;

  // bounds of each query still to fetch, and the picks seen at the fetch port
  int query_bounds [QUERY_SLOTS][BLOCKS_MAX];
  int order_slot = -1;
  longint first_pick_cycle [PARTITIONS];
  int last_pick [PARTITIONS];

  // the open block of the projection unit's back-to-back appends
  longint block_first_accept = 0;
  int block_next_token = -1;

  // clock-domain state
  longint cycle = 0;
  int reset_edges = 0;
  int edges_since_release = 0;
  bit clock_judging = 1'b0;
  real clock_reset_asserted_at = -1.0e9;
  real clock_reset_released_at = -1.0e9;
  longint last_release_cycle = 0;
  longint last_accept_cycle = 0;

  // fabric state
  typedef struct packed {
    logic [10:0] block;
    logic [3:0] beat;
    longint due;
  } beat_request_t;

  beat_request_t fabric_queue[$];
  longint last_due = 0;
  int beats_delivered = 0;

  // After every other rst_n, the beats owed from before it come back as late as the
  // interface allows (by the 64th edge after the release), where a missing drain window
  // would steer them to new requests. After the others they wait at the port.
  bit owed_late = 1'b0;
  int clock_resets = 0;

  // output stability
  bit result_waiting = 1'b0;
  logic [32:0] result_held = '0;
  bit request_waiting = 1'b0;
  logic [14:0] request_held = '0;

  // register model
  logic [31:0] scratch_model = '0;
  logic [31:0] scratch_alternative = '0;
  bit scratch_uncertain = 1'b0;
  logic control_model [PARTITIONS];

  always @(negedge rst_n) clock_reset_asserted_at = $realtime;
  always @(posedge rst_n) clock_reset_released_at = $realtime;

  // reference result, computed when a query is accepted
  function automatic void reference_query(int length, logic [255:0] query);
    int blocks;
    int words;
    int first;
    int last;
    int best;
    int partition_best [PARTITIONS];
    bit taken [BLOCKS_MAX];
    int extreme [CHANNELS];
    int sum;

    blocks = blocks_in_context(length);
    words = blocks < RESULT_WORDS ? blocks : RESULT_WORDS;
    last_blocks = blocks;
    for (int p = 0; p < partition_count; p++) begin
      last_owned[p] = 0;
      last_in_result[p] = 0;
      last_above_threshold[p] = 0;
    end

    // block scores over tokens below the context length
    for (int b = 0; b < blocks; b++) begin
      first = BLOCK_TOKENS * b;
      last = first + BLOCK_TOKENS < length ? first + BLOCK_TOKENS : length;
      best = token_score(key_memory[first], query);
      for (int t = first + 1; t < last; t++) begin
        int score;
        score = token_score(key_memory[t], query);
        if (score > best) best = score;
      end
      reference_score[b] = best;
      taken[b] = 1'b0;
      last_owned[b % PARTITIONS]++;
    end

    // bounds over every token appended to the block
    for (int b = 0; b < blocks; b++) begin
      first = BLOCK_TOKENS * b;
      last = first + BLOCK_TOKENS < accepted_tokens ? first + BLOCK_TOKENS : accepted_tokens;
      sum = 0;
      for (int c = 0; c < channel_count; c++) begin
        extreme[c] = channel(key_memory[first], c);
        for (int t = first + 1; t < last; t++) begin
          int value;
          value = channel(key_memory[t], c);
          if (channel(query, c) >= 0 ? value > extreme[c] : value < extreme[c]) extreme[c] = value;
        end
        sum += extreme[c] * channel(query, c);
      end
      reference_bound[b] = sum >>> 5;
    end

    // exact top words
    for (int w = 0; w < words; w++) begin
      int pick;
      pick = -1;
      for (int b = 0; b < blocks; b++) begin
        if (!taken[b] && (pick < 0 || better(reference_score[b], b, reference_score[pick], pick))) pick = b;
      end
      taken[pick] = 1'b1;
      last_in_result[pick % PARTITIONS]++;
      expected_words.push_back(result_word(reference_score[pick], pick));
    end
    if (words > 0) begin
      expected_counts.push_back(words);
      expected_accept_cycle.push_back(cycle);
    end

    // Highest possible final threshold: the largest 32nd-best score of a partition.
    // Every block whose bound reaches it must be scored.
    last_threshold = -32768;
    for (int p = 0; p < partition_count; p++) begin
      if (last_owned[p] < RESULT_WORDS) continue;
      for (int b = p; b < blocks; b += PARTITIONS) taken[b] = 1'b0;
      for (int k = 0; k < result_words; k++) begin
        int pick;
        pick = -1;
        for (int b = p; b < blocks; b += PARTITIONS) begin
          if (!taken[b] && (pick < 0 || better(reference_score[b], b, reference_score[pick], pick))) pick = b;
        end
        taken[pick] = 1'b1;
        partition_best[p] = reference_score[pick];
      end
      if (partition_best[p] > last_threshold) last_threshold = partition_best[p];
    end
    for (int b = 0; b < blocks; b++)
      if (reference_bound[b] >= last_threshold) last_above_threshold[b % PARTITIONS]++;
  endfunction

  function automatic int blocks_above_threshold();
    int total;
    total = 0;
    for (int p = 0; p < partition_count; p++) total += last_above_threshold[p];
    return total;
  endfunction

  function automatic logic [1023:0] beat_data(int block, int beat);
    int t;
    t = BLOCK_TOKENS * block + 4 * beat;
    return {key_memory[t + 3], key_memory[t + 2], key_memory[t + 1], key_memory[t]};
  endfunction

  function automatic logic [255:0] random_vector();
    logic [255:0] value;
    for (int w = 0; w < 8; w++) value[32*w +: 32] = next_random(traffic_state);
    return value;
  endfunction

  // Tokens that were never appended get a key that scores highly for this query,
  // so that a token beyond the context which is scored anyway shows up.
  function automatic void plant_traps(int length, logic [255:0] query);
    logic [255:0] trap;
    int end_token;
    for (int c = 0; c < channel_count; c++) trap[8*c +: 8] = channel(query, c) < 0 ? 8'h80 : 8'h7F;
    end_token = BLOCK_TOKENS * blocks_in_context(length);
    for (int t = pushed_tokens; t < end_token; t++) key_memory[t] = trap;
  endfunction

  // blocks of one partition whose first beat the running query has requested
  function automatic int blocks_picked(int partition);
    int count;
    count = 0;
    for (int b = partition; b < BLOCKS_MAX; b += PARTITIONS) count += int'(beats_requested[b][0]);
    return count;
  endfunction

  function automatic void drop_fetch_context();
    void'(fetch_contexts.pop_front());
    void'(fetch_slots.pop_front());
  endfunction

  // Once a partition's scan has written every bound and a selector pass has seen them, each pick
  // is the pending block that ranks first by bound, so the first fetches of its blocks come in
  // rank order. The scan starts before the partition's first fetch and takes four cycles a local
  // block. The margin covers the scan pipeline, two selector passes, the wait for a free slot and
  // the stages to the pins. Request stalls can hold a pick back for longer, so runs with them
  // are left out.
  function automatic void check_pick_order(int block);
    int partition;
    int slot;
    int local_blocks;
    int previous;

    if (request_stall_percent != 0) return;
    partition = block % PARTITIONS;
    slot = fetch_slots[0];
    if (slot != order_slot) begin
      order_slot = slot;
      for (int p = 0; p < partition_count; p++) begin
        first_pick_cycle[p] = -1;
        last_pick[p] = -1;
      end
    end
    if (first_pick_cycle[partition] < 0) begin
      first_pick_cycle[partition] = cycle;
      return;
    end

    local_blocks = (fetch_contexts[0] - partition + PARTITIONS - 1) / PARTITIONS;
    if (cycle < first_pick_cycle[partition] + longint'(4 * local_blocks + PICK_MARGIN)) return;
    previous = last_pick[partition];
    if (previous >= 0 && better(query_bounds[slot][block], block, query_bounds[slot][previous], previous))
      fail($sformatf("partition %0d picked block %0d (bound %0d) after block %0d (bound %0d), fetched at cycle %0d",
                     partition, block, query_bounds[slot][block], previous, query_bounds[slot][previous], cycle));
    last_pick[partition] = block;
  endfunction

  // Appends that continue the open block of their partition need no SRAM read, so only the
  // command credits limit them. Checked on whole blocks offered back to back, with no query since
  // rst_n. A cycle without an offer ends the run.
  function automatic void check_append_rate(int token);
    if (token % BLOCK_TOKENS == 0) begin
      block_first_accept = cycle;
      block_next_token = token + 1;
    end else if (token == block_next_token) begin
      block_next_token++;
      if (token % BLOCK_TOKENS == BLOCK_TOKENS - 1 && queries_since_reset == 0 && proj_gap_percent == 0 &&
          cycle - block_first_accept > longint'(BLOCK_APPEND_CYCLES))
        fail($sformatf("appends of block %0d accepted over %0d cycles, offered back to back",
                       token / BLOCK_TOKENS, cycle - block_first_accept));
    end else begin
      block_next_token = -1;
    end
  endfunction

  // clk domain: checks, result and fabric monitors, fabric model, projection driver
  always @(posedge clk) begin : clock_domain
    cycle++;

    if (!rst_n) begin
      reset_edges++;
      edges_since_release = 0;
      if (reset_edges >= 2) clock_judging = 1'b1;
      if (clock_judging) begin
        if (proj_valid && proj_ready) fail("projection transfer completed while rst_n asserted");
        if (mem_req_valid && mem_req_ready) fail("fetch request completed while rst_n asserted");
        if (mem_key_valid && mem_key_ready) fail("key beat taken while rst_n asserted");
        if (res_valid && res_ready) fail("result word sent while rst_n asserted");
      end
      if (reset_edges == 1) begin
        owed_late = clock_resets % 2 == 1;
        clock_resets++;
        expected_words.delete();
        expected_counts.delete();
        expected_accept_cycle.delete();
        behind_counts.delete();
        fetch_contexts.delete();
        fetch_slots.delete();
        order_slot = -1;
        block_next_token = -1;
        for (int b = 0; b < BLOCKS_MAX; b++) beats_requested[b] = '0;
        result_index = 0;
        queries_since_reset = 0;
        scratch_model = '0;
        scratch_uncertain = 1'b0;
        for (int p = 0; p < partition_count; p++) control_model[p] = 1'b0;
      end
      result_waiting = 1'b0;
      request_waiting = 1'b0;
    end else begin
      if (reset_edges > 0) begin
        last_release_cycle = cycle;
        if (owed_late) begin
          for (int i = 0; i < fabric_queue.size(); i++) fabric_queue[i].due = cycle + longint'(63 - fabric_queue.size() + i);
          if (fabric_queue.size() != 0) last_due = fabric_queue[fabric_queue.size() - 1].due;
        end
      end
      reset_edges = 0;
      if (edges_since_release < 1000000) edges_since_release++;
    end

    if (rst_n && clock_judging) begin
      // known control outputs
      if ($isunknown({proj_ready, mem_req_valid, mem_key_ready, res_valid}))
        fail($sformatf("unknown control output at cycle %0d", cycle));
      if (edges_since_release > READY_EDGES && mem_key_ready !== 1'b1)
        fail($sformatf("mem_key_ready low outside reset at cycle %0d", cycle));
      // ready rises at the fifth edge after the release, never sooner
      if (edges_since_release <= READY_EDGES && (proj_ready !== 1'b0 || mem_key_ready !== 1'b0))
        fail($sformatf("proj_ready %b mem_key_ready %b before edge %0d after rst_n release",
                       proj_ready, mem_key_ready, READY_EDGES));

      // held outputs
      if (result_waiting && (res_valid !== 1'b1 || {res_last, res_data} !== result_held))
        fail($sformatf("result word changed or withdrawn before res_ready at cycle %0d", cycle));
      if (request_waiting && (mem_req_valid !== 1'b1 || {mem_req_block, mem_req_beat} !== request_held))
        fail($sformatf("fetch request changed or withdrawn before mem_req_ready at cycle %0d", cycle));

      // projection acceptance, judged before this edge's result word
      if (!proj_valid) block_next_token = -1;
      if (proj_valid && proj_ready) begin
        for (int i = 0; i < behind_counts.size(); i++) begin
          behind_counts[i]++;
          if (behind_counts[i] == 2) fail($sformatf("second command accepted behind a running query at cycle %0d", cycle));
        end
        if (proj_kind) begin
          int length;
          length = int'(proj_index);
          plant_traps(length, proj_data);
          reference_query(length, proj_data);
          if (length > 0) behind_counts.push_back(0);
          fetch_contexts.push_back(blocks_in_context(length));
          fetch_slots.push_back(queries_accepted % QUERY_SLOTS);
          for (int b = 0; b < last_blocks; b++) query_bounds[queries_accepted % QUERY_SLOTS][b] = reference_bound[b];
          queries_accepted++;
          queries_since_reset++;
          last_accept_cycle = cycle;
        end else begin
          append_history.push_back({proj_kind, proj_index, proj_data});
          if (append_history.size() > RESEND_APPENDS) void'(append_history.pop_front());
          if (int'(proj_index) + 1 > accepted_tokens) accepted_tokens = int'(proj_index) + 1;
          check_append_rate(int'(proj_index));
        end
      end

      // result words
      if (res_valid && res_ready) begin
        if (expected_counts.size() == 0) begin
          fail($sformatf("result word %08h with no result outstanding at cycle %0d", res_data, cycle));
        end else begin
          logic [31:0] expected;
          bit last_expected;
          expected = expected_words.pop_front();
          last_expected = result_index == expected_counts[0] - 1;
          if (res_data !== expected || res_last !== last_expected)
            fail($sformatf("query %0d word %0d: expected %08h last %0d, seen %08h last %0d",
                           results_done + 1, result_index, expected, last_expected, res_data, res_last));
          result_index++;
          if (last_expected || res_last) begin
            // drop what is left of a result that ended early
            for (int w = result_index; w < expected_counts[0]; w++) void'(expected_words.pop_front());
            last_query_cycles = int'(cycle - expected_accept_cycle[0]);
            void'(expected_counts.pop_front());
            void'(expected_accept_cycle.pop_front());
            void'(behind_counts.pop_front());
            result_index = 0;
            results_done++;
            // queries without words ahead of this one have completed too
            while (fetch_contexts.size() != 0 && fetch_contexts[0] == 0) drop_fetch_context();
            if (fetch_contexts.size() != 0) drop_fetch_context();
            for (int b = 0; b < BLOCKS_MAX; b++) beats_requested[b] = '0;
          end
        end
      end
      result_waiting = res_valid && !res_ready;
      result_held = {res_last, res_data};

      // fetch requests
      if (mem_req_valid && mem_req_ready) begin
        int block;
        int beat;
        int latency;
        longint due;
        if ($isunknown({mem_req_block, mem_req_beat})) begin
          fail($sformatf("unknown fetch request at cycle %0d", cycle));
        end else begin
          block = int'(mem_req_block);
          beat = int'(mem_req_beat);
          if (edges_since_release <= FETCH_WINDOW_EDGES)
            fail($sformatf("fetch of block %0d beat %0d %0d cycles after rst_n release", block, beat, edges_since_release));
          // a fetch for a later query shows that the queries without words ahead of it are done
          while (fetch_contexts.size() > 1 && fetch_contexts[0] == 0) drop_fetch_context();
          if (fetch_contexts.size() == 0 || block >= fetch_contexts[0]) begin
            fail($sformatf("fetch of block %0d beat %0d outside the running query's context of %0d blocks at cycle %0d",
                           block, beat, fetch_contexts.size() == 0 ? 0 : fetch_contexts[0], cycle));
          end else if (beats_requested[block][beat]) begin
            fail($sformatf("block %0d beat %0d requested twice in one query at cycle %0d", block, beat, cycle));
          end else if (beat == 0) begin
            check_pick_order(block);
          end
          beats_requested[block][beat] = 1'b1;
          latency = fabric_latency_random ? traffic_range(1, FABRIC_LATENCY) : FABRIC_LATENCY;
          due = cycle + longint'(latency);
          if (due <= last_due) due = last_due + 1;
          last_due = due;
          fabric_queue.push_back({11'(block), 4'(beat), due});
        end
      end
      request_waiting = mem_req_valid && !mem_req_ready;
      request_held = {mem_req_block, mem_req_beat};
    end

    // beats leave the fabric in request order
    if (mem_key_valid && mem_key_ready && fabric_queue.size() != 0) begin
      void'(fabric_queue.pop_front());
      beats_delivered++;
    end
    if (fabric_queue.size() != 0 && fabric_queue[0].due <= cycle + 1 && !(owed_late && !rst_n)) begin
      mem_key_valid <= 1'b1;
      mem_key_data <= beat_data(int'(fabric_queue[0].block), int'(fabric_queue[0].beat));
    end else begin
      mem_key_valid <= 1'b0;
      if (idle_noise) mem_key_data <= {random_vector(), random_vector(), random_vector(), random_vector()};
    end
    mem_req_ready <= !traffic_chance(request_stall_percent);
    res_ready <= !traffic_chance(result_stall_percent);

    // projection driver, which sends its last accepted appends again after rst_n
    if (!rst_n) begin
      if (reset_edges == 1) begin
        if (presenting) command_queue.push_front(presented);
        if (resend_after_reset)
          for (int i = append_history.size() - 1; i >= 0; i--) command_queue.push_front(append_history[i]);
        append_history.delete();
        presenting = 1'b0;
      end
    end else if (proj_valid && proj_ready) begin
      presenting = 1'b0;
    end
    if (!presenting && command_queue.size() != 0 && !traffic_chance(proj_gap_percent)) begin
      presented = command_queue.pop_front();
      presenting = 1'b1;
    end
    proj_valid <= presenting;
    if (presenting) begin
      proj_kind <= presented.kind;
      proj_index <= presented.index;
      proj_data <= presented.data;
    end else if (idle_noise) begin
      proj_kind <= traffic_range(0, 1) == 1;
      proj_index <= 18'(next_random(traffic_state));
      proj_data <= random_vector();
    end

    // whatever an unreset neighbour might drive before the first reset ends
    if (random_clock_inputs) begin
      proj_valid <= traffic_range(0, 1) == 1;
      proj_kind <= traffic_range(0, 1) == 1;
      proj_index <= 18'(next_random(traffic_state));
      proj_data <= random_vector();
      mem_key_valid <= traffic_range(0, 1) == 1;
      mem_req_ready <= traffic_range(0, 1) == 1;
      res_ready <= traffic_range(0, 1) == 1;
    end
  end

  // cfg_clk domain: four-phase handshake rules
  int config_reset_edges = 0;
  bit config_judging = 1'b0;
  bit ack_before = 1'b0;
  bit request_before = 1'b0;
  logic [31:0] rdata_before = '0;

  always @(posedge cfg_clk) begin : config_domain
    if (random_config_inputs) begin
      reg_req <= traffic_range(0, 1) == 1;
      reg_write <= traffic_range(0, 1) == 1;
      reg_addr <= 10'(next_random(traffic_state));
      reg_wdata <= next_random(traffic_state);
    end
    if (!cfg_rst_n) begin
      config_reset_edges++;
      if (config_reset_edges >= 2) config_judging = 1'b1;
      if (config_judging && reg_ack !== 1'b0) fail("reg_ack high while cfg_rst_n asserted");
      ack_before = 1'b0;
    end else begin
      config_reset_edges = 0;
      if (config_judging) begin
        if ($isunknown(reg_ack)) fail("reg_ack unknown");
        if (reg_ack && !ack_before && !request_before) fail("reg_ack rose with no request open");
        if (!reg_ack && ack_before && request_before && reg_req) fail("reg_ack fell while reg_req was held");
        if (reg_ack && ack_before && reg_rdata !== rdata_before) fail("reg_rdata changed while reg_ack was high");
      end
      ack_before = reg_ack;
      rdata_before = reg_rdata;
    end
    request_before = reg_req;
  end

  // the register master lives in the cfg_clk domain and drops its request on cfg_rst_n
  always @(negedge cfg_rst_n) reg_req = 1'b0;

  typedef enum int {ACCESS_DONE, ACCESS_ABORTED, ACCESS_TIMEOUT} access_outcome_t;

  // What the answer to an access must be, from where rst_n stood while it was open: the
  // abort value when the request was raised during rst_n or taken up by the cfg_clk half
  // at one of the first four cfg_clk edges after its release, either when rst_n fell before
  // the acknowledge, and the data otherwise. The half takes a request up at the edge after
  // the one that first samples it, and never before the seventh edge after cfg_rst_n rises.
  typedef enum int {ANSWER_DATA, ANSWER_ABORT, ANSWER_EITHER} answer_t;

  int register_accesses = 0;
  int register_aborts_seen = 0;

  // One process makes every access, so that callers only queue a request and wait.
  typedef struct packed {
    logic write;
    logic [9:0] address;
    logic [31:0] data;
  } register_request_t;

  register_request_t register_requests[$];
  int register_tickets = 0;
  int register_served = 0;
  logic [31:0] served_data [int];
  access_outcome_t served_outcome [int];
  answer_t served_answer [int];
  event register_finished;

  always begin : register_master
    register_request_t request;
    logic [31:0] read_data;
    access_outcome_t outcome;
    answer_t answer;
    real raised_at;
    bit raised_in_reset;
    int take_up_edge;
    int waited;

    wait (register_requests.size() != 0);
    request = register_requests.pop_front();
    read_data = 'x;
    answer = ANSWER_DATA;
    outcome = ACCESS_DONE;
    @(posedge cfg_clk);
    reg_write <= request.write;
    reg_addr <= request.address;
    reg_wdata <= request.data;
    reg_req <= 1'b1;
    raised_at = $realtime;
    raised_in_reset = !rst_n;
    take_up_edge = config_edges + 2 > config_release_edges + CONFIG_IDLE_EDGES ?
                   config_edges + 2 : config_release_edges + CONFIG_IDLE_EDGES;
    take_up_edge -= release_config_edges;
    register_accesses++;

    // acknowledge
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        outcome = ACCESS_ABORTED;
        break;
      end
      if (reg_ack === 1'b1) break;
      waited++;
      if (waited > 400) begin
        fail($sformatf("register access to %03h got no acknowledge", request.address));
        reg_req <= 1'b0;
        outcome = ACCESS_TIMEOUT;
        break;
      end
    end

    // release
    if (outcome == ACCESS_DONE) begin
      read_data = reg_rdata;
      if (raised_in_reset) answer = ANSWER_ABORT;
      else if (clock_reset_asserted_at > raised_at) answer = ANSWER_EITHER;
      else if (clock_reset_released_at > 0.0 && take_up_edge <= ABORT_TAKE_UP_EDGES) answer = ANSWER_ABORT;
      reg_req <= 1'b0;
      waited = 0;
      forever begin
        @(posedge cfg_clk);
        if (!cfg_rst_n || reg_ack === 1'b0) break;
        waited++;
        if (waited > 400) begin
          fail($sformatf("reg_ack for %03h never fell", request.address));
          break;
        end
      end
    end

    served_data[register_served] = read_data;
    served_outcome[register_served] = outcome;
    served_answer[register_served] = answer;
    register_served++;
    -> register_finished;
  end

  task automatic register_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output access_outcome_t outcome,
                                 output answer_t answer);
    int ticket;
    ticket = register_tickets;
    register_tickets++;
    register_requests.push_back({write, address, data});
    while (register_served <= ticket) @(register_finished);
    read_data = served_data[ticket];
    outcome = served_outcome[ticket];
    answer = served_answer[ticket];
    served_data.delete(ticket);
    served_outcome.delete(ticket);
    served_answer.delete(ticket);
  endtask

  // Judges the answer against its class; aborted is set when no data came back.
  function automatic void judge_answer(string what, logic [31:0] value, access_outcome_t outcome,
                                       answer_t answer, bit write, output bit aborted);
    aborted = 1'b1;
    if (outcome != ACCESS_DONE) return;
    if (value === ABORT_VALUE) register_aborts_seen++;
    case (answer)
      ANSWER_ABORT: begin
        if (value !== ABORT_VALUE) fail($sformatf("%s: expected the abort value, seen %08h", what, value));
      end
      ANSWER_EITHER: begin
        aborted = value === ABORT_VALUE;
      end
      default: begin
        aborted = 1'b0;
        if (!write && value === ABORT_VALUE) fail($sformatf("%s: abort value outside any rst_n", what));
      end
    endcase
  endfunction

  // reads and writes against the register model
  task automatic read_register(input logic [9:0] address, output logic [31:0] value, output bit aborted);
    access_outcome_t outcome;
    answer_t answer;
    register_access(1'b0, address, '0, value, outcome, answer);
    judge_answer($sformatf("read of %03h", address), value, outcome, answer, 1'b0, aborted);
  endtask

  task automatic check_register(input logic [9:0] address, input logic [31:0] expected);
    logic [31:0] value;
    bit aborted;
    read_register(address, value, aborted);
    if (!aborted && value !== expected)
      fail($sformatf("register %03h: expected %08h, seen %08h", address, expected, value));
  endtask

  task automatic check_scratch();
    logic [31:0] value;
    bit aborted;
    read_register(REG_SCRATCH, value, aborted);
    if (aborted) return;
    if (scratch_uncertain) begin
      if (value !== scratch_model && value !== scratch_alternative)
        fail($sformatf("SCRATCH after an interrupted write: expected %08h or %08h, seen %08h",
                       scratch_model, scratch_alternative, value));
      scratch_model = value;
      scratch_uncertain = 1'b0;
    end else if (value !== scratch_model) begin
      fail($sformatf("SCRATCH: expected %08h, seen %08h", scratch_model, value));
    end
  endtask

  task automatic write_register(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] value;
    access_outcome_t outcome;
    answer_t answer;
    bit aborted;
    register_access(1'b1, address, data, value, outcome, answer);
    judge_answer($sformatf("write of %03h", address), value, outcome, answer, 1'b1, aborted);
    if (aborted) return;
    if (address == REG_SCRATCH) scratch_model = data;
    for (int p = 0; p < partition_count; p++)
      if (address == partition_address(p, P_CONTROL)) control_model[p] = data[0];
  endtask

  function automatic logic [31:0] random_register_value();
    logic [31:0] value;
    value = next_random(traffic_state);
    if (value == ABORT_VALUE || value == 0) value = 32'h1234_5678;
    return value;
  endfunction

  // projection traffic
  function automatic void send_appends(int first, int count);
    for (int t = first; t < first + count; t++) begin
      command_queue.push_back({1'b0, 18'(t), key_memory[t]});
      if (t + 1 > pushed_tokens) pushed_tokens = t + 1;
    end
  endfunction

  function automatic void append(int token, logic [255:0] key);
    key_memory[token] = key;
    send_appends(token, 1);
  endfunction

  function automatic void submit_query(int length, logic [255:0] query);
    command_queue.push_back({1'b1, 18'(length), query});
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_commands_sent();
    while (command_queue.size() != 0 || presenting) @(posedge clk);
  endtask

  task automatic wait_results(int count);
    while (results_done < count) @(posedge clk);
    @(posedge clk);
  endtask

  // Queries with no result word end unseen at the ports, so STATUS is polled.
  task automatic wait_idle();
    logic [31:0] value;
    bit aborted;
    wait_commands_sent();
    for (int tries = 0; tries < 400; tries++) begin
      read_register(REG_STATUS, value, aborted);
      if (!aborted && value[2:0] == 3'b000 && expected_counts.size() == 0) return;
      wait_cycles(64);
    end
    fail("slice never became idle");
  endtask

  // Reset pins never move within 20 ps of a rising edge of either clock, where the
  // order of the reset and the edge would be a race; this lengthens a reset by at most
  // a few tens of picoseconds.
  task automatic clear_of_edges();
    forever begin
      real now;
      now = $realtime;
      if (now - clock_last_edge < 0.02 || clock_last_edge + period_ns - now < 0.02 ||
          now - config_last_edge < 0.02 || config_last_edge + config_period_ns - now < 0.02) #(0.03);
      else break;
    end
  endtask

  task automatic set_clock_reset(input logic value);
    clear_of_edges();
    rst_n = value;
  endtask

  task automatic set_config_reset(input logic value);
    clear_of_edges();
    cfg_rst_n = value;
  endtask

  // resets at a random phase, each held for its minimum length
  task automatic clock_reset_pulse(int cycles);
    @(posedge clk);
    #(period_ns * traffic_fraction());
    set_clock_reset(1'b0);
    #(period_ns * cycles);
    set_clock_reset(1'b1);
  endtask

  task automatic config_reset_pulse(int cycles);
    @(posedge cfg_clk);
    #(config_period_ns * traffic_fraction());
    set_config_reset(1'b0);
    #(config_period_ns * cycles);
    set_config_reset(1'b1);
  endtask

  // Either reset or both, each held for its minimum length from the current time, with
  // random inputs while random_reset_inputs is set. Inputs turn quiet three cycles before
  // each release, as a neighbour leaving its own reset would.
  task automatic reset_from_any_state(input bit clock_reset, input bit config_reset);
    if (clock_reset) begin
      rst_n = 1'b0;
      random_clock_inputs = random_reset_inputs;
    end
    if (config_reset) begin
      cfg_rst_n = 1'b0;
      random_config_inputs = random_reset_inputs;
    end
    fork
      if (clock_reset) begin
        #(period_ns * (CLOCK_RESET_CYCLES - 3));
        random_clock_inputs = 1'b0;
        #(period_ns * 3);
        set_clock_reset(1'b1);
      end
      if (config_reset) begin
        #(config_period_ns * (CONFIG_RESET_CYCLES - 3));
        random_config_inputs = 1'b0;
        reg_req = 1'b0;
        #(config_period_ns * 3);
        set_config_reset(1'b1);
      end
    join
  endtask

  // A falling edge on each reset pin, so that the asynchronous resets act from any start
  // state. The random start run begins with rst_n alone and leaves cfg_rst_n for later.
  task automatic initial_resets();
    #(0.05);
    reset_from_any_state(1'b1, test_name != "random_start");
  endtask

  // partition counters after a query, against the reference of that query
  int scored [PARTITIONS];
  int pruned [PARTITIONS];
  int abandoned [PARTITIONS];

  task automatic read_partition_counters(input string label, input bit all_scored);
    logic [31:0] value;
    bit aborted;
    string line;
    for (int p = 0; p < partition_count; p++) begin
      read_register(partition_address(p, P_SCORED), value, aborted);
      scored[p] = int'(value);
      read_register(partition_address(p, P_PRUNED), value, aborted);
      pruned[p] = int'(value);
      read_register(partition_address(p, P_ABANDONED), value, aborted);
      abandoned[p] = int'(value);
    end
    line = "";
    for (int p = 0; p < partition_count; p++) line = {line, $sformatf(" %0d", scored[p])};
    $display("%s: blocks scored per partition:%s", label, line);
    line = "";
    for (int p = 0; p < partition_count; p++) line = {line, $sformatf(" %0d", last_above_threshold[p])};
    $display("%s: blocks with a bound at or above the final threshold %0d:%s (%0d of %0d)",
             label, last_threshold, line, blocks_above_threshold(), last_blocks);
    line = "";
    for (int p = 0; p < partition_count; p++) line = {line, $sformatf(" %0d/%0d", pruned[p], abandoned[p])};
    $display("%s: pruned/abandoned per partition:%s", label, line);

    for (int p = 0; p < partition_count; p++) begin
      if (all_scored) begin
        if (scored[p] != last_owned[p] || pruned[p] != 0 || abandoned[p] != 0)
          fail($sformatf("%s partition %0d: every one of %0d blocks must be scored, seen scored %0d pruned %0d abandoned %0d",
                         label, p, last_owned[p], scored[p], pruned[p], abandoned[p]));
      end else begin
        if (scored[p] < last_in_result[p] || scored[p] < last_above_threshold[p] ||
            scored[p] + pruned[p] + abandoned[p] != last_owned[p])
          fail($sformatf("%s partition %0d: scored %0d pruned %0d abandoned %0d against %0d owned, %0d in the result, %0d above the final threshold",
                         label, p, scored[p], pruned[p], abandoned[p], last_owned[p], last_in_result[p], last_above_threshold[p]));
      end
    end
  endtask

  // A partition scores its blocks at or above the final threshold, and others only until that
  // threshold reaches it, which is once the partition that sets it has scored its own such
  // blocks, 32 at least. With the partitions scoring at the same rate, none then scores more than
  // the largest such count, plus the blocks picked while its scan was still writing bounds (one
  // every 128 cycles) and two picked just before the threshold arrived. Partition 0 owns the
  // most blocks.
  task automatic check_scored_limit(input string label);
    int largest;
    int scan_picks;
    int limit;

    largest = 0;
    for (int p = 0; p < partition_count; p++) if (last_above_threshold[p] > largest) largest = last_above_threshold[p];
    if (largest < RESULT_WORDS) largest = RESULT_WORDS;
    scan_picks = 4 * last_owned[0] / 128 + 1;
    limit = largest + scan_picks + 2;
    for (int p = 0; p < partition_count; p++)
      if (scored[p] > limit)
        fail($sformatf("%s partition %0d: %0d blocks scored, at most %0d with %0d blocks at or above the final threshold",
                       label, p, scored[p], limit, last_above_threshold[p]));
  endtask

  // About 128 cycles for each block the busiest partition scores and 150 for the rest. The
  // abandoned block's outstanding beats can add up to one more block's time.
  task automatic check_query_time(input string label);
    int busiest;
    int limit;

    busiest = 0;
    for (int p = 0; p < partition_count; p++) if (scored[p] > busiest) busiest = scored[p];
    limit = BLOCK_SCORE_CYCLES * (busiest + 1) + QUERY_OVERHEAD_CYCLES;
    if (last_query_cycles > limit)
      fail($sformatf("%s: query took %0d cycles, at most %0d with %0d blocks scored in the busiest partition",
                     label, last_query_cycles, limit, busiest));
  endtask

  // key data
  function automatic logic [255:0] random_key();
    logic [255:0] key;
    for (int w = 0; w < 8; w++) key[32*w +: 32] = next_random(data_state);
    return key;
  endfunction

  function automatic logic [255:0] random_query();
    return random_key();
  endfunction

  function automatic logic [255:0] uniform_vector(int value);
    logic [255:0] vector;
    for (int c = 0; c < channel_count; c++) vector[8*c +: 8] = 8'(value);
    return vector;
  endfunction

  // tokens spread around a block centre
  function automatic void store_cluster_block(int block, int spread, int tokens);
    int centre [CHANNELS];
    logic [255:0] key;
    for (int c = 0; c < channel_count; c++) centre[c] = data_range(-100, 100);
    for (int j = 0; j < tokens && j < block_tokens; j++) begin
      for (int c = 0; c < channel_count; c++) key[8*c +: 8] = 8'(clamp_int8(centre[c] + data_range(-spread, spread)));
      key_memory[BLOCK_TOKENS * block + j] = key;
    end
  endfunction

  function automatic void append_cluster_block(int block, int spread, int tokens = BLOCK_TOKENS);
    store_cluster_block(block, spread, tokens);
    send_appends(BLOCK_TOKENS * block, tokens);
  endfunction

  function automatic void random_permutation(ref int order [BLOCKS_MAX], input int count);
    for (int i = 0; i < count; i++) order[i] = i;
    for (int i = count - 1; i > 0; i--) begin
      int j;
      int swap;
      j = data_range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
  endfunction

  // Workload block: channels 0 to 23 carry the score, each token lying at or below the
  // block centre along the query's signs, so the bound equals the best token's score.
  // Channel 24 rises with the block index; channels 25 to 31 are noise.
  function automatic void append_workload_block(int block, int total, ref int sign [CHANNELS]);
    int centre [24];
    int residual;
    int best;
    logic [255:0] key;

    residual = total;
    for (int c = 0; c < score_channels; c++) begin
      centre[c] = data_range(-60, 60);
      residual -= centre[c];
    end
    for (int c = 0; c < score_channels; c++) begin
      int moved;
      moved = centre[c] + residual / 24;
      moved = moved > 127 ? 127 : (moved < -124 ? -124 : moved);
      centre[c] = moved;
    end
    residual = total;
    for (int c = 0; c < score_channels; c++) residual -= centre[c];
    while (residual != 0) begin
      for (int c = 0; c < score_channels && residual != 0; c++) begin
        if (residual > 0 && centre[c] < 127) begin
          centre[c]++;
          residual--;
        end else if (residual < 0 && centre[c] > -124) begin
          centre[c]--;
          residual++;
        end
      end
    end

    best = data_range(0, BLOCK_TOKENS - 1);
    for (int j = 0; j < block_tokens; j++) begin
      for (int c = 0; c < score_channels; c++) begin
        int offset;
        offset = j == best ? 0 : data_range(0, 3);
        key[8*c +: 8] = 8'(sign[c] * (centre[c] - offset));
      end
      key[8*24 +: 8] = 8'(block / 8 - 128);
      for (int c = 25; c < channel_count; c++) key[8*c +: 8] = 8'(data_range(-128, 127));
      append(BLOCK_TOKENS * block + j, key);
    end
  endfunction

  // runs

  task automatic test_workload();
    int sign [CHANNELS];
    int order [BLOCKS_MAX];
    logic [255:0] query_scores;
    logic [255:0] query_newest;
    int score_cycles;

    query_scores = '0;
    query_newest = '0;
    for (int c = 0; c < channel_count; c++) begin
      sign[c] = data_range(0, 1) == 1 ? 1 : -1;
      if (c < 24) query_scores[8*c +: 8] = 8'(100 * sign[c]);
    end
    query_newest[8*24 +: 8] = 8'sd127;
    random_permutation(order, BLOCKS_MAX);
    for (int b = 0; b < BLOCKS_MAX; b++) append_workload_block(b, 2 * (order[b] - BLOCKS_MAX / 2), sign);

    submit_query(TOKENS_MAX, query_scores);
    wait_results(1);
    score_cycles = last_query_cycles;
    $display("FIGURE query_cycles %0d", score_cycles);
    read_partition_counters("workload", 1'b0);
    check_scored_limit("workload");
    check_query_time("workload");

    submit_query(TOKENS_MAX, query_newest);
    wait_results(2);
    $display("newest blocks highest: %0d cycles", last_query_cycles);
    read_partition_counters("newest blocks highest", 1'b0);
    check_scored_limit("newest blocks highest");
    check_query_time("newest blocks highest");
    check_register(REG_LAST_CYCLES, 32'(last_query_cycles));
    check_register(REG_QUERIES, 32'(queries_since_reset));

    if (score_cycles > QUERY_CYCLES_GOAL)
      fail($sformatf("query_cycles %0d above the goal of %0d", score_cycles, QUERY_CYCLES_GOAL));
  endtask

  task automatic test_short_contexts();
    logic [255:0] query;
    logic [255:0] trap;
    int done;

    // empty context
    query = random_query();
    submit_query(0, query);
    wait_idle();
    check_register(REG_QUERIES, 32'd1);

    append(0, random_key());
    submit_query(1, query);
    wait_results(1);
    for (int t = 1; t < block_tokens; t++) append(t, random_key());
    submit_query(64, query);
    wait_results(2);
    append(64, random_key());
    submit_query(65, query);
    wait_results(3);
    for (int t = 65; t < 1000; t++) append(t, random_key());
    submit_query(1000, query);
    wait_results(4);
    submit_query(1000, random_query());
    wait_results(5);
    done = 5;

    // appended tokens beyond the context length score highest and must be left out
    for (int c = 0; c < channel_count; c++) trap[8*c +: 8] = channel(query, c) < 0 ? 8'h80 : 8'h7F;
    for (int t = 1000; t < 1100; t++) append(t, (t % 7 == 3) ? trap : random_key());
    submit_query(1000, query);
    submit_query(65, query);
    submit_query(64, query);
    submit_query(0, query);
    submit_query(1100, query);
    wait_results(done + 4);
    wait_idle();
    check_register(REG_QUERIES, 32'd11);
    check_register(REG_LAST_CYCLES, 32'(last_query_cycles));
    read_partition_counters("1,100 tokens", 1'b1);
  endtask

  task automatic test_queries();
    localparam int FULL_HEAP_PICKS = 34;
    localparam int LATE_RESET_BLOCKS = 48;
    logic [255:0] key;
    logic [255:0] query;
    int blocks;

    blocks = 320;
    for (int b = 0; b < blocks; b++) begin
      if (b == 0) begin
        for (int j = 0; j < block_tokens; j++) key_memory[j] = uniform_vector(-128);
      end else if (b == blocks - 1) begin
        for (int j = 0; j < block_tokens; j++) key_memory[BLOCK_TOKENS * b + j] = uniform_vector(127);
      end else if (b == 52) begin
        for (int j = 0; j < block_tokens; j++) begin
          for (int c = 0; c < channel_count; c++) key[8*c +: 8] = ((c + j) % 2 == 0) ? 8'h80 : 8'h7F;
          key_memory[BLOCK_TOKENS * b + j] = key;
        end
      end else begin
        store_cluster_block(b, 3, BLOCK_TOKENS);
      end
    end

    // channel 0 rises with the block index, so one query favours the newest blocks
    for (int b = 1; b < blocks - 1; b++)
      for (int j = 0; j < block_tokens; j++) key_memory[BLOCK_TOKENS * b + j][7:0] = 8'(-128 + (b * 255) / (blocks - 1));

    // exact copies give equal scores, across partitions and within one
    for (int b = 0; b < blocks; b++) begin
      int source;
      if (b % 16 != 7 && b % 16 != 15) continue;
      source = b % 16 == 7 ? b - 1 : b - 8;
      for (int j = 0; j < block_tokens; j++) key_memory[BLOCK_TOKENS * b + j] = key_memory[BLOCK_TOKENS * source + j];
    end
    send_appends(0, BLOCK_TOKENS * blocks);

    // back to back, including a query on which every block ties
    submit_query(BLOCK_TOKENS * blocks, random_query());
    submit_query(BLOCK_TOKENS * blocks, random_query());
    submit_query(BLOCK_TOKENS * blocks, '0);
    wait_results(3);
    read_partition_counters("all scores equal", 1'b1);

    // INT8 extremes
    submit_query(BLOCK_TOKENS * blocks, uniform_vector(-128));
    submit_query(BLOCK_TOKENS * blocks, uniform_vector(127));
    for (int c = 0; c < channel_count; c++) query[8*c +: 8] = (c % 2 == 0) ? 8'h80 : 8'h7F;
    submit_query(BLOCK_TOKENS * blocks, query);
    wait_results(6);

    // newest blocks score highest
    query = '0;
    query[7:0] = 8'sd127;
    submit_query(BLOCK_TOKENS * blocks, query);
    wait_results(7);
    read_partition_counters("newest blocks highest", 1'b0);

    // shorter context, then two blocks of one partition appended interleaved
    // Block 328 gets its strong first token before all of block 320 (the same
    // partition) and the rest of its tokens after it. Its word must still hold
    // that token, or its bound falls below the threshold and it is pruned.
    submit_query(10000, random_query());
    wait_results(8);
    for (int b = blocks; b < blocks + 8; b++) store_cluster_block(b, 3, BLOCK_TOKENS);
    for (int j = 0; j < BLOCK_TOKENS; j++) key_memory[BLOCK_TOKENS * blocks + j][7:0] = 8'(-100);
    key_memory[BLOCK_TOKENS * (blocks + 8)] = uniform_vector(127);
    for (int j = 1; j < 36; j++) key_memory[BLOCK_TOKENS * (blocks + 8) + j] = uniform_vector(-100);
    send_appends(BLOCK_TOKENS * (blocks + 8), 1);
    send_appends(BLOCK_TOKENS * blocks, BLOCK_TOKENS * 8);
    send_appends(BLOCK_TOKENS * (blocks + 8) + 1, 35);
    query = '0;
    query[7:0] = 8'sd127;
    submit_query(BLOCK_TOKENS * (blocks + 8) + 36, query);
    wait_results(9);
    read_partition_counters("interleaved appends", 1'b0);

    // prune_disable on every partition
    for (int p = 0; p < partition_count; p++) write_register(partition_address(p, P_CONTROL), 32'd1);
    for (int p = 0; p < partition_count; p++) check_register(partition_address(p, P_CONTROL), 32'd1);
    submit_query(BLOCK_TOKENS * blocks + 100, random_query());
    wait_results(10);
    read_partition_counters("prune_disable", 1'b1);
    for (int p = 0; p < partition_count; p++) write_register(partition_address(p, P_CONTROL), 32'd0);
    submit_query(BLOCK_TOKENS * blocks + 100, random_query());
    wait_results(11);
    read_partition_counters("prune enabled again", 1'b0);
    check_register(REG_QUERIES, 32'd11);

    // rst_n while the heaps are full, then a context whose blocks all rank behind every block
    // that was in a heap. An entry left valid over the reset would hold back each insertion
    // and be drained into the result.
    for (int p = 0; p < partition_count; p++) write_register(partition_address(p, P_CONTROL), 32'd1);
    query = '0;
    query[7:0] = 8'sd127;
    resend_after_reset = 1'b0;
    submit_query(BLOCK_TOKENS * blocks, query);
    while (blocks_picked(0) < FULL_HEAP_PICKS) @(posedge clk);
    if (results_done != 11) fail("full heaps: query finished before the reset");
    clock_reset_pulse(CLOCK_RESET_CYCLES);
    submit_query(BLOCK_TOKENS * LATE_RESET_BLOCKS, query);
    wait_results(12);
    resend_after_reset = 1'b1;
    check_register(REG_QUERIES, 32'd1);
  endtask

  // The bounds store must overwrite: appends of -1 then +5 to one channel of a fresh block
  // leave a maximum of +5, and +64 then -128 leave a minimum of -128.
  task automatic test_sram_overwrite();
    localparam int BLOCKS = 320;
    localparam int MAX_BLOCK = 171;
    localparam int MIN_BLOCK = 214;
    localparam int MAX_CHANNEL = 5;
    localparam int MIN_CHANNEL = 9;
    localparam int HIGH_MIN_CHANNEL = 16;
    int high_max [BLOCKS];
    int high_min [BLOCKS];
    int order [BLOCKS_MAX];
    logic [255:0] key;
    logic [255:0] query;
    int rank;

    // 31 blocks above the marked block on each channel, every other block below
    random_permutation(order, BLOCKS);
    rank = 0;
    for (int i = 0; i < BLOCKS; i++) begin
      int b;
      b = order[i];
      high_max[b] = -1;
      high_min[b] = -1;
      if (b == MAX_BLOCK || b == MIN_BLOCK) continue;
      if (rank < 31) high_max[b] = 6 + rank;
      else if (rank >= 40 && rank < 71) high_min[b] = 97 + rank - 40;
      rank++;
    end

    for (int b = 0; b < BLOCKS; b++) begin
      int max_value;
      int min_value;
      max_value = high_max[b] >= 0 ? high_max[b] : data_range(0, 4);
      min_value = high_min[b] >= 0 ? -high_min[b] : data_range(-96, -65);
      for (int j = 0; j < block_tokens; j++) begin
        key = random_key();
        key[8*MAX_CHANNEL +: 8] = 8'(max_value);
        key[8*MIN_CHANNEL +: 8] = 8'(min_value);
        if (b == MAX_BLOCK) key[8*MAX_CHANNEL +: 8] = j == 1 ? 8'sd5 : -8'sd1;
        if (b == MIN_BLOCK) begin
          key[8*MIN_CHANNEL +: 8] = j == 0 ? 8'sd64 : (j == 1 ? -8'sd128 : -8'sd20);
          key[8*MAX_CHANNEL +: 8] = 8'sd0;
        end
        if (b == MAX_BLOCK) key[8*MIN_CHANNEL +: 8] = -8'sd70;
        if (b >= BLOCKS - partition_count)
          for (int c = HIGH_MIN_CHANNEL; c < channel_count; c++) key[8*c +: 8] = 8'sd127;
        append(BLOCK_TOKENS * b + j, key);
      end
    end

    query = '0;
    query[8*MAX_CHANNEL +: 8] = 8'sd127;
    submit_query(BLOCK_TOKENS * BLOCKS, query);
    wait_results(1);
    read_partition_counters("maximum overwrite", 1'b0);

    query = '0;
    query[8*MIN_CHANNEL +: 8] = -8'sd128;
    submit_query(BLOCK_TOKENS * BLOCKS, query);
    wait_results(2);
    read_partition_counters("minimum overwrite", 1'b0);

    // A scan only reads. The last block of each partition, still in its accumulator, has the
    // highest minima on channels 16 to 31, so writing the accumulator during the two scans above
    // would lower every bound of this query.
    query = '0;
    for (int c = HIGH_MIN_CHANNEL; c < channel_count; c++) query[8*c +: 8] = -8'sd64;
    submit_query(BLOCK_TOKENS * BLOCKS, query);
    wait_results(3);
    read_partition_counters("minima after two scans", 1'b0);
  endtask

  // rst_n alone in mid-append traffic, once at a random token and once in the middle of
  // a block. The resend of the last 64 appends then starts inside the block before it,
  // whose best token lies before the resent ones, so only the read and merge of its SRAM
  // words keeps that token in the bound.
  task automatic test_reset_append();
    localparam int BLOCKS = 320;
    localparam int MARKED_BLOCK = 202;
    logic [255:0] query;
    logic [255:0] best_key;
    logic [255:0] worst_key;
    int random_token;
    int marked_token;

    query = random_query();
    for (int c = 0; c < channel_count; c++) begin
      best_key[8*c +: 8] = channel(query, c) < 0 ? 8'h81 : 8'h7F;
      worst_key[8*c +: 8] = channel(query, c) < 0 ? 8'h7F : 8'h81;
    end
    for (int b = 0; b < BLOCKS; b++) begin
      if (b == MARKED_BLOCK) begin
        for (int j = 0; j < block_tokens; j++) append(BLOCK_TOKENS * b + j, j == 2 ? best_key : worst_key);
      end else begin
        append_cluster_block(b, 3);
      end
    end

    random_token = traffic_range(2000, 9000);
    marked_token = BLOCK_TOKENS * (MARKED_BLOCK + 1) + 40;
    while (accepted_tokens <= random_token) @(posedge clk);
    clock_reset_pulse(CLOCK_RESET_CYCLES);
    while (accepted_tokens <= marked_token) @(posedge clk);
    clock_reset_pulse(CLOCK_RESET_CYCLES);

    submit_query(BLOCK_TOKENS * BLOCKS, query);
    wait_results(1);
    read_partition_counters("best token before the reset", 1'b0);
    submit_query(BLOCK_TOKENS * BLOCKS, random_query());
    wait_results(2);
    read_partition_counters("random query after resets", 1'b0);
  endtask

  // A register read raised at the first cfg_clk edge after a reset ends, then STATUS,
  // whose drain-window bit must be set for an access made well inside the window.
  task automatic release_read();
    logic [31:0] value;
    bit aborted;
    real released;
    real started;
    read_register(REG_ID, value, aborted);
    if (!aborted && value !== ID_VALUE) fail($sformatf("ID read after a reset: seen %08h", value));
    released = clock_reset_released_at;
    started = $realtime;
    read_register(REG_STATUS, value, aborted);
    if (!aborted && $realtime < released + period_ns * (FETCH_WINDOW_EDGES - 4) && value[1] !== 1'b1)
      fail($sformatf("STATUS %08h read %0.1f ns after rst_n release: drain window bit clear", value, started - released));
    if (!aborted && started > released + period_ns * (FETCH_WINDOW_EDGES + 4) && value[1] !== 1'b0)
      fail($sformatf("STATUS %08h read %0.1f ns after rst_n release: drain window bit set", value, started - released));
  endtask

  // rst_n mid-query, with the next query waiting at the port through the reset
  task automatic clock_reset_in_query(input string label, input int when, input bit resend);
    int done;
    int accepted;
    longint released;

    resend_after_reset = resend;
    done = results_done;
    accepted = queries_accepted;
    submit_query(BLOCK_TOKENS * 128, random_query());
    while (queries_accepted == accepted) @(posedge clk);
    case (when)
      0: wait_cycles(2);
      1: begin
        while (fabric_queue.size() < 8) @(posedge clk);
        wait_cycles(traffic_range(0, 400));
        while (fabric_queue.size() < 8) @(posedge clk);
      end
      default: while (results_done == done && result_index < 3) @(posedge clk);
    endcase
    if (results_done != done) begin
      fail($sformatf("%s: query finished before the reset", label));
      return;
    end
    $display("%s: rst_n with %0d beats in the fabric, %0d result words sent", label, fabric_queue.size(), result_index);

    accepted = queries_accepted;
    fork
      clock_reset_pulse(CLOCK_RESET_CYCLES);
      begin
        wait (rst_n === 1'b0);
        submit_query(BLOCK_TOKENS * 128, random_query());
        wait (rst_n === 1'b1);
        release_read();
      end
    join
    released = last_release_cycle;
    while (queries_accepted == accepted) @(posedge clk);
    if (!resend && last_accept_cycle - released > longint'(READY_EDGES + 1))
      fail($sformatf("%s: query waiting at the port taken %0d edges after rst_n release", label, last_accept_cycle - released + 1));
    wait_results(done + 1);
    check_register(REG_ID, ID_VALUE);
    resend_after_reset = 1'b1;
  endtask

  task automatic test_reset_query();
    int done;

    for (int b = 0; b < 128; b++) append_cluster_block(b, 4);
    submit_query(BLOCK_TOKENS * 128, random_query());
    wait_results(1);

    // Every append was written before the first query, so the resend can be left out
    // to put a query in the first cycle after the reset.
    clock_reset_in_query("right after acceptance", 0, 1'b0);
    clock_reset_in_query("beats outstanding", 1, 1'b0);
    clock_reset_in_query("beats outstanding, appends resent", 1, 1'b1);
    clock_reset_in_query("result words streaming", 2, 1'b0);

    // cfg_rst_n alone leaves a running query alone
    done = results_done;
    submit_query(BLOCK_TOKENS * 128, random_query());
    wait_cycles(200);
    fork
      config_reset_pulse(CONFIG_RESET_CYCLES);
      begin
        wait (cfg_rst_n === 1'b0);
        wait (cfg_rst_n === 1'b1);
        release_read();
      end
    join
    if (results_done != done) fail("query ended during cfg_rst_n before its time");
    wait_results(done + 1);

    // both resets together mid-query, each at its minimum length
    done = results_done;
    resend_after_reset = 1'b0;
    submit_query(BLOCK_TOKENS * 128, random_query());
    while (fabric_queue.size() < 8) @(posedge clk);
    fork
      begin
        #(config_period_ns * traffic_fraction());
        clear_of_edges();
        fork
          begin
            rst_n = 1'b0;
            #(period_ns * CLOCK_RESET_CYCLES);
            set_clock_reset(1'b1);
          end
          begin
            cfg_rst_n = 1'b0;
            #(config_period_ns * CONFIG_RESET_CYCLES);
            set_config_reset(1'b1);
          end
        join
      end
      begin
        wait (rst_n === 1'b0);
        submit_query(BLOCK_TOKENS * 128, random_query());
        wait (cfg_rst_n === 1'b1);
        release_read();
      end
    join
    wait_results(done + 1);
    resend_after_reset = 1'b1;
    check_register(REG_QUERIES, 32'd1);
    check_register(REG_SCRATCH, 32'd0);
  endtask

  // rst_n, cfg_rst_n or both at every cycle offset of a register transfer
  typedef enum int {CLOCK_ONLY, CONFIG_ONLY, BOTH_RESETS} reset_kind_t;

  task automatic register_reset_case(input reset_kind_t kind, input int offset, input bit write);
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] value;
    logic [9:0] address;
    logic [31:0] expected;
    access_outcome_t outcome;
    answer_t answer;
    bit aborted;
    string what;

    previous = random_register_value();
    written = random_register_value();
    write_register(REG_SCRATCH, previous);
    address = write ? REG_SCRATCH : (offset % 4 == 1 ? REG_ID : REG_SCRATCH);
    expected = address == REG_ID ? ID_VALUE : previous;
    what = $sformatf("%s %03h with %s %0d edges in", write ? "write of" : "read of", address,
                     kind == CLOCK_ONLY ? "rst_n" : (kind == CONFIG_ONLY ? "cfg_rst_n" : "both resets"), offset);

    fork
      register_access(write, address, written, value, outcome, answer);
      begin
        wait (reg_req === 1'b1);
        if (kind == CLOCK_ONLY) begin
          repeat (offset) @(posedge clk);
          #(period_ns * (offset == 0 ? 0.05 : traffic_fraction()));
          set_clock_reset(1'b0);
          #(period_ns * CLOCK_RESET_CYCLES);
          set_clock_reset(1'b1);
        end else begin
          repeat (offset) @(posedge cfg_clk);
          #(config_period_ns * (offset == 0 ? 0.05 : traffic_fraction()));
          clear_of_edges();
          fork
            begin
              cfg_rst_n = 1'b0;
              #(config_period_ns * CONFIG_RESET_CYCLES);
              set_config_reset(1'b1);
            end
            if (kind == BOTH_RESETS) begin
              rst_n = 1'b0;
              #(period_ns * CLOCK_RESET_CYCLES);
              set_clock_reset(1'b1);
            end
          join
        end
      end
    join

    // outcome of the interrupted transfer
    judge_answer(what, value, outcome, answer, write, aborted);
    case (kind)
      CLOCK_ONLY: begin
        if (outcome != ACCESS_DONE) fail($sformatf("%s: not completed", what));
        else if (offset <= 1 && value !== ABORT_VALUE)
          fail($sformatf("%s: the access cannot have been made, expected the abort value, seen %08h", what, value));
        else if (!write && !aborted && value !== expected)
          fail($sformatf("%s: expected %08h or the abort value, seen %08h", what, expected, value));
      end
      CONFIG_ONLY: begin
        if (!write && outcome == ACCESS_DONE && value !== expected)
          fail($sformatf("%s: completed with %08h, expected %08h", what, value, expected));
        if (write) begin
          if (outcome == ACCESS_DONE) begin
            scratch_model = written;
          end else begin
            scratch_model = previous;
            scratch_alternative = written;
            scratch_uncertain = 1'b1;
          end
        end
      end
      default: ;
    endcase

    // an access made once, and never answered by a late acknowledge
    check_scratch();
    written = random_register_value();
    write_register(REG_SCRATCH, written);
    check_scratch();
    check_register(REG_ID, ID_VALUE);
    check_register(REG_STATUS + 10'd4, 32'd0);
    check_scratch();
  endtask

  task automatic test_reset_register();
    longint started;
    int transfer_clock;
    int transfer_config;
    logic [31:0] value;
    bit aborted;
    int aborts;
    int context_blocks;

    context_blocks = 3 * partition_count;
    wait_cycles(200);
    started = cycle;
    check_register(REG_ID, ID_VALUE);
    transfer_clock = int'(cycle - started);
    transfer_config = int'(real'(transfer_clock) * period_ns / config_period_ns) + 1;
    $display("register transfer: %0d clk cycles, %0d cfg_clk cycles", transfer_clock, transfer_config);

    aborts = register_aborts_seen;
    for (int offset = 0; offset <= transfer_clock + 4; offset++) register_reset_case(CLOCK_ONLY, offset, offset % 2 == 0);
    if (register_aborts_seen == aborts) fail("rst_n during register transfers never gave the abort value");
    for (int offset = 0; offset <= transfer_config + 2; offset++) register_reset_case(CONFIG_ONLY, offset, offset % 3 != 1);
    for (int offset = 0; offset <= transfer_config + 2; offset++) register_reset_case(BOTH_RESETS, offset, offset % 2 == 0);

    // a request raised while rst_n is asserted gets the abort value
    fork
      clock_reset_pulse(CLOCK_RESET_CYCLES);
      begin
        wait (rst_n === 1'b0);
        repeat (3) @(posedge cfg_clk);
        read_register(REG_ID, value, aborted);
      end
    join
    check_register(REG_ID, ID_VALUE);

    // reads taken up at the third, fourth and fifth cfg_clk edge after rst_n rises, the
    // last two on either side of the end of the abort span
    for (int edge_index = 0; edge_index < 3; edge_index++) begin
      fork
        clock_reset_pulse(CLOCK_RESET_CYCLES);
        begin
          wait (rst_n === 1'b0);
          wait (rst_n === 1'b1);
          repeat (edge_index) @(posedge cfg_clk);
          check_register(REG_ID, ID_VALUE);
        end
      join
    end

    // an access at every port in the first cycle after each reset ends
    for (int i = 0; i < release_cases; i++) begin
      logic [255:0] query;
      query = random_query();
      if (i == 0) for (int b = 0; b < context_blocks; b++) append_cluster_block(b, 2);
      wait_idle();
      fork
        if (i % 3 == 0) clock_reset_pulse(CLOCK_RESET_CYCLES);
        else if (i % 3 == 1) config_reset_pulse(CONFIG_RESET_CYCLES);
        else begin
          fork
            clock_reset_pulse(CLOCK_RESET_CYCLES);
            config_reset_pulse(CONFIG_RESET_CYCLES);
          join
        end
        begin
          wait (rst_n === 1'b0 || cfg_rst_n === 1'b0);
          submit_query(BLOCK_TOKENS * context_blocks - 7 * i, query);
          wait (rst_n === 1'b1 && cfg_rst_n === 1'b1);
          release_read();
        end
      join
      wait_idle();
      check_register(REG_ID, ID_VALUE);
    end
    check_register(REG_QUERIES, 32'(queries_since_reset));
  endtask

  task automatic test_registers();
    logic [31:0] value;
    bit aborted;
    int context_blocks;

    wait_cycles(300);
    check_register(REG_ID, ID_VALUE);
    check_register(REG_STATUS, 32'd0);
    check_register(REG_QUERIES, 32'd0);
    check_register(REG_LAST_CYCLES, 32'd0);
    check_register(REG_SCRATCH, 32'd0);

    // scratch register
    for (int bit_index = 0; bit_index < register_bits; bit_index++) begin
      write_register(REG_SCRATCH, 32'd1 << bit_index);
      check_scratch();
    end
    for (int i = 0; i < mask_words; i++) begin
      write_register(REG_SCRATCH, random_register_value());
      check_scratch();
    end

    // read-only and unused addresses
    write_register(REG_ID, 32'hFFFF_FFFF);
    write_register(REG_QUERIES, 32'hFFFF_FFFF);
    write_register(REG_LAST_CYCLES, 32'hFFFF_FFFF);
    write_register(10'h005, 32'hFFFF_FFFF);
    write_register(10'h1FF, 32'hFFFF_FFFF);
    check_register(REG_ID, ID_VALUE);
    check_register(REG_QUERIES, 32'd0);
    check_register(REG_LAST_CYCLES, 32'd0);
    check_register(10'h005, 32'd0);
    check_register(10'h1FF, 32'd0);
    check_register(10'h100, 32'd0);
    check_scratch();

    // partition windows
    for (int p = 0; p < partition_count; p++) begin
      check_register(partition_address(p, P_CONTROL), 32'd0);
      write_register(partition_address(p, P_CONTROL), 32'd1);
      for (int m = 0; m < mask_words; m++) write_register(partition_address(p, P_MASK + m), 32'hFFFF_FFFF);
      write_register(partition_address(p, P_SCORED), 32'hFFFF_FFFF);
    end
    for (int p = 0; p < partition_count; p++) begin
      check_register(partition_address(p, P_CONTROL), 32'd1);
      check_register(partition_address(p, P_SCORED), 32'd0);
      check_register(partition_address(p, P_PRUNED), 32'd0);
      check_register(partition_address(p, P_ABANDONED), 32'd0);
      for (int m = 0; m < mask_words; m++) check_register(partition_address(p, P_MASK + m), 32'd0);
      check_register(partition_address(p, 4), 32'd0);
      check_register(partition_address(p, 63), 32'd0);
      write_register(partition_address(p, P_CONTROL), 32'd0);
      check_register(partition_address(p, P_CONTROL), 32'd0);
    end

    // a query with fewer than 32 blocks a partition scores every block
    context_blocks = 8 * partition_count;
    for (int b = 0; b < context_blocks; b++) append_cluster_block(b, 5);
    submit_query(BLOCK_TOKENS * context_blocks, random_query());
    while (expected_counts.size() == 0) @(posedge clk);
    wait_cycles(20);
    read_register(REG_STATUS, value, aborted);
    if (expected_counts.size() != 0 && value[0] !== 1'b1) fail($sformatf("STATUS %08h while a query runs", value));
    wait_results(1);
    wait_cycles(20);
    check_register(REG_STATUS, 32'd0);
    check_register(REG_QUERIES, 32'd1);
    check_register(REG_LAST_CYCLES, 32'(last_query_cycles));
    read_partition_counters("64 blocks", 1'b1);

    // prune_disable in one partition only, and a second query waiting in the intake
    write_register(partition_address(3, P_CONTROL), 32'd1);
    submit_query(BLOCK_TOKENS * context_blocks - 30, random_query());
    submit_query(BLOCK_TOKENS * context_blocks - 30, random_query());
    while (queries_accepted < 3) @(posedge clk);
    wait_cycles(20);
    read_register(REG_STATUS, value, aborted);
    if (results_done == 1 && value !== 32'd5) fail($sformatf("STATUS %08h with a query running and one waiting", value));
    wait_results(3);
    check_register(REG_QUERIES, 32'd3);
    check_register(REG_LAST_CYCLES, 32'(last_query_cycles));
    read_partition_counters("prune_disable in partition 3", 1'b1);

    // rst_n clears the clk-side registers
    clock_reset_pulse(CLOCK_RESET_CYCLES);
    wait_cycles(200);
    check_register(REG_SCRATCH, 32'd0);
    check_register(REG_QUERIES, 32'd0);
    check_register(REG_LAST_CYCLES, 32'd0);
    check_register(partition_address(3, P_CONTROL), 32'd0);
    check_register(partition_address(3, P_SCORED), 32'd0);
    check_register(REG_ID, ID_VALUE);
  endtask

  task automatic test_stalls();
    int blocks;
    logic [31:0] value;
    bit aborted;
    bit traffic_done;

    blocks = 264;
    proj_gap_percent = 20;
    request_stall_percent = 30;
    result_stall_percent = 40;
    fabric_latency_random = 1'b1;
    idle_noise = 1'b1;
    for (int b = 0; b < blocks; b++) append_cluster_block(b, traffic_range(0, 6));
    submit_query(BLOCK_TOKENS * blocks, random_query());
    submit_query(BLOCK_TOKENS * blocks - 1000, random_query());
    submit_query(BLOCK_TOKENS * blocks, random_query());
    traffic_done = 1'b0;
    fork
      begin
        wait_results(3);
        traffic_done = 1'b1;
      end
      while (!traffic_done) begin
        write_register(REG_SCRATCH, random_register_value());
        check_scratch();
        check_register(REG_ID, ID_VALUE);
        read_register(partition_address(traffic_range(0, 7), P_SCORED), value, aborted);
      end
    join
    read_partition_counters("stalls", 1'b0);
    check_register(REG_QUERIES, 32'd3);
  endtask

  // On channels 0 to 7 every block of partition 0 scores above every other block's bound, and
  // the other partitions' bounds lie far above their scores. Once partition 0 has filled its heap,
  // only the global threshold stops the others from scoring all of their blocks. Channels 16 to
  // 23 do the same with partition 5 and channels 24 to 31 with partition 4, whose heap then
  // holds the whole result. On channels 8 to 15 the tokens of a block are equal and the
  // bounds lie within a few units of each other, so the pick order at the fetch port shows ties
  // and near ties.
  task automatic test_selection();
    localparam int LOCAL_BLOCKS = 48;
    int blocks;
    int level [BLOCKS_MAX];
    logic [255:0] key;
    logic [255:0] query;

    blocks = partition_count * LOCAL_BLOCKS;
    random_permutation(level, LOCAL_BLOCKS);
    for (int b = 0; b < blocks; b++) begin
      int high;
      int low;
      int close [8];
      high = data_range(40, 75);
      low = data_range(-100, -60);
      for (int c = 0; c < 8; c++) close[c] = data_range(20, 23);
      for (int j = 0; j < block_tokens; j++) begin
        key = random_key();
        for (int c = 0; c < 8; c++) begin
          if (b % partition_count == 0) key[8*c +: 8] = 8'(80 + level[b / partition_count]);
          else key[8*c +: 8] = 8'(c == j % 8 ? high : low);
          key[8*(c + 8) +: 8] = 8'(close[c]);
          if (b % partition_count == 5) key[8*(c + 16) +: 8] = 8'(80 + level[b / partition_count]);
          else key[8*(c + 16) +: 8] = 8'(c == (j + 3) % 8 ? high : low);
          if (b % partition_count == 4) key[8*(c + 24) +: 8] = 8'(80 + level[b / partition_count]);
          else key[8*(c + 24) +: 8] = 8'(c == (j + 5) % 8 ? high : low);
        end
        append(BLOCK_TOKENS * b + j, key);
      end
    end

    // shared threshold
    query = '0;
    for (int c = 0; c < 8; c++) query[8*c +: 8] = 8'sd64;
    submit_query(BLOCK_TOKENS * blocks, query);
    wait_results(1);
    read_partition_counters("threshold from partition 0", 1'b0);
    check_scored_limit("threshold from partition 0");

    query = '0;
    for (int c = 16; c < 24; c++) query[8*c +: 8] = 8'sd64;
    submit_query(BLOCK_TOKENS * blocks, query);
    wait_results(2);
    read_partition_counters("threshold from partition 5", 1'b0);
    check_scored_limit("threshold from partition 5");

    query = '0;
    for (int c = 24; c < 32; c++) query[8*c +: 8] = 8'sd64;
    submit_query(BLOCK_TOKENS * blocks, query);
    wait_results(3);
    read_partition_counters("threshold from partition 4", 1'b0);
    check_scored_limit("threshold from partition 4");

    // close bounds, all maxima and then half minima
    query = '0;
    for (int c = 8; c < 16; c++) query[8*c +: 8] = 8'sd32;
    submit_query(BLOCK_TOKENS * blocks, query);
    for (int c = 12; c < 16; c++) query[8*c +: 8] = -8'sd32;
    submit_query(BLOCK_TOKENS * blocks, query);
    wait_results(5);
    read_partition_counters("close bounds", 1'b0);
  endtask

  // Channels 0 and 1: partition 0 holds 36 blocks whose tokens alternate (100, 0) and (0, 100),
  // bound 400 and score 200, and block 64 (local 8) with every token (70, 70), bound and score
  // 280. Block 64 is picked after the 36 others, once the root of 200 has formed. Its bound has
  // bit 8 set and lies less than 256 above that root.
  // Channels 4 and 5: partition 5 holds five blocks of equal tokens with bounds 397 to 399 and
  // then block 45, whose bound of 400 comes from its first token's odd channel 4 value alone.
  // Channels 24 to 31: only partition 7's blocks score above zero, all equally. Once its heap is
  // full the others are pruned, while its own blocks tie with its root and are kept. Its last
  // blocks are fetched alone with a varying fabric latency, so its beats arrive back to back and
  // queue in the key buffer.
  // Channels 8 to 11 and 12 to 15: only partitions 1 and 3 have non-zero keys there, a
  // different level for each of their 36 blocks, so each in turn holds the whole result and
  // every score that its heap keeps appears in a result word.
  task automatic test_bounds();
    localparam int LOCAL_BLOCKS = 37;
    localparam int LATE_BLOCK = 64;
    localparam int FIRST_TOKEN_BLOCK = 45;
    int blocks;
    int channel5 [5];
    int level [BLOCKS_MAX];
    logic [255:0] key;
    logic [255:0] query;

    channel5 = '{3, 2, 1, 3, 2};
    random_permutation(level, LOCAL_BLOCKS);
    blocks = partition_count * (LOCAL_BLOCKS - 1) + 1;
    for (int b = 0; b < blocks; b++) begin
      for (int j = 0; j < block_tokens; j++) begin
        key = '0;
        if (b == LATE_BLOCK) begin
          key[7:0] = 8'sd70;
          key[15:8] = 8'sd70;
        end else if (b % partition_count == 0) begin
          key[7:0] = j % 2 == 0 ? 8'sd100 : 8'sd0;
          key[15:8] = j % 2 == 0 ? 8'sd0 : 8'sd100;
        end else if (b == FIRST_TOKEN_BLOCK) begin
          key[39:32] = j == 0 ? 8'sd101 : -8'sd100;
        end else if (b % partition_count == 5 && b < FIRST_TOKEN_BLOCK) begin
          key[39:32] = 8'sd100;
          key[47:40] = 8'(channel5[b / partition_count]);
        end
        if (b % partition_count == 7) key[255:192] = {8{8'sd20}};
        if (b % partition_count == 1) key[95:64] = {4{8'(30 + level[b / partition_count])}};
        if (b % partition_count == 3) key[127:96] = {4{8'(30 + level[b / partition_count])}};
        append(BLOCK_TOKENS * b + j, key);
      end
    end

    query = '0;
    query[7:0] = 8'sd64;
    query[15:8] = 8'sd64;
    submit_query(BLOCK_TOKENS * blocks, query);
    wait_results(1);
    read_partition_counters("root of 200", 1'b0);

    query = '0;
    query[39:32] = 8'sd127;
    query[47:40] = 8'sd32;
    submit_query(BLOCK_TOKENS * blocks, query);
    wait_results(2);
    read_partition_counters("first token maximum", 1'b0);

    fabric_latency_random = 1'b1;
    query = '0;
    for (int c = 24; c < 32; c++) query[8*c +: 8] = 8'sd64;
    submit_query(BLOCK_TOKENS * blocks, query);
    wait_results(3);
    read_partition_counters("partition 7 alone", 1'b0);

    query = '0;
    for (int c = 8; c < 12; c++) query[8*c +: 8] = 8'sd64;
    submit_query(BLOCK_TOKENS * blocks, query);
    query = '0;
    for (int c = 12; c < 16; c++) query[8*c +: 8] = 8'sd64;
    submit_query(BLOCK_TOKENS * blocks, query);
    wait_results(5);
    read_partition_counters("partition 3 alone", 1'b0);
    check_scored_limit("partition 3 alone");
  endtask

  // The slice starts in whatever state the simulator gives it. rst_n alone clears the clk
  // domain while the cfg_clk domain keeps its start state, and cfg_rst_n alone then clears
  // the register port during a query. Both together follow in mid-query, with a query
  // waiting at the port. Every reset lasts exactly its minimum length.
  task automatic test_random_start();
    int done;

    for (int t = 0; t < 1000; t++) append(t, random_key());
    submit_query(1000, random_query());
    wait_results(1);

    // cfg_rst_n alone
    done = results_done;
    submit_query(1000, random_query());
    wait_cycles(20);
    @(posedge cfg_clk);
    #(config_period_ns * traffic_fraction());
    clear_of_edges();
    reset_from_any_state(1'b0, 1'b1);
    if (results_done != done) fail("query ended during cfg_rst_n before its time");
    wait_results(done + 1);
    check_register(REG_STATUS, 32'd0);
    check_register(REG_QUERIES, 32'd2);
    check_register(REG_SCRATCH, 32'd0);
    write_register(REG_SCRATCH, 32'h5A5A_0F0F);
    check_scratch();

    // both resets together
    done = results_done;
    random_reset_inputs = 1'b0;
    resend_after_reset = 1'b0;
    submit_query(1000, random_query());
    while (fabric_queue.size() < 8) @(posedge clk);
    fork
      begin
        #(period_ns * traffic_fraction());
        clear_of_edges();
        reset_from_any_state(1'b1, 1'b1);
      end
      begin
        wait (rst_n === 1'b0);
        submit_query(1000, random_query());
      end
    join
    wait_results(done + 1);
    resend_after_reset = 1'b1;
    check_register(REG_QUERIES, 32'd1);
    check_register(REG_SCRATCH, 32'd0);
    read_partition_counters("after a random start", 1'b1);
  endtask

  // clocks, with their edge times and a count of cfg_clk edges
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
    config_phase = 0.5 + 4.0 * real'((phase_seed * 7919 + 3) % 1000) / 1000.0;
    #(config_phase);
    forever begin
      #(config_period_ns / 2.0);
      config_edges++;
      config_last_edge = $realtime;
      cfg_clk = 1'b1;
      #(config_period_ns / 2.0);
      cfg_clk = 1'b0;
    end
  end

  always @(posedge rst_n) release_config_edges = config_edges;
  always @(posedge cfg_rst_n) config_release_edges = config_edges;

  // watchdog
  initial begin
    #(1);
    #(watchdog_ns);
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // main sequence
  initial begin
    channel_count = CHANNELS;
    block_tokens = BLOCK_TOKENS;
    partition_count = PARTITIONS;
    score_channels = 24;
    mask_words = 8;
    register_bits = 32;
    release_cases = 16;
    result_words = RESULT_WORDS;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    keep_going = $test$plusargs("keep_going");
    data_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    traffic_state = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) << 20);
    for (int p = 0; p < partition_count; p++) control_model[p] = 1'b0;
    case (test_name)
      "workload": watchdog_ns = 500000.0 * period_ns;
      "queries", "stalls": watchdog_ns = 300000.0 * period_ns;
      default: watchdog_ns = 150000.0 * period_ns;
    endcase
    random_reset_inputs = test_name == "random_start";
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    initial_resets();
    case (test_name)
      "workload": test_workload();
      "short_contexts": test_short_contexts();
      "queries": test_queries();
      "sram_overwrite": test_sram_overwrite();
      "reset_append": test_reset_append();
      "reset_query": test_reset_query();
      "reset_register": test_reset_register();
      "registers": test_registers();
      "stalls": test_stalls();
      "random_start": test_random_start();
      "selection": test_selection();
      "bounds": test_bounds();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_commands_sent();
    wait_cycles(50);
    if (expected_counts.size() != 0) fail($sformatf("%0d results never arrived", expected_counts.size()));
    if (fabric_queue.size() != 0) fail($sformatf("%0d fetched beats never taken", fabric_queue.size()));
    $display("%0d queries, %0d result sets, %0d register accesses (%0d aborted), %0d beats, %0d cycles",
             queries_accepted, results_done, register_accesses, register_aborts_seen, beats_delivered, cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches, first: %s", failures, first_failure);
    $finish;
  end

endmodule
