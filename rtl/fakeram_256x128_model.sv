// Simulation model of the fakeram_256x128 macro with a plain overwrite on write.
// Every enabled cycle registers the old word at the address, so a write cycle returns the word
// as it was before the write. The output holds while ce_in is low.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in & we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
