// Slice registers on clk. An access from the register bridge is answered
// from the local registers in the next cycle, or forwarded to the
// partition that owns the window at 0x200 + 64p, in which case the answer
// waits for that partition's read-valid pulse.
module slice_regs (
  input  logic             clk,
  input  logic             rst,

  // bridge access
  input  logic             acc_valid,
  input  logic             acc_write,
  input  logic [9:0]       acc_addr,
  input  logic [31:0]      acc_wdata,
  output logic             acc_done,
  output logic [31:0]      acc_rdata,

  // status sources
  input  logic             query_running,
  input  logic             drain_active,
  input  logic             intake_busy,
  input  logic             result_done,
  input  logic [31:0]      query_stamp,
  output logic [31:0]      cycle_count,

  // partition register ports
  output logic [7:0]       preg_valid,
  output logic             preg_write,
  output logic [5:0]       preg_addr,
  output logic [31:0]      preg_wdata,
  input  logic [7:0]       preg_rvalid,
  input  logic [7:0][31:0] preg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h7B1D_0100;

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_STATUS      = 10'h001;
  localparam logic [9:0] ADDR_QUERIES     = 10'h002;
  localparam logic [9:0] ADDR_LAST_CYCLES = 10'h003;
  localparam logic [9:0] ADDR_SCRATCH     = 10'h004;

  logic [31:0] cycle_q;
  logic [31:0] queries_q;
  logic [31:0] last_cycles_q;
  logic [31:0] scratch_q;

  logic        window;
  logic [2:0]  window_part;
  logic [31:0] local_rdata;

  logic [7:0]  preg_valid_q;
  logic        preg_write_q;
  logic [5:0]  preg_addr_q;
  logic [31:0] preg_wdata_q;
  logic [7:0]  preg_rvalid_q;
  logic [31:0] preg_rdata_q;
  logic [2:0]  target_q;
  logic        waiting_q;

  logic        done_q;
  logic [31:0] rdata_q;

  assign window      = acc_addr[9];
  assign window_part = acc_addr[8:6];

  // local read
  always_comb begin
    case (acc_addr)
      ADDR_ID:          local_rdata = ID_VALUE;
      ADDR_STATUS:      local_rdata = {29'd0, intake_busy, drain_active, query_running};
      ADDR_QUERIES:     local_rdata = queries_q;
      ADDR_LAST_CYCLES: local_rdata = last_cycles_q;
      ADDR_SCRATCH:     local_rdata = scratch_q;
      default:          local_rdata = 32'd0;
    endcase
  end

  // counters and scratch
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_q       <= '0;
      queries_q     <= '0;
      last_cycles_q <= '0;
      scratch_q     <= '0;
    end else begin
      cycle_q <= cycle_q + 32'd1;
      if (result_done) begin
        queries_q     <= queries_q + 32'd1;
        last_cycles_q <= cycle_q - query_stamp - 32'd1;
      end
      if (acc_valid && acc_write && acc_addr == ADDR_SCRATCH) begin
        scratch_q <= acc_wdata;
      end
    end
  end

  // partition window
  always_ff @(posedge clk) begin
    if (rst) begin
      preg_valid_q  <= '0;
      preg_rvalid_q <= '0;
      waiting_q     <= 1'b0;
      target_q      <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        preg_valid_q[p] <= acc_valid & window & (window_part == 3'(p));
      end
      preg_rvalid_q <= preg_rvalid;
      if (acc_valid && window) begin
        waiting_q <= 1'b1;
        target_q  <= window_part;
      end else if (preg_rvalid_q[target_q]) begin
        waiting_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid && window) begin
      preg_write_q <= acc_write;
      preg_addr_q  <= acc_addr[5:0];
      preg_wdata_q <= acc_wdata;
    end
    preg_rdata_q <= preg_rdata[target_q];
  end

  // answer
  always_ff @(posedge clk) begin
    if (rst) begin
      done_q  <= 1'b0;
      rdata_q <= '0;
    end else begin
      done_q <= (acc_valid & ~window) | (waiting_q & preg_rvalid_q[target_q]);
      if (acc_valid && !window) begin
        rdata_q <= local_rdata;
      end else if (waiting_q && preg_rvalid_q[target_q]) begin
        rdata_q <= preg_rdata_q;
      end
    end
  end

  assign acc_done    = done_q;
  assign acc_rdata   = rdata_q;
  assign cycle_count = cycle_q;
  assign preg_valid  = preg_valid_q;
  assign preg_write  = preg_write_q;
  assign preg_addr   = preg_addr_q;
  assign preg_wdata  = preg_wdata_q;

endmodule
