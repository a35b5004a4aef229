// Partition register window: prune control and the per-query block counters
module partition_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [5:0]  access_addr,
  input  logic [31:0] access_wdata,
  input  logic        clear,
  input  logic        scored_inc,
  input  logic [3:0]  pruned_add,
  input  logic [1:0]  abandoned_add,
  output logic        prune_disable,
  output logic        read_valid,
  output logic [31:0] read_data
);

  localparam logic [5:0] ADDR_CONTROL = 6'h00;
  localparam logic [5:0] ADDR_SCORED = 6'h01;
  localparam logic [5:0] ADDR_PRUNED = 6'h02;
  localparam logic [5:0] ADDR_ABANDONED = 6'h03;

  logic [31:0] scored;
  logic [31:0] pruned;
  logic [31:0] abandoned;

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      prune_disable <= 1'b0;
    end else if (access_valid & access_write & (access_addr == ADDR_CONTROL)) begin
      prune_disable <= access_wdata[0];
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      scored <= 32'd0;
      pruned <= 32'd0;
      abandoned <= 32'd0;
    end else begin
      scored <= scored + 32'(scored_inc);
      pruned <= pruned + 32'(pruned_add);
      abandoned <= abandoned + 32'(abandoned_add);
    end
  end

  // Read data; the mask words of the final drop read zero here
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_data <= 32'd0;
    end else begin
      read_valid <= access_valid;
      if (access_valid) begin
        case (access_addr)
          ADDR_CONTROL: read_data <= {31'd0, prune_disable};
          ADDR_SCORED: read_data <= scored;
          ADDR_PRUNED: read_data <= pruned;
          ADDR_ABANDONED: read_data <= abandoned;
          default: read_data <= 32'd0;
        endcase
      end
    end
  end

endmodule
