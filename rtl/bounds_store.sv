// Per-block channel maxima and minima in four SRAMs, kept up to date by key appends. The open block
// is accumulated in flops and written through to all four SRAMs on every append. An append that
// continues a block the accumulator does not hold (after a reset, say) first reads the block's words
// and merges them, because the SRAMs keep their contents through a reset. A query scan reads one
// block every four cycles for the bound scorer, in bit-reversed order of the local index, so that the
// blocks read early are spread over the whole context.
module bounds_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         append_valid,
  input  logic [17:0]  append_position,
  input  logic [255:0] append_key,
  output logic         append_accept,
  input  logic         scan_start,
  input  logic [8:0]   scan_count,
  output logic         idle,
  output logic         word_valid,
  output logic [7:0]   word_index,
  output logic         word_last,
  output logic [511:0] word_data
);

  // Accumulator
  logic         acc_valid;
  logic [7:0]   acc_index;
  logic [255:0] acc_max;
  logic [255:0] acc_min;
  logic         write_pending;
  logic         merge_pending;

  // Scan
  logic         scan_active;
  logic [7:0]   scan_position;
  logic [7:0]   scan_step;
  logic [8:0]   scan_left;
  logic [7:0]   scan_index;
  logic [1:0]   scan_phase;
  logic         scan_read;
  logic [7:0]   step_start;
  logic [7:0]   next_near;
  logic [7:0]   next_far;
  logic [7:0]   next_position;

  logic [7:0]   append_index;
  logic         append_first;
  logic         append_hit;
  logic         miss_read;
  logic [255:0] base_max;
  logic [255:0] base_min;
  logic [255:0] next_max;
  logic [255:0] next_min;

  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [511:0] sram_wdata;

  assign append_index = append_position[16:9];
  assign append_first = append_position[5:0] == 6'd0;
  assign append_hit = acc_valid & (acc_index == append_index);

  // A miss reads the SRAM words in one cycle and merges them in the next
  assign append_accept = append_valid & (merge_pending | append_first | append_hit);
  assign miss_read = append_valid & !merge_pending & !append_first & !append_hit & !write_pending;

  // Merge base: the key alone, the accumulator, or the words just read
  always_comb begin
    if (merge_pending) begin
      base_max = word_data[255:0];
      base_min = word_data[511:256];
    end else if (append_first) begin
      base_max = append_key;
      base_min = append_key;
    end else begin
      base_max = acc_max;
      base_min = acc_min;
    end
    for (int c = 0; c < 32; c++) begin
      logic signed [7:0] key;
      logic signed [7:0] high;
      logic signed [7:0] low;
      key = append_key[8 * c +: 8];
      high = base_max[8 * c +: 8];
      low = base_min[8 * c +: 8];
      next_max[8 * c +: 8] = (key > high) ? key : high;
      next_min[8 * c +: 8] = (key < low) ? key : low;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_valid <= 1'b0;
      write_pending <= 1'b0;
      merge_pending <= 1'b0;
    end else begin
      if (append_accept) begin
        acc_valid <= 1'b1;
      end
      write_pending <= append_accept;
      merge_pending <= miss_read;
    end
    if (append_accept) begin
      acc_index <= append_index;
      acc_max <= next_max;
      acc_min <= next_min;
    end
  end

  // Scan order
  // Position c reads local index bitrev(c). With k bits enough for the block
  // count, the position steps by 2^(8-k), so the indices read are bitrev_k of
  // 0, 1, 2 and so on. Every even multiple of the step gives an index below
  // 2^(k-1), which is in the context, so at most one step is skipped and the
  // skip costs no cycle. A single block (k = 0) needs no step and gets 0.
  function automatic logic [7:0] reversed (input logic [7:0] value);
    for (int b = 0; b < 8; b++) begin
      reversed[b] = value[7 - b];
    end
  endfunction

  always_comb begin
    logic [7:0] last;
    last = 8'(scan_count - 9'd1);
    step_start = 8'd0;
    for (int b = 0; b < 8; b++) begin
      if (last[b]) begin
        step_start = 8'd128 >> b;
      end
    end
  end

  assign scan_index = reversed(scan_position);
  assign next_near = scan_position + scan_step;
  assign next_far = scan_position + {scan_step[6:0], 1'b0};
  // The block count holds for the whole query, so it is not copied here
  assign next_position = ({1'b0, reversed(next_near)} < scan_count) ? next_near : next_far;

  // Scan reads, one block every four cycles
  assign scan_read = scan_active & (scan_phase == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_active <= 1'b0;
    end else if (scan_start) begin
      scan_active <= scan_count != 9'd0;
    end else if (scan_read & (scan_left == 9'd1)) begin
      scan_active <= 1'b0;
    end
    if (scan_start) begin
      scan_position <= 8'd0;
      scan_step <= step_start;
      scan_left <= scan_count;
      scan_phase <= 2'd0;
    end else if (scan_active) begin
      scan_phase <= scan_phase + 2'd1;
      if (scan_read) begin
        scan_position <= next_position;
        scan_left <= scan_left - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= scan_read;
    end
    if (scan_read) begin
      word_index <= scan_index;
      word_last <= scan_left == 9'd1;
    end
  end

  assign idle = !write_pending & !merge_pending & !scan_active;

  // SRAM port: a write-through has priority; scans run only while no append is in progress
  assign sram_ce = write_pending | miss_read | scan_read;
  assign sram_we = write_pending;
  assign sram_wdata = {acc_min, acc_max};

  always_comb begin
    if (write_pending) begin
      sram_addr = acc_index;
    end else if (miss_read) begin
      sram_addr = append_index;
    end else begin
      sram_addr = scan_index;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_sram
    bounds_sram u_sram (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (sram_wdata[128 * m +: 128]),
      .rdata (word_data[128 * m +: 128])
    );
  end

endmodule
