// Registered valid/ready output with one skid entry, so that the far
// end's ready only loads flops and the sender sees a registered ready.
module port_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             out_load;
  logic             in_take;

  assign in_ready = ~skid_valid_q;
  assign in_take  = in_valid & ~skid_valid_q;
  assign out_load = ~out_valid_q | out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q  <= 1'b0;
      out_data_q   <= '0;
      skid_valid_q <= 1'b0;
      skid_data_q  <= '0;
    end else begin
      if (out_load) begin
        out_valid_q  <= skid_valid_q | in_take;
        skid_valid_q <= 1'b0;
      end else if (in_take) begin
        skid_valid_q <= 1'b1;
      end

      if (out_load) begin
        out_data_q <= skid_valid_q ? skid_data_q : in_data;
      end

      if (!skid_valid_q) begin
        skid_data_q <= in_data;
      end
    end
  end

  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;

endmodule
