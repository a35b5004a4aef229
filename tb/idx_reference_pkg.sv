`timescale 1ns/1ps

// Scoring rules, result format and register map of the indexer slice, for the testbench

package idx_reference_pkg;

  localparam int TOKENS_MAX = 131072;
  localparam int BLOCKS_MAX = 2048;
  localparam int BLOCK_TOKENS = 64;
  localparam int PARTITIONS = 8;
  localparam int RESULT_WORDS = 32;
  localparam int CHANNELS = 32;

  // register map
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_STATUS = 10'h001;
  localparam logic [9:0] REG_QUERIES = 10'h002;
  localparam logic [9:0] REG_LAST_CYCLES = 10'h003;
  localparam logic [9:0] REG_SCRATCH = 10'h004;
  localparam logic [31:0] ID_VALUE = 32'h7B1D_0100;
  localparam logic [31:0] ABORT_VALUE = 32'hDEAD_0000;

  // partition window offsets
  localparam int P_CONTROL = 0;
  localparam int P_SCORED = 1;
  localparam int P_PRUNED = 2;
  localparam int P_ABANDONED = 3;
  localparam int P_MASK = 8;

  function automatic logic [9:0] partition_address(int partition, int offset);
    return 10'(32'h200 + 64 * partition + offset);
  endfunction

  function automatic int blocks_in_context(int length);
    return (length + BLOCK_TOKENS - 1) / BLOCK_TOKENS;
  endfunction

  function automatic int channel(logic [255:0] vector, int index);
    logic signed [7:0] value;
    value = vector[8*index +: 8];
    return int'(value);
  endfunction

  // 21-bit dot product, rounded to 16 bits by an arithmetic shift
  function automatic int token_score(logic [255:0] key, logic [255:0] query);
    int sum;
    sum = 0;
    for (int c = 0; c < CHANNELS; c++) sum += channel(key, c) * channel(query, c);
    return sum >>> 5;
  endfunction

  // higher score first, then lower global block index
  function automatic bit better(int score_a, int block_a, int score_b, int block_b);
    return (score_a > score_b) || (score_a == score_b && block_a < block_b);
  endfunction

  function automatic logic [31:0] result_word(int score, int block);
    return {16'(score), 5'b0, 11'(block)};
  endfunction

  function automatic int clamp_int8(int value);
    return value > 127 ? 127 : (value < -128 ? -128 : value);
  endfunction

endpackage
