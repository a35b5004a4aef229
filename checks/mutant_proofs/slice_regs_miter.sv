// Slice registers and their mutant side by side, with the partitions' answers as the interface allows
module slice_regs_miter (
  input logic             clk,
  input logic             rst,
  input logic             acc_valid,
  input logic             acc_write,
  input logic [9:0]       acc_addr,
  input logic [31:0]      acc_wdata,
  input logic             query_running,
  input logic             drain_active,
  input logic             intake_busy,
  input logic             result_done,
  input logic [31:0]      query_stamp,
  input logic [7:0]       preg_rvalid,
  input logic [7:0][31:0] preg_rdata
);

  logic        gold_acc_done;
  logic [31:0] gold_acc_rdata;
  logic [31:0] gold_cycle_count;
  logic [7:0]  gold_preg_valid;
  logic        gold_preg_write;
  logic [5:0]  gold_preg_addr;
  logic [31:0] gold_preg_wdata;
  logic        gate_acc_done;
  logic [31:0] gate_acc_rdata;
  logic [31:0] gate_cycle_count;
  logic [7:0]  gate_preg_valid;
  logic        gate_preg_write;
  logic [5:0]  gate_preg_addr;
  logic [31:0] gate_preg_wdata;

  slice_regs u_gold (
    .clk           (clk),
    .rst           (rst),
    .acc_valid     (acc_valid),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_done      (gold_acc_done),
    .acc_rdata     (gold_acc_rdata),
    .query_running (query_running),
    .drain_active  (drain_active),
    .intake_busy   (intake_busy),
    .result_done   (result_done),
    .query_stamp   (query_stamp),
    .cycle_count   (gold_cycle_count),
    .preg_valid    (gold_preg_valid),
    .preg_write    (gold_preg_write),
    .preg_addr     (gold_preg_addr),
    .preg_wdata    (gold_preg_wdata),
    .preg_rvalid   (preg_rvalid),
    .preg_rdata    (preg_rdata)
  );

  slice_regs_mutant u_gate (
    .clk           (clk),
    .rst           (rst),
    .acc_valid     (acc_valid),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_done      (gate_acc_done),
    .acc_rdata     (gate_acc_rdata),
    .query_running (query_running),
    .drain_active  (drain_active),
    .intake_busy   (intake_busy),
    .result_done   (result_done),
    .query_stamp   (query_stamp),
    .cycle_count   (gate_cycle_count),
    .preg_valid    (gate_preg_valid),
    .preg_write    (gate_preg_write),
    .preg_addr     (gate_preg_addr),
    .preg_wdata    (gate_preg_wdata),
    .preg_rvalid   (preg_rvalid),
    .preg_rdata    (preg_rdata)
  );

  // A partition answers an access three clk edges after its preg_valid pulse, and only then
  logic [7:0] access_delay [3];

  always_ff @(posedge clk) begin
    access_delay[0] <= gold_preg_valid;
    access_delay[1] <= access_delay[0];
    access_delay[2] <= access_delay[1];
  end

  always @* begin
    assume ((preg_rvalid & ~access_delay[2]) == 8'd0);
  end

  // A reset lasts at least 64 cycles
  logic [6:0] reset_cycles;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_cycles <= 7'd0;
    end else if (reset_cycles != 7'd64) begin
      reset_cycles <= reset_cycles + 7'd1;
    end
  end

  always @* begin
    if (reset_cycles != 7'd0 && reset_cycles != 7'd64) begin
      assume (rst);
    end
  end

  always @* begin
    assert (gold_acc_done == gate_acc_done);
    assert (gold_acc_rdata == gate_acc_rdata);
    assert (gold_cycle_count == gate_cycle_count);
    assert (gold_preg_valid == gate_preg_valid);
    assert (gold_preg_write == gate_preg_write);
    assert (gold_preg_addr == gate_preg_addr);
    assert (gold_preg_wdata == gate_preg_wdata);
  end

endmodule
