// Register requests that meet a reset of cfg_clk alone
`timescale 1ps / 1ps

module reg_port_reset_tb;

  localparam int ClkRated = 1176;
  localparam int CfgRated = 5000;
  localparam int ResetCycles = 64;
  localparam int CfgResetCycles = 16;
  localparam int HoldCycles = 40;
  localparam int TakeUpEdge = 7;
  localparam logic [9:0] AddrId = 10'h000;
  localparam logic [9:0] AddrScratch = 10'h004;
  localparam logic [31:0] IdBase = 32'h7B1D_0100;
  localparam logic [31:0] IdDrop = 32'h7B1D_0200;

  localparam int TimeLimitCycles = 60_000;

  // The documents give no figure for a whole access. The clk half answers
  // within 12 clk cycles of the take-up (synchronizer and start 3, a partition
  // register access 8, acknowledge 1), and the acknowledge then needs three
  // cfg_clk edges, four within a setup window.
  localparam int AccessClkCycles = 12;

  // Sub-cycle points of the reset assertion, in percent of a cfg_clk period
  // after an edge (0 stands for 1 ps)
  localparam int PhaseCount = 4;
  localparam int Phases [PhaseCount] = '{0, 26, 52, 78};

  // The lowered run keeps its reset points a fifth of a period (1 ns at the
  // rated clock) from either edge. Nearer an edge the assertion can reach the
  // first sampling flop on the other side of it in silicon, and the reset then
  // takes hold an edge early or late, which RTL simulation never shows.
  localparam int LowPhaseCount = 3;
  localparam int LowPhases [LowPhaseCount] = '{20, 50, 80};

  // Clock periods in ps, rated unless a plusarg slows one
  function automatic int period_arg(input string name, input int rated);
    int period;
    if (!$value$plusargs({name, "=%d"}, period)) period = rated;
    return period;
  endfunction

  int clk_period = period_arg("clk_period_ps", ClkRated);
  int cfg_period = period_arg("cfg_period_ps", CfgRated);
  int answer_edges;

  function automatic int phase_ps(input int percent);
    return percent == 0 ? 1 : cfg_period * percent / 100;
  endfunction

  logic          clk = 1'b0;
  logic          rst_n = 1'b1;
  logic          cfg_clk = 1'b0;
  logic          cfg_rst_n = 1'b1;
  logic          proj_valid = 1'b0;
  logic          proj_ready;
  logic          proj_kind = 1'b0;
  logic [17:0]   proj_index = '0;
  logic [255:0]  proj_data = '0;
  logic          mem_req_valid;
  logic          mem_req_ready = 1'b1;
  logic [10:0]   mem_req_block;
  logic [3:0]    mem_req_beat;
  logic          mem_key_valid = 1'b0;
  logic          mem_key_ready;
  logic [1023:0] mem_key_data = '0;
  logic          res_valid;
  logic          res_ready = 1'b1;
  logic [31:0]   res_data;
  logic          res_last;
  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [9:0]    reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [36:0]   scan_in = '0;
  logic [36:0]   scan_out;

  tropicbird_idx dut (.*);

  // With equal periods clk starts half a period late, so that no rising
  // edges of the two clocks meet.
  initial begin
    if (clk_period == cfg_period) #(clk_period / 2);
    forever #(clk_period / 2) clk = ~clk;
  end

  always #(cfg_period / 2) cfg_clk = ~cfg_clk;

  string test_name = "all";
  string revision = "";
  string case_name = "start";
  int held_cases = 0;
  int first_cases = 0;
  int held_unmade = 0;
  int held_made = 0;
  int held_answered = 0;
  int lowered_cases = 0;
  int lowered_unmade = 0;
  int lowered_made = 0;
  int lowered_answered = 0;

  task automatic miss(input string name, input string detail);
    $fatal(1, "reg port reset miss, %s: %s (%s)", name, detail, case_name);
  endtask

  // Pin and access rules
  // An empty rule allows an acknowledge or an access, and any other names the
  // miss. At most one access is allowed for each raise of reg_req.
  bit    watching = 0;
  string ack_rule = "acknowledge with no request";
  string access_rule = "access with no request";
  int    accesses = 0;
  int    accesses_at_raise = 0;
  logic        raised_write;
  logic [9:0]  raised_addr;
  logic [31:0] raised_wdata;

  always @(reg_ack) begin
    if (watching) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) miss("unknown acknowledge", "reg_ack is unknown");
      if (reg_ack === 1'b1 && ack_rule != "") miss(ack_rule, $sformatf("reg_ack rose at %0t ps", $time));
    end
  end

  always @(posedge clk) begin
    if (watching && dut.u_reg_bridge.acc_valid !== 1'b0) begin
      if (dut.u_reg_bridge.acc_valid !== 1'b1) miss("unknown access", "acc_valid is unknown");
      accesses++;
      if (access_rule != "") miss(access_rule, $sformatf("access at %0t ps", $time));
      if (accesses - accesses_at_raise > 1) begin
        miss("access made twice", $sformatf("%0d accesses for one raise of reg_req", accesses - accesses_at_raise));
      end
      if (dut.u_reg_bridge.acc_addr !== raised_addr || dut.u_reg_bridge.acc_write !== raised_write
          || (raised_write && dut.u_reg_bridge.acc_wdata !== raised_wdata)) begin
        miss("wrong access", $sformatf("write %b address %h data %h for a request of write %b address %h data %h",
             dut.u_reg_bridge.acc_write, dut.u_reg_bridge.acc_addr, dut.u_reg_bridge.acc_wdata,
             raised_write, raised_addr, raised_wdata));
      end
    end
  end

  // Master
  task automatic raise(input logic write, input logic [9:0] address, input logic [31:0] data);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    raised_write = write;
    raised_addr = address;
    raised_wdata = data;
    accesses_at_raise = accesses;
    ack_rule = "";
    access_rule = "";
  endtask

  // Called 1 ps after an edge; returns the edges waited
  task automatic wait_ack(input logic level, input int limit, input string name, output int edges);
    edges = 0;
    while (reg_ack !== level) begin
      if (edges == limit) miss(name, $sformatf("reg_ack not %b within %0d cfg_clk edges", level, limit));
      @(posedge cfg_clk);
      #1;
      edges++;
    end
  endtask

  // Lowers reg_req after the answer and waits for reg_ack to fall. The
  // request must have been made exactly once.
  task automatic close_request(input string name);
    int edges;

    @(posedge cfg_clk);
    #1;
    reg_req = 1'b0;
    wait_ack(1'b0, answer_edges, "acknowledge stuck", edges);
    ack_rule = "acknowledge with no request";
    repeat (2) @(posedge clk);
    if (accesses - accesses_at_raise != 1) begin
      miss(name, $sformatf("made %0d times", accesses - accesses_at_raise));
    end
    access_rule = "access with no request";
  endtask

  task automatic plain_access(input logic write, input logic [9:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output int edges);
    @(posedge cfg_clk);
    #1;
    raise(write, address, data);
    wait_ack(1'b1, 4 + answer_edges, "plain access not answered", edges);
    read_data = reg_rdata;
    close_request("plain access not made once");
  endtask

  logic [31:0] scratch_value = '0;

  task automatic write_scratch(input logic [31:0] data);
    logic [31:0] read_data;
    int edges;

    plain_access(1'b1, AddrScratch, data, read_data, edges);
    scratch_value = data;
  endtask

  task automatic check_scratch(input string name);
    logic [31:0] read_data;
    int edges;

    plain_access(1'b0, AddrScratch, 'x, read_data, edges);
    if (read_data !== scratch_value) miss(name, $sformatf("SCRATCH reads %h, expected %h", read_data, scratch_value));
  endtask

  // cfg_rst_n for its minimum length from now
  task automatic config_reset();
    cfg_rst_n = 1'b0;
    ack_rule = "acknowledge in reset";
    #1;
    if (reg_ack !== 1'b0) miss("acknowledge in reset", "reg_ack did not fall with cfg_rst_n");
    #(CfgResetCycles * cfg_period - 1);
    cfg_rst_n = 1'b1;
  endtask

  // Request held through the reset
  // The reset is asserted offset cfg_clk edges after the raise and phase ps
  // after that edge. After the release the request stays up for HoldCycles
  // and is then lowered for low_cycles edges and raised again.
  task automatic held_case(input logic write, input int offset, input int phase, input int low_cycles);
    logic [31:0] data;
    int edges;

    case_name = $sformatf("%s held, cfg_rst_n %0d edges and %0d ps after the raise", write ? "write" : "read", offset, phase);
    data = {write ? 16'hC0DE : 16'h5EED, 8'(offset), 8'(phase / 100)};
    if (!write) write_scratch(data);

    @(posedge cfg_clk);
    #1;
    raise(write, AddrScratch, data);
    if (offset == 0) #(phase - 1);
    else begin
      repeat (offset) @(posedge cfg_clk);
      #(phase);
    end

    if (reg_ack === 1'b1) held_answered++;
    else if (accesses != accesses_at_raise) held_made++;
    else held_unmade++;
    config_reset();
    ack_rule = "held request answered";
    access_rule = "held request accessed";
    repeat (HoldCycles) @(posedge cfg_clk);
    #1;

    reg_req = 1'b0;
    repeat (low_cycles) @(posedge cfg_clk);
    #1;
    raise(write, AddrScratch, data);
    wait_ack(1'b1, 4 + answer_edges, "repeated request not answered", edges);
    if (!write && reg_rdata !== scratch_value) begin
      miss("read data", $sformatf("reg_rdata %h, SCRATCH holds %h", reg_rdata, scratch_value));
    end
    close_request("repeated request not made once");
    if (write) begin
      scratch_value = data;
      check_scratch("write lost");
    end
    held_cases++;
  endtask

  // Request raised in the first cycle after the release
  // An open request of kind prior (none, read or write) meets the reset,
  // reg_req falls low_edge edges into it, and the new request rises 1 ps
  // after the release. The port must take it up at the seventh edge.
  typedef enum int {NO_PRIOR, PRIOR_READ, PRIOR_WRITE} prior_t;

  function automatic string prior_name(prior_t prior);
    case (prior)
      PRIOR_READ:  return "a read";
      PRIOR_WRITE: return "a write";
      default:     return "no request";
    endcase
  endfunction

  task automatic first_cycle_case(input prior_t prior, input int low_edge, input logic write, input int phase);
    logic [31:0] data;
    time release_at;
    int edges;
    int take_up;

    case_name = $sformatf("%s in the first cycle after the release, %s open before, low from edge %0d of the reset, reset at %0d ps",
                          write ? "write" : "read", prior_name(prior), low_edge, phase);
    data = {16'hF1A5, 8'(low_edge), 8'(phase / 100)};
    if (!write) write_scratch(data ^ 32'h0000_FFFF);

    @(posedge cfg_clk);
    if (prior != NO_PRIOR) begin
      #1;
      raise(prior == PRIOR_WRITE, AddrScratch, data ^ 32'h0000_FFFF);
      repeat (3) @(posedge cfg_clk);
    end
    #(phase);
    release_at = $time + CfgResetCycles * cfg_period;

    fork
      config_reset();
      begin
        if (low_edge > 0) begin
          repeat (low_edge) @(posedge cfg_clk);
          #1;
        end
        reg_req = 1'b0;
        reg_write = 'x;
        reg_addr = 'x;
        reg_wdata = 'x;
      end
    join

    if ($time != release_at) miss("bench", "the reset did not last its minimum length");
    access_rule = "access with no request";
    #1;
    raise(write, AddrScratch, data);

    take_up = 0;
    while (dut.u_reg_port.req_level !== 1'b1) begin
      @(posedge cfg_clk);
      #1;
      take_up++;
      if (take_up == TakeUpEdge + answer_edges) begin
        miss("request after the release not taken up", $sformatf("no take-up by edge %0d after the release", take_up));
      end
    end
    if (take_up != TakeUpEdge) begin
      miss("take-up edge", $sformatf("taken up at edge %0d after the release, not %0d", take_up, TakeUpEdge));
    end

    wait_ack(1'b1, answer_edges, "request after the release not answered", edges);
    if (!write && reg_rdata !== scratch_value) begin
      miss("read data", $sformatf("reg_rdata %h, SCRATCH holds %h", reg_rdata, scratch_value));
    end
    close_request("request after the release not made once");
    if (write) begin
      scratch_value = data;
      check_scratch("write lost");
    end
    first_cases++;
  endtask

  // Request lowered in the reset
  // An open or answered request meets the reset, and reg_req is low for width
  // edges from reset edge low_edge (edge 0 is the first after the assertion),
  // then rises again for the same address, with new data for a write. The
  // port must take it up at the seventh edge after the release and answer it
  // once.
  task automatic lowered_case(input logic write, input bit answered, input int offset,
                              input int low_edge, input int width, input int phase);
    logic [31:0] data;
    logic [31:0] new_data;
    int edges;
    int take_up;

    case_name = $sformatf("%s %s, cfg_rst_n %0d edges and %0d ps after the %s, reg_req low for %0d edge%s from reset edge %0d",
                          write ? "write" : "read", answered ? "answered" : "open", offset, phase,
                          answered ? "answer" : "raise", width, width > 1 ? "s" : "", low_edge);
    data = {write ? 16'hB0A7 : 16'hD0E5, 8'(low_edge), 8'(phase * 100 / cfg_period)};
    new_data = data ^ 32'h00FF_0000;
    if (!write) write_scratch(data);

    @(posedge cfg_clk);
    #1;
    raise(write, AddrScratch, data);
    if (answered) wait_ack(1'b1, 4 + answer_edges, "plain access not answered", edges);
    if (offset == 0) #(phase - 1);
    else begin
      repeat (offset) @(posedge cfg_clk);
      #(phase);
    end

    if (reg_ack === 1'b1) lowered_answered++;
    else if (accesses != accesses_at_raise) lowered_made++;
    else lowered_unmade++;

    // An access that the clk half started before it saw the reset, within
    // three clk cycles, still shows at the slice registers one cycle later.
    fork
      config_reset();
      begin
        repeat (low_edge) @(posedge cfg_clk);
        #1;
        reg_req = 1'b0;
        if (write) reg_wdata = new_data;
        repeat (width) @(posedge cfg_clk);
        #1;
        reg_req = 1'b1;
      end
      begin
        #(4 * clk_period);
        access_rule = "access in reset";
      end
    join

    // new request from the release
    raised_wdata = reg_wdata;
    accesses_at_raise = accesses;
    ack_rule = "lowered request answered before its take-up";
    access_rule = "lowered request accessed before its take-up";
    take_up = 0;
    while (dut.u_reg_port.req_level !== 1'b1) begin
      @(posedge cfg_clk);
      #1;
      take_up++;
      if (take_up == TakeUpEdge + answer_edges) begin
        miss("lowered request not taken up", $sformatf("no take-up by edge %0d after the release", take_up));
      end
    end
    if (take_up != TakeUpEdge) begin
      miss("take-up edge", $sformatf("taken up at edge %0d after the release, not %0d", take_up, TakeUpEdge));
    end
    ack_rule = "";
    access_rule = "";

    wait_ack(1'b1, answer_edges, "lowered request not answered", edges);
    if (!write && reg_rdata !== scratch_value) begin
      miss("read data", $sformatf("reg_rdata %h, SCRATCH holds %h", reg_rdata, scratch_value));
    end
    close_request("lowered request not made once");
    if (write) begin
      scratch_value = new_data;
      check_scratch("write lost");
    end
    lowered_cases++;
  endtask

  // Run
  // A watchdog ends a run that hangs in a step without its own bound.
  initial begin
    #(64'(TimeLimitCycles) * cfg_period);
    $fatal(1, "reg port reset miss, time limit: the run did not end (%s)", case_name);
  end

  initial begin
    logic [31:0] read_data;
    int transfer;
    int offset_limit;

    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("revision=%s", revision) || !(revision inside {"base", "drop"})) begin
      miss("bench", "+revision=base or +revision=drop is needed");
    end
    if (!(test_name inside {"all", "held", "first", "lowered"})) miss("bench", $sformatf("unknown test %s", test_name));

    // The specification allows either clock slower than rated while a cfg_clk
    // period spans 1 to 15 clk periods.
    if (clk_period < ClkRated || cfg_period < CfgRated || clk_period % 2 != 0 || cfg_period % 2 != 0
        || cfg_period < clk_period || cfg_period > 15 * clk_period) begin
      miss("bench", $sformatf("clk at %0d ps and cfg_clk at %0d ps are outside the specified range", clk_period, cfg_period));
    end
    answer_edges = (AccessClkCycles * clk_period + cfg_period - 1) / cfg_period + 4;
    if (HoldCycles <= TakeUpEdge + answer_edges) miss("bench", "the hold after the release is shorter than a take-up and answer");

    // both resets at their minimum length from an unknown start, then idle
    #50;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        repeat (ResetCycles) @(posedge clk);
        #1 rst_n = 1'b1;
      end
      begin
        repeat (CfgResetCycles) @(posedge cfg_clk);
        #1 cfg_rst_n = 1'b1;
      end
    join
    repeat (40) @(posedge cfg_clk);
    watching = 1;

    case_name = "identification";
    plain_access(1'b0, AddrId, 'x, read_data, transfer);
    if (read_data !== (revision == "drop" ? IdDrop : IdBase)) begin
      miss("identification", $sformatf("ID reads %h on the %s revision", read_data, revision));
    end
    write_scratch(32'h1234_5678);
    check_scratch("first write lost");
    $display("plain access answered %0d cfg_clk edges after the raise", transfer);

    offset_limit = transfer + 4;
    if (test_name inside {"all", "held"}) begin
      for (int offset = 0; offset <= offset_limit; offset++) begin
        for (int phase = 0; phase < PhaseCount; phase++) begin
          held_case(1'b1, offset, phase_ps(Phases[phase]), 1 + (offset + phase) % 3);
          held_case(1'b0, offset, phase_ps(Phases[phase]), 1 + (offset + phase + 1) % 3);
        end
      end
    end

    if (test_name inside {"all", "first"}) begin
      for (int prior = NO_PRIOR; prior <= PRIOR_WRITE; prior++) begin
        foreach (Phases[phase]) begin
          first_cycle_case(prior_t'(prior), 0, phase % 2 == 0, phase_ps(Phases[phase]));
          first_cycle_case(prior_t'(prior), 1 + 7 * (phase % 2), phase % 2 == 1, phase_ps(Phases[phase]));
          first_cycle_case(prior_t'(prior), CfgResetCycles - 1, phase % 2 == 0, phase_ps(Phases[phase]));
        end
      end
    end

    if (test_name inside {"all", "lowered"}) begin
      for (int low_edge = 0; low_edge < CfgResetCycles; low_edge++) begin
        foreach (LowPhases[phase]) begin
          for (int write = 0; write < 2; write++) begin
            lowered_case(write[0], 1'b0, (low_edge + phase) % (transfer - 1), low_edge, 1, phase_ps(LowPhases[phase]));
            lowered_case(write[0], 1'b1, (low_edge + phase) % 3, low_edge, 1, phase_ps(LowPhases[phase]));
          end
        end
        if (low_edge < CfgResetCycles - 1) begin
          lowered_case(low_edge % 2 == 0, low_edge % 4 >= 2, low_edge % (transfer - 1), low_edge, 2,
                       phase_ps(LowPhases[low_edge % LowPhaseCount]));
        end
      end
    end

    // Each sweep must have met the access in each of its three stages
    if (test_name inside {"all", "held"} && (held_unmade == 0 || held_made == 0 || held_answered == 0)) begin
      miss("sweep", $sformatf("held: reset before the access in %0d cases, during it in %0d, after the answer in %0d",
           held_unmade, held_made, held_answered));
    end
    if (test_name inside {"all", "lowered"} && (lowered_unmade == 0 || lowered_made == 0 || lowered_answered == 0)) begin
      miss("sweep", $sformatf("lowered: reset before the access in %0d cases, during it in %0d, after the answer in %0d",
           lowered_unmade, lowered_made, lowered_answered));
    end

    repeat (10) @(posedge cfg_clk);
    $display("held through the reset: %0d cases, reset before the access in %0d, during it in %0d, after the answer in %0d",
             held_cases, held_unmade, held_made, held_answered);
    $display("raised in the first cycle after the release: %0d cases", first_cases);
    $display("lowered in the reset: %0d cases, reset before the access in %0d, during it in %0d, after the answer in %0d",
             lowered_cases, lowered_unmade, lowered_made, lowered_answered);
    $display("reg port reset PASS: %s on the %s revision, clk %0d ps, cfg_clk %0d ps, %0d accesses",
             test_name, revision, clk_period, cfg_period, accesses);
    $finish;
  end

endmodule
