// Register FIFO of 2**ADDR_BITS entries
module stream_fifo #(
  parameter int WIDTH     = 8,
  parameter int ADDR_BITS = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0]     entry_q [DEPTH];
  logic [ADDR_BITS-1:0] wr_ptr_q;
  logic [ADDR_BITS-1:0] rd_ptr_q;
  logic [ADDR_BITS:0]   count_q;

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
      count_q  <= '0;
    end else begin
      if (push) begin
        wr_ptr_q <= wr_ptr_q + 1'b1;
      end
      if (pop) begin
        rd_ptr_q <= rd_ptr_q + 1'b1;
      end
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[wr_ptr_q] <= push_data;
    end
  end

  assign not_empty = (count_q != '0);
  assign head      = entry_q[rd_ptr_q];

endmodule
