// Clock-domain half of the register bridge. The request level from the
// cfg_clk half is synchronized, the held address and data are sampled once
// it is seen high, and the access goes to the slice registers. The answer
// is held in a register and the acknowledge level is raised until the
// request falls. After a reset of either domain a request is taken only
// once it has been seen low, so an access is never made twice.
module reg_bridge (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_in_reset,

  // cfg_clk half
  input  logic        req_level,
  input  logic        req_write,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_level,
  output logic [31:0] ack_rdata,

  // slice registers
  output logic        acc_valid,
  output logic        acc_write,
  output logic [9:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  typedef enum logic [1:0] {
    WAIT_LOW = 2'd0,
    IDLE     = 2'd1,
    ACCESS   = 2'd2,
    ANSWER   = 2'd3
  } state_t;

  state_t      state_q;
  logic        req_sync;
  logic        ack_level_q;
  logic [31:0] ack_rdata_q;
  logic        acc_valid_q;
  logic        acc_write_q;
  logic [9:0]  acc_addr_q;
  logic [31:0] acc_wdata_q;
  logic        start;

  sync_cell u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_sync)
  );

  assign start = (state_q == IDLE) & req_sync & ~cfg_in_reset;

  // An access already sent is always finished, because the slice
  // registers would otherwise answer a later one with its data. A reset of
  // cfg_clk outlasts any access, so the answer is then dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q     <= WAIT_LOW;
      ack_level_q <= 1'b0;
      acc_valid_q <= 1'b0;
    end else begin
      acc_valid_q <= start;
      case (state_q)
        WAIT_LOW: begin
          if (!req_sync && !cfg_in_reset) begin
            state_q <= IDLE;
          end
        end
        IDLE: begin
          if (cfg_in_reset) begin
            state_q <= WAIT_LOW;
          end else if (req_sync) begin
            state_q <= ACCESS;
          end
        end
        ACCESS: begin
          if (acc_done && cfg_in_reset) begin
            state_q <= WAIT_LOW;
          end else if (acc_done) begin
            state_q     <= ANSWER;
            ack_level_q <= 1'b1;
          end
        end
        default: begin
          if (cfg_in_reset) begin
            state_q     <= WAIT_LOW;
            ack_level_q <= 1'b0;
          end else if (!req_sync) begin
            state_q     <= IDLE;
            ack_level_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // access and answer registers
  always_ff @(posedge clk) begin
    if (start) begin
      acc_write_q <= req_write;
      acc_addr_q  <= req_addr;
      acc_wdata_q <= req_wdata;
    end
    if (state_q == ACCESS && acc_done) begin
      ack_rdata_q <= acc_rdata;
    end
  end

  assign ack_level = ack_level_q;
  assign ack_rdata = ack_rdata_q;
  assign acc_valid = acc_valid_q;
  assign acc_write = acc_write_q;
  assign acc_addr  = acc_addr_q;
  assign acc_wdata = acc_wdata_q;

endmodule
