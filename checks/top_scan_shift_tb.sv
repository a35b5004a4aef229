// Scan shift through all 37 chains of the routed tropicbird_idx netlist,
// with the partitions simulated from their own routed netlist
`timescale 1ps / 1ps

module top_scan_shift_tb;

  logic        clock;
  logic [36:0] scan_in;
  logic [36:0] scan_out;

  // Both clocks run at the shift rate from their own pins, and the tester
  // holds both resets high
  tropicbird_idx dut (
    .clk       (clock),
    .cfg_clk   (clock),
    .rst_n     (1'b1),
    .cfg_rst_n (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shift_checker #(.Chains(37), .OwnFirst(32)) shifter (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
