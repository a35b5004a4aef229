// Shifts a pseudo-random stream into every scan chain and checks its arrival
`timescale 1ps / 1ps

module scan_shift_checker #(
  parameter int Chains = 4,
  parameter int OwnFirst = 0
) (
  output logic              clock,
  output logic [Chains-1:0] scan_in,
  input  logic [Chains-1:0] scan_out
);

  localparam int HalfPeriod = 5000;
  localparam int ExtraShifts = 256;

  int expected [Chains];
  int arrival [Chains];
  int matched [Chains];
  int wrong [Chains];
  int lost [Chains];
  int first_wrong [Chains];
  bit sent [Chains][];
  logic [31:0] state [Chains];
  int failures = 0;

  initial clock = 1'b0;

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  task automatic result(bit ok, string item, string message);
    string label = item;
    while (label.len() < 23) label = {label, " "};
    $display("%s  %s%s", ok ? "pass" : "FAIL", label, message);
    if (!ok) failures++;
  endtask

  initial begin
    int longest;
    int cycles;
    int own_flops;
    int own_total;
    int seed;
    logic value;
    string item;
    int compared;

    // Expected lengths
    longest = 0;
    own_flops = -1;
    own_total = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("own_flops=%d", own_flops));
    for (int chain = 0; chain < Chains; chain++) begin
      expected[chain] = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), expected[chain]));
      if (expected[chain] <= 0) begin
        $display("FAIL  the check could not run: no length given for chain %0d", chain);
        $error("scan shift: missing chain length");
        $finish;
      end
      if (expected[chain] > longest) longest = expected[chain];
      if (chain >= OwnFirst) own_total += expected[chain];
    end
    cycles = longest + ExtraShifts;

    // Every scan flop of the level is on one of its own chains
    result(own_total == own_flops, "scan flops",
           $sformatf("%0d in the netlist, %0d on chains %0d to %0d", own_flops, own_total, OwnFirst, Chains - 1));

    for (int chain = 0; chain < Chains; chain++) begin
      sent[chain] = new[cycles];
      state[chain] = 32'h9e37_79b9 ^ (seed * 32'h0001_0001) ^ (chain * 32'h2545_f491);
      arrival[chain] = -1;
      matched[chain] = 0;
      wrong[chain] = 0;
      lost[chain] = 0;
      first_wrong[chain] = -1;
    end

    // Shift: sample each scan_out after the last rising edge, then drive the
    // next bit. The flops start unknown and the stream is known, so a chain's
    // scan_out first becomes known after exactly as many shifts as it has flops.
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(HalfPeriod);
      for (int chain = 0; chain < Chains; chain++) begin
        value = scan_out[chain];
        if (arrival[chain] < 0 && !$isunknown(value)) arrival[chain] = cycle;
        if (arrival[chain] >= 0) begin
          if ($isunknown(value)) begin
            lost[chain]++;
          end else if (value == sent[chain][cycle - arrival[chain]]) begin
            matched[chain]++;
          end else begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = cycle - arrival[chain];
          end
        end
        state[chain] = xorshift(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      clock = 1'b1;
      #(HalfPeriod);
      clock = 1'b0;
    end

    // One line a chain
    for (int chain = 0; chain < Chains; chain++) begin
      item = $sformatf("chain %0d", chain);
      compared = cycles - arrival[chain];
      if (arrival[chain] < 0) begin
        result(0, item, $sformatf("scan_out stayed unknown for %0d shifts, %0d flops expected", cycles, expected[chain]));
      end else if (arrival[chain] != expected[chain]) begin
        result(0, item, $sformatf("the first bit arrived after %0d shifts, %0d flops expected", arrival[chain], expected[chain]));
      end else if (lost[chain] > 0) begin
        result(0, item, $sformatf("%0d flops, %0d of %0d bits unknown after the first arrived", expected[chain], lost[chain], compared));
      end else if (wrong[chain] == compared) begin
        result(0, item, $sformatf("%0d flops, every one of %0d bits comes out inverted", expected[chain], compared));
      end else if (wrong[chain] > 0) begin
        result(0, item, $sformatf("%0d flops, %0d of %0d bits wrong, the first at bit %0d", expected[chain], wrong[chain], compared, first_wrong[chain]));
      end else begin
        result(1, item, $sformatf("%0d flops, %0d bits in order", expected[chain], matched[chain]));
      end
    end

    if (failures > 0) begin
      $display("scan shift: %0d FAIL", failures);
      $error("scan shift failed");
    end else begin
      $display("scan shift: every chain shifts in order");
    end
    $finish;
  end

endmodule
