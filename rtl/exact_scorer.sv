// Exact token scoring: LANES INT8 multipliers take one slice of a token's 32 channels a cycle,
// so a token takes 32/LANES cycles. The pipeline selects the slice from the key buffer, multiplies,
// sums in two adder stages, accumulates the slices of a token, and rounds the token sum by an
// arithmetic shift of 5. A block scores as its best token inside the context, and its result is
// given to the heap only when every one of its 64 tokens has passed through in order.
module exact_scorer #(
  parameter int LANES = 16
) (
  input  logic          clk,
  input  logic          rst,
  input  logic [4095:0] key_buffer,
  input  logic [255:0]  query,
  input  logic          sel_valid,
  input  logic [1:0]    sel_slot,
  input  logic [1:0]    sel_token,
  input  logic [1:0]    sel_part,
  input  logic          sel_first_part,
  input  logic          sel_last_part,
  input  logic          sel_token_valid,
  input  logic          sel_block_first,
  input  logic          sel_block_last,
  input  logic [10:0]   sel_block,
  output logic          result_valid,
  output logic [15:0]   result_score,
  output logic [10:0]   result_block,
  output logic          busy
);

  localparam int PARTS = 32 / LANES;
  localparam int SLICE = 8 * LANES;
  localparam int CHUNKS = 16 * PARTS;
  localparam int QUADS = LANES / 4;
  localparam int CHUNK_BITS = (PARTS == 4) ? 6 : ((PARTS == 2) ? 5 : 4);
  localparam int PART_BITS = (PARTS == 4) ? 2 : 1;

  // Slice select
  logic [SLICE-1:0] key_chunk [CHUNKS];
  logic [SLICE-1:0] query_chunk [PARTS];
  logic [CHUNK_BITS-1:0] chunk_index;

  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      key_chunk[c] = key_buffer[c * SLICE +: SLICE];
    end
    for (int h = 0; h < PARTS; h++) begin
      query_chunk[h] = query[h * SLICE +: SLICE];
    end
  end

  assign chunk_index = CHUNK_BITS'(sel_slot) * CHUNK_BITS'(4 * PARTS) + CHUNK_BITS'(sel_token) * CHUNK_BITS'(PARTS) + CHUNK_BITS'(sel_part);

  // Stage 0: operands
  logic             e0_valid;
  logic [SLICE-1:0] e0_key;
  logic [SLICE-1:0] e0_query;
  logic             e0_first_part;
  logic             e0_last_part;
  logic             e0_token_valid;
  logic             e0_block_first;
  logic             e0_block_last;
  logic [10:0]      e0_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      e0_valid <= 1'b0;
    end else begin
      e0_valid <= sel_valid;
    end
    e0_key <= key_chunk[chunk_index];
    e0_query <= query_chunk[sel_part[PART_BITS-1:0]];
    e0_first_part <= sel_first_part;
    e0_last_part <= sel_last_part;
    e0_token_valid <= sel_token_valid;
    e0_block_first <= sel_block_first;
    e0_block_last <= sel_block_last;
    e0_block <= sel_block;
  end

  // Stage 1: products
  logic        e1_valid;
  logic [15:0] e1_product [LANES];
  logic        e1_first_part;
  logic        e1_last_part;
  logic        e1_token_valid;
  logic        e1_block_first;
  logic        e1_block_last;
  logic [10:0] e1_block;

  logic signed [7:0]  lane_key [LANES];
  logic signed [7:0]  lane_query [LANES];
  logic signed [15:0] lane_product [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_key[l] = e0_key[8 * l +: 8];
      lane_query[l] = e0_query[8 * l +: 8];
      lane_product[l] = lane_key[l] * lane_query[l];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= e0_valid;
    end
    for (int l = 0; l < LANES; l++) begin
      e1_product[l] <= lane_product[l];
    end
    e1_first_part <= e0_first_part;
    e1_last_part <= e0_last_part;
    e1_token_valid <= e0_token_valid;
    e1_block_first <= e0_block_first;
    e1_block_last <= e0_block_last;
    e1_block <= e0_block;
  end

  // Stage 2: sums of four products
  logic        e2_valid;
  logic [17:0] e2_quad [QUADS];
  logic        e2_first_part;
  logic        e2_last_part;
  logic        e2_token_valid;
  logic        e2_block_first;
  logic        e2_block_last;
  logic [10:0] e2_block;
  logic [17:0] quad_sum [QUADS];

  always_comb begin
    for (int g = 0; g < QUADS; g++) begin
      quad_sum[g] = 18'($signed(e1_product[4 * g])) + 18'($signed(e1_product[4 * g + 1])) + 18'($signed(e1_product[4 * g + 2])) + 18'($signed(e1_product[4 * g + 3]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
    end
    for (int g = 0; g < QUADS; g++) begin
      e2_quad[g] <= quad_sum[g];
    end
    e2_first_part <= e1_first_part;
    e2_last_part <= e1_last_part;
    e2_token_valid <= e1_token_valid;
    e2_block_first <= e1_block_first;
    e2_block_last <= e1_block_last;
    e2_block <= e1_block;
  end

  // Stage 3: slice sum
  logic        e3_valid;
  logic [19:0] e3_slice;
  logic        e3_first_part;
  logic        e3_last_part;
  logic        e3_token_valid;
  logic        e3_block_first;
  logic        e3_block_last;
  logic [10:0] e3_block;
  logic [19:0] slice_sum;

  always_comb begin
    slice_sum = 20'd0;
    for (int g = 0; g < QUADS; g++) begin
      slice_sum = slice_sum + 20'($signed(e2_quad[g]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e3_valid <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
    end
    e3_slice <= slice_sum;
    e3_first_part <= e2_first_part;
    e3_last_part <= e2_last_part;
    e3_token_valid <= e2_token_valid;
    e3_block_first <= e2_block_first;
    e3_block_last <= e2_block_last;
    e3_block <= e2_block;
  end

  // Stage 4: token sum over the slices
  logic        e4_valid;
  logic [20:0] e4_sum;
  logic        e4_token_valid;
  logic        e4_block_first;
  logic        e4_block_last;
  logic [10:0] e4_block;
  logic [20:0] token_sum;

  assign token_sum = (e3_first_part ? 21'd0 : e4_sum) + 21'($signed(e3_slice));

  always_ff @(posedge clk) begin
    if (rst) begin
      e4_valid <= 1'b0;
    end else begin
      e4_valid <= e3_valid & e3_last_part;
    end
    if (e3_valid) begin
      e4_sum <= token_sum;
    end
    e4_token_valid <= e3_token_valid;
    e4_block_first <= e3_block_first;
    e4_block_last <= e3_block_last;
    e4_block <= e3_block;
  end

  // Stage 5: block maximum
  logic        block_open;
  logic [15:0] block_max;
  logic [10:0] block_id;
  logic [15:0] token_score;
  logic [15:0] next_max;
  logic        block_complete;

  assign token_score = e4_sum[20:5];
  assign block_complete = e4_valid & e4_block_last & block_open & (block_id == e4_block);

  always_comb begin
    next_max = block_max;
    if (e4_block_first) begin
      next_max = token_score;
    end else if (e4_token_valid & ($signed(token_score) > $signed(block_max))) begin
      next_max = token_score;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_open <= 1'b0;
    end else if (e4_valid & e4_block_first) begin
      block_open <= 1'b1;
    end else if (e4_valid & e4_block_last) begin
      block_open <= 1'b0;
    end
    if (e4_valid) begin
      block_max <= next_max;
    end
    if (e4_valid & e4_block_first) begin
      block_id <= e4_block;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= block_complete;
    end
    if (block_complete) begin
      result_score <= next_max;
      result_block <= e4_block;
    end
  end

  assign busy = e0_valid | e1_valid | e2_valid | e3_valid | e4_valid | result_valid;

endmodule
