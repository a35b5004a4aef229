--- a/rtl/partition_regs.sv
+++ b/rtl/partition_regs.sv
@@ -1,7 +1,8 @@
-// Partition register window: prune control and the per-query block counters
+// Partition register window: prune control, the per-query block counters and the block mask's load copy
 module partition_regs (
   input  logic        clk,
   input  logic        rst,
+  input  logic        scan_en,
   input  logic        access_valid,
   input  logic        access_write,
   input  logic [5:0]  access_addr,
@@ -11,6 +12,7 @@
   input  logic [3:0]  pruned_add,
   input  logic [1:0]  abandoned_add,
   output logic        prune_disable,
+  output logic [255:0] mask_load,
   output logic        read_valid,
   output logic [31:0] read_data
 );
@@ -19,6 +21,7 @@
   localparam logic [5:0] ADDR_SCORED = 6'h01;
   localparam logic [5:0] ADDR_PRUNED = 6'h02;
   localparam logic [5:0] ADDR_ABANDONED = 6'h03;
+  localparam logic [2:0] ADDR_MASK_PAGE = 3'b001;
 
   logic [31:0] scored;
   logic [31:0] pruned;
@@ -33,6 +36,36 @@
     end
   end
 
+  // Mask load copy
+  // Each word sits behind its own gate, opened by a write to the word. The
+  // reset is synchronous, so every gate is held open while the partition is
+  // in reset, and the words come out of reset all ones.
+  for (genvar w = 0; w < 8; w++) begin : g_mask
+    logic        mask_clk;
+    logic        mask_write;
+    logic [31:0] mask_word;
+
+    assign mask_write = access_valid & access_write & (access_addr == {ADDR_MASK_PAGE, 3'(w)});
+
+    clock_gate u_gate (
+      .clk      (clk),
+      .enable   (mask_write),
+      .force_on (rst),
+      .scan_en  (scan_en),
+      .gclk     (mask_clk)
+    );
+
+    always_ff @(posedge mask_clk) begin
+      if (rst) begin
+        mask_word <= 32'hFFFF_FFFF;
+      end else begin
+        mask_word <= access_wdata;
+      end
+    end
+
+    assign mask_load[32 * w +: 32] = mask_word;
+  end
+
   // Counters
   always_ff @(posedge clk) begin
     if (rst | clear) begin
@@ -46,7 +79,7 @@
     end
   end
 
-  // Read data; the mask words of the final drop read zero here
+  // Read data
   always_ff @(posedge clk) begin
     if (rst) begin
       read_valid <= 1'b0;
@@ -59,7 +92,7 @@
           ADDR_SCORED: read_data <= scored;
           ADDR_PRUNED: read_data <= pruned;
           ADDR_ABANDONED: read_data <= abandoned;
-          default: read_data <= 32'd0;
+          default: read_data <= (access_addr[5:3] == ADDR_MASK_PAGE) ? mask_load[32 * access_addr[2:0] +: 32] : 32'd0;
         endcase
       end
     end
--- a/rtl/partition_ctrl.sv
+++ b/rtl/partition_ctrl.sv
@@ -1,12 +1,14 @@
 // Command intake and query sequencing of one partition. Commands wait in a four-entry FIFO, whose
 // freed entries are returned to the top as credits, and are taken in order into a command register
-// that also holds the query for the whole of its run. A query clears the bound table, heap and
-// counters, starts the bound scan, and is done once the scan is complete, a whole selector pass
+// that also holds the query for the whole of its run. A query takes the block mask into a running
+// copy, keeps only its allowed blocks in the context for the bound scan, and hands the protected
+// newest block straight to the key fetch. It is done once the scan is complete, a whole selector pass
 // has found nothing to take, and no block is left in flight; the heap then drains best first under
 // drain credits, followed by the end marker.
 module partition_ctrl (
   input  logic         clk,
   input  logic         rst,
+  input  logic         scan_en,
   input  logic [2:0]   part_id,
   input  logic         cmd_valid,
   input  logic         cmd_kind,
@@ -20,11 +22,17 @@
   input  logic         append_accept,
   input  logic         store_idle,
   input  logic         prune_disable,
+  input  logic [255:0] mask_load,
   input  logic         thr_valid_in,
   input  logic         thr_seq_in,
   output logic         query_start,
-  output logic [8:0]   local_blocks,
   output logic         query_seq,
+  output logic [255:0] scan_bits,
+  output logic         scan_none,
+  input  logic         read_clear,
+  input  logic [7:0]   read_index,
+  output logic         protect_pick,
+  output logic [7:0]   protect_index,
   output logic         search_enable,
   output logic         prune_enable,
   output logic         thr_valid,
@@ -74,6 +82,14 @@
   logic [12:0]  owned_span;
   logic [7:0]   owned_groups;
   logic [8:0]   blocks_owned;
+  logic [8:0]   local_blocks;
+
+  // Running mask
+  logic         running_clk;
+  logic [255:0] running;
+  logic [255:0] running_limited;
+  logic         protect_valid;
+  logic [10:0]  protect_global;
 
   // Appends of other partitions are dropped here and return no credit
   assign enqueue = cmd_valid & (cmd_kind | (cmd_index[8:6] == part_id));
@@ -129,6 +145,61 @@
   assign owned_groups = 8'(owned_span >> 3);
   assign blocks_owned = (context_blocks > 13'(part_id)) ? 9'(owned_groups) + 9'd1 : 9'd0;
 
+  // Protected block: the last local block in the context, when it is one of the context's newest
+  // four and its mask bit is set. The sum is formed on 13 bits, because nb reaches 2,048.
+  assign protect_global = {owned_groups, part_id};
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      protect_valid <= 1'b0;
+    end else if (query_begin) begin
+      protect_valid <= (context_blocks > 13'(part_id)) & (13'(protect_global) + 13'd4 >= context_blocks)
+                       & mask_load[owned_groups];
+    end
+    if (query_begin) begin
+      protect_index <= owned_groups;
+    end
+  end
+
+  assign protect_pick = query_start & protect_valid;
+
+  // Running copy of the mask, also the list of blocks that the scan has still to read. It takes the
+  // load copy at the start edge, loses the blocks beyond the context and the protected block at the
+  // next edge, and loses each block as the scan reads it.
+  always_comb begin
+    for (int i = 0; i < 256; i++) begin
+      running_limited[i] = running[i] & (9'(i) < local_blocks) & !(protect_valid & (protect_index == 8'(i)));
+    end
+  end
+
+  assign scan_none = running_limited == 256'd0;
+
+  clock_gate u_gate_running (
+    .clk      (clk),
+    .enable   (query_begin | query_start | read_clear),
+    .force_on (rst),
+    .scan_en  (scan_en),
+    .gclk     (running_clk)
+  );
+
+  always_ff @(posedge running_clk) begin
+    if (rst) begin
+      running <= '1;
+    end else if (query_begin) begin
+      running <= mask_load;
+    end else if (query_start) begin
+      running <= running_limited;
+    end else begin
+      for (int i = 0; i < 256; i++) begin
+        if (read_index == 8'(i)) begin
+          running[i] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  assign scan_bits = running;
+
   // Query sequencing
   assign done_now = (state == RUN) & !query_start & search_idle & fetch_idle & !scorer_busy;
 
--- a/rtl/bounds_store.sv
+++ b/rtl/bounds_store.sv
@@ -2,8 +2,8 @@
 // is accumulated in flops and written through to all four SRAMs on every append. An append that
 // continues a block the accumulator does not hold (after a reset, say) first reads the block's words
 // and merges them, because the SRAMs keep their contents through a reset. A query scan reads one
-// block every four cycles for the bound scorer, in bit-reversed order of the local index, so that the
-// blocks read early are spread over the whole context.
+// allowed block every four cycles for the bound scorer, in bit-reversed order of the local index, each
+// found by a two-stage find-first over the running mask, whose bit it then clears.
 module bounds_store (
   input  logic         clk,
   input  logic         rst,
@@ -12,7 +12,10 @@
   input  logic [255:0] append_key,
   output logic         append_accept,
   input  logic         scan_start,
-  input  logic [8:0]   scan_count,
+  input  logic [255:0] scan_bits,
+  input  logic         scan_none,
+  output logic         read_clear,
+  output logic [7:0]   read_index,
   output logic         idle,
   output logic         word_valid,
   output logic [7:0]   word_index,
@@ -30,16 +33,17 @@
 
   // Scan
   logic         scan_active;
-  logic [7:0]   scan_position;
-  logic [7:0]   scan_step;
-  logic [8:0]   scan_left;
-  logic [7:0]   scan_index;
   logic [1:0]   scan_phase;
   logic         scan_read;
-  logic [7:0]   step_start;
-  logic [7:0]   next_near;
-  logic [7:0]   next_far;
-  logic [7:0]   next_position;
+
+  // Find-first: each quarter's lowest set bit, then the lowest quarter
+  logic [255:0] scan_order;
+  logic [3:0]   quarter_any;
+  logic [3:0]   quarter_more;
+  logic [5:0]   quarter_first [4];
+  logic [1:0]   first_quarter;
+  logic [7:0]   first_index;
+  logic         first_more;
 
   logic [7:0]   append_index;
   logic         append_first;
@@ -106,57 +110,86 @@
     end
   end
 
-  // Scan order
-  // Position c reads local index bitrev(c). With k bits enough for the block
-  // count, the position steps by 2^(8-k), so the indices read are bitrev_k of
-  // 0, 1, 2 and so on. Every even multiple of the step gives an index below
-  // 2^(k-1), which is in the context, so at most one step is skipped and the
-  // skip costs no cycle. A single block (k = 0) needs no step and gets 0.
+  // Find-first over the running mask, registered after each stage. A read
+  // clears its bit at the read edge, so the result for the next block is
+  // ready two cycles later, within the block's four cycles.
   function automatic logic [7:0] reversed (input logic [7:0] value);
     for (int b = 0; b < 8; b++) begin
       reversed[b] = value[7 - b];
     end
   endfunction
 
+  // Position c of the search holds the bit of local index bitrev(c)
   always_comb begin
-    logic [7:0] last;
-    last = 8'(scan_count - 9'd1);
-    step_start = 8'd0;
-    for (int b = 0; b < 8; b++) begin
-      if (last[b]) begin
-        step_start = 8'd128 >> b;
-      end
+    for (int c = 0; c < 256; c++) begin
+      scan_order[c] = scan_bits[reversed(8'(c))];
     end
   end
 
-  assign scan_index = reversed(scan_position);
-  assign next_near = scan_position + scan_step;
-  assign next_far = scan_position + {scan_step[6:0], 1'b0};
-  // The block count holds for the whole query, so it is not copied here
-  assign next_position = ({1'b0, reversed(next_near)} < scan_count) ? next_near : next_far;
+  function automatic logic [5:0] lowest_set (input logic [63:0] bits);
+    logic [31:0] half32;
+    logic [15:0] half16;
+    logic [7:0]  half8;
+    logic [3:0]  half4;
+    lowest_set[5] = bits[31:0] == 32'd0;
+    half32 = lowest_set[5] ? bits[63:32] : bits[31:0];
+    lowest_set[4] = half32[15:0] == 16'd0;
+    half16 = lowest_set[4] ? half32[31:16] : half32[15:0];
+    lowest_set[3] = half16[7:0] == 8'd0;
+    half8 = lowest_set[3] ? half16[15:8] : half16[7:0];
+    lowest_set[2] = half8[3:0] == 4'd0;
+    half4 = lowest_set[2] ? half8[7:4] : half8[3:0];
+    lowest_set[1] = half4[1:0] == 2'd0;
+    lowest_set[0] = lowest_set[1] ? !half4[2] : !half4[0];
+  endfunction
 
-  // Scan reads, one block every four cycles
+  always_ff @(posedge clk) begin
+    for (int q = 0; q < 4; q++) begin
+      logic [63:0] bits;
+      bits = scan_order[64 * q +: 64];
+      quarter_any[q] <= bits != 64'd0;
+      quarter_more[q] <= (bits & (bits - 64'd1)) != 64'd0;
+      quarter_first[q] <= lowest_set(bits);
+    end
+  end
+
+  always_comb begin
+    if (quarter_any[0]) begin
+      first_quarter = 2'd0;
+    end else if (quarter_any[1]) begin
+      first_quarter = 2'd1;
+    end else if (quarter_any[2]) begin
+      first_quarter = 2'd2;
+    end else begin
+      first_quarter = 2'd3;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    first_index <= reversed({first_quarter, quarter_first[first_quarter]});
+    first_more <= quarter_more[first_quarter] | ((quarter_any & (quarter_any - 4'd1)) != 4'd0);
+  end
+
+  // Scan reads, one allowed block every four cycles. The running mask is
+  // limited to the context one edge after the start, so the first read waits
+  // for that edge and both find-first stages: it is made at the fourth edge
+  // after the start. The scan ends at the read after which no bit is left.
   assign scan_read = scan_active & (scan_phase == 2'd0);
+  assign read_clear = scan_read;
+  assign read_index = first_index;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       scan_active <= 1'b0;
     end else if (scan_start) begin
-      scan_active <= scan_count != 9'd0;
-    end else if (scan_read & (scan_left == 9'd1)) begin
+      scan_active <= !scan_none;
+    end else if (scan_read & !first_more) begin
       scan_active <= 1'b0;
     end
     if (scan_start) begin
-      scan_position <= 8'd0;
-      scan_step <= step_start;
-      scan_left <= scan_count;
-      scan_phase <= 2'd0;
+      scan_phase <= 2'd2;
     end else if (scan_active) begin
       scan_phase <= scan_phase + 2'd1;
-      if (scan_read) begin
-        scan_position <= next_position;
-        scan_left <= scan_left - 9'd1;
-      end
     end
   end
 
@@ -167,8 +200,8 @@
       word_valid <= scan_read;
     end
     if (scan_read) begin
-      word_index <= scan_index;
-      word_last <= scan_left == 9'd1;
+      word_index <= first_index;
+      word_last <= !first_more;
     end
   end
 
@@ -185,7 +218,7 @@
     end else if (miss_read) begin
       sram_addr = append_index;
     end else begin
-      sram_addr = scan_index;
+      sram_addr = first_index;
     end
   end
 
--- a/rtl/key_fetch.sv
+++ b/rtl/key_fetch.sv
@@ -3,7 +3,9 @@
 // sequencer hands them to the exact scorer slice by slice. A slot is freed once fewer than eight of
 // its reads remain, which the request-to-beat loop of at least eight cycles covers. A block whose
 // bound falls strictly below the threshold stops requesting, and its beats already on the way are
-// neither written nor read; a block once skipped stays skipped, so it never reaches the heap.
+// neither written nor read; a block once skipped stays skipped, so it never reaches the heap. A
+// protected block is taken at the query's start ahead of any candidate, with the highest bound, so
+// no abandon check ever drops it.
 module key_fetch #(
   parameter int LANES = 16
 ) (
@@ -21,6 +23,8 @@
   input  logic          cand_valid,
   input  logic [7:0]    cand_index,
   input  logic [15:0]   cand_bound,
+  input  logic          protect_pick,
+  input  logic [7:0]    protect_index,
   input  logic          key_valid,
   input  logic [1023:0] key_data,
   output logic          take,
@@ -44,6 +48,7 @@
 
   localparam int PARTS = 32 / LANES;
   localparam int RELEASE_STEP = 4 * PARTS - 8;
+  localparam logic [15:0] PROTECTED_BOUND = 16'sd32767;
 
   // Request stage
   logic        req_active;
@@ -129,23 +134,27 @@
   );
 
   // Take and issue
-  assign take = !req_active & cand_valid & !cand_below;
+  assign take = !req_active & !protect_pick & cand_valid & !cand_below;
   assign req_abandon = req_active & req_below;
   assign issue_valid = req_active & !req_below & (credits != 3'd0);
   assign issue_block = {req_block, part_id};
   assign issue_beat = req_beat;
 
   always_ff @(posedge clk) begin
-    if (rst | query_start) begin
+    if (rst) begin
       req_active <= 1'b0;
-    end else if (take) begin
+    end else if (protect_pick | take) begin
       req_active <= 1'b1;
-    end else if (req_abandon) begin
+    end else if (query_start | req_abandon) begin
       req_active <= 1'b0;
     end else if (issue_valid & (req_beat == 4'd15)) begin
       req_active <= 1'b0;
     end
-    if (take) begin
+    if (protect_pick) begin
+      req_block <= protect_index;
+      req_bound <= PROTECTED_BOUND;
+      req_beat <= 4'd0;
+    end else if (take) begin
       req_block <= cand_index;
       req_bound <= cand_bound;
       req_beat <= 4'd0;
--- a/rtl/idx_partition.sv
+++ b/rtl/idx_partition.sv
@@ -104,8 +104,14 @@
   logic         store_idle;
   logic         prune_disable;
   logic         query_start;
-  logic [8:0]   local_blocks;
   logic         query_seq;
+  logic [255:0] mask_load;
+  logic [255:0] scan_bits;
+  logic         scan_none;
+  logic         scan_clear;
+  logic [7:0]   scan_clear_index;
+  logic         protect_pick;
+  logic [7:0]   protect_index;
   logic         search_enable;
   logic         prune_enable;
   logic         thr_active;
@@ -195,6 +201,7 @@
   partition_ctrl u_ctrl (
     .clk            (clk),
     .rst            (rst),
+    .scan_en        (scan_en),
     .part_id        (part_id_q),
     .cmd_valid      (cmd_valid_q),
     .cmd_kind       (cmd_kind_q),
@@ -208,11 +215,17 @@
     .append_accept  (append_accept),
     .store_idle     (store_idle),
     .prune_disable  (prune_disable),
+    .mask_load      (mask_load),
     .thr_valid_in   (thr_valid_q),
     .thr_seq_in     (thr_seq_q),
     .query_start    (query_start),
-    .local_blocks   (local_blocks),
     .query_seq      (query_seq),
+    .scan_bits      (scan_bits),
+    .scan_none      (scan_none),
+    .read_clear     (scan_clear),
+    .read_index     (scan_clear_index),
+    .protect_pick   (protect_pick),
+    .protect_index  (protect_index),
     .search_enable  (search_enable),
     .prune_enable   (prune_enable),
     .thr_valid      (thr_active),
@@ -231,6 +244,7 @@
   partition_regs u_regs (
     .clk           (clk),
     .rst           (rst),
+    .scan_en       (scan_en),
     .access_valid  (preg_valid_q),
     .access_write  (preg_write_q),
     .access_addr   (preg_addr_q),
@@ -240,6 +254,7 @@
     .pruned_add    (pruned_count),
     .abandoned_add (abandon_count),
     .prune_disable (prune_disable),
+    .mask_load     (mask_load),
     .read_valid    (regs_rvalid),
     .read_data     (regs_rdata)
   );
@@ -252,7 +267,10 @@
     .append_key      (command_data),
     .append_accept   (append_accept),
     .scan_start      (query_start),
-    .scan_count      (local_blocks),
+    .scan_bits       (scan_bits),
+    .scan_none       (scan_none),
+    .read_clear      (scan_clear),
+    .read_index      (scan_clear_index),
     .idle            (store_idle),
     .word_valid      (word_valid),
     .word_index      (word_index),
@@ -279,7 +297,7 @@
     .clk           (clk),
     .rst           (rst),
     .query_start   (query_start),
-    .query_empty   (local_blocks == 9'd0),
+    .query_empty   (scan_none),
     .search_enable (search_enable),
     .write_valid   (bound_valid),
     .write_index   (bound_index),
@@ -315,6 +333,8 @@
     .cand_valid      (cand_valid),
     .cand_index      (cand_index),
     .cand_bound      (cand_bound),
+    .protect_pick    (protect_pick),
+    .protect_index   (protect_index),
     .key_valid       (key_valid_q),
     .key_data        (key_data_q),
     .take            (take),
