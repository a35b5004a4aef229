// Scan shift through the four chains of the routed idx_partition netlist
`timescale 1ps / 1ps

module partition_scan_shift_tb;

  logic       clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  idx_partition dut (
    .clk       (clk),
    .rst_in    (1'b0),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shift_checker #(.Chains(4), .OwnFirst(0)) shifter (
    .clock    (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
