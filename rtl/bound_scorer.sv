// Block bound from the four SRAM words of one block: eight INT8 multipliers take eight channels a
// cycle, so a block takes four cycles. Each channel uses the block's maximum where the query element
// is non-negative and its minimum where it is negative. The 21-bit sum is rounded to 16 bits by an
// arithmetic shift of 5, exactly as the exact scorer rounds a token.
module bound_scorer (
  input  logic         clk,
  input  logic         rst,
  input  logic [255:0] query,
  input  logic         word_valid,
  input  logic [7:0]   word_index,
  input  logic         word_last,
  input  logic [511:0] word_data,
  output logic         bound_valid,
  output logic [7:0]   bound_index,
  output logic [15:0]  bound_value,
  output logic         bound_last,
  output logic         busy
);

  // Captured SRAM words: maxima of channels 0..31, then minima of channels 0..31
  logic [511:0] word;
  logic         word_active;
  logic [1:0]   group;
  logic [7:0]   word_block;
  logic         word_block_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_active <= 1'b0;
      group <= 2'd0;
    end else if (word_valid) begin
      word_active <= 1'b1;
      group <= 2'd0;
    end else if (word_active) begin
      group <= group + 2'd1;
      if (group == 2'd3) begin
        word_active <= 1'b0;
      end
    end
    if (word_valid) begin
      word <= word_data;
      word_block <= word_index;
      word_block_last <= word_last;
    end
  end

  // Stage 1: extreme chosen by the sign of each query element
  logic        sel_valid;
  logic        sel_first;
  logic        sel_final;
  logic [7:0]  sel_block;
  logic        sel_block_last;
  logic [63:0] sel_key;
  logic [63:0] sel_query;
  logic [63:0] group_max [4];
  logic [63:0] group_min [4];
  logic [63:0] group_query [4];
  logic [63:0] chosen;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_max[g] = word[64 * g +: 64];
      group_min[g] = word[256 + 64 * g +: 64];
      group_query[g] = query[64 * g +: 64];
    end
    for (int c = 0; c < 8; c++) begin
      chosen[8 * c +: 8] = group_query[group][8 * c + 7] ? group_min[group][8 * c +: 8] : group_max[group][8 * c +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_valid <= 1'b0;
    end else begin
      sel_valid <= word_active;
    end
    sel_first <= group == 2'd0;
    sel_final <= group == 2'd3;
    sel_block <= word_block;
    sel_block_last <= word_block_last;
    sel_key <= chosen;
    sel_query <= group_query[group];
  end

  // Stage 2: products
  logic        mul_valid;
  logic        mul_first;
  logic        mul_final;
  logic [7:0]  mul_block;
  logic        mul_block_last;
  logic [15:0] mul_product [8];

  logic signed [7:0]  lane_key [8];
  logic signed [7:0]  lane_query [8];
  logic signed [15:0] lane_product [8];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_key[l] = sel_key[8 * l +: 8];
      lane_query[l] = sel_query[8 * l +: 8];
      lane_product[l] = lane_key[l] * lane_query[l];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= sel_valid;
    end
    mul_first <= sel_first;
    mul_final <= sel_final;
    mul_block <= sel_block;
    mul_block_last <= sel_block_last;
    for (int l = 0; l < 8; l++) begin
      mul_product[l] <= lane_product[l];
    end
  end

  // Stage 3: accumulate the four groups
  logic [20:0] sum;
  logic [20:0] next_sum;

  always_comb begin
    next_sum = mul_first ? 21'd0 : sum;
    for (int l = 0; l < 8; l++) begin
      next_sum = next_sum + 21'($signed(mul_product[l]));
    end
  end

  always_ff @(posedge clk) begin
    if (mul_valid) begin
      sum <= next_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bound_valid <= 1'b0;
    end else begin
      bound_valid <= mul_valid & mul_final;
    end
    if (mul_valid & mul_final) begin
      bound_index <= mul_block;
      bound_value <= next_sum[20:5];
      bound_last <= mul_block_last;
    end
  end

  assign busy = word_valid | word_active | sel_valid | mul_valid | bound_valid;

endmodule
