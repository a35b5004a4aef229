// cfg_clk half of the register bridge. A request on the pins is held and
// passed on as a level, and the acknowledge level coming back is
// synchronized and answered with the data that the clk half holds. While
// clk is in reset the request is answered here with the abort value. A new
// request waits until the returning acknowledge has fallen, and after a
// reset also until the request pin has been seen low, in a sample taken
// while cfg_rst_n was asserted or after the release.
module reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        cfg_rst_async_n,
  input  logic        clk_in_reset,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // clk half
  output logic        req_level,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_level,
  input  logic [31:0] ack_rdata
);

  localparam logic [31:0] ABORT_VALUE = 32'hDEAD_0000;

  typedef enum logic [2:0] {
    WAIT_LOW = 3'd0,
    CLOSE    = 3'd1,
    IDLE     = 3'd2,
    REQUEST  = 3'd3,
    ANSWER   = 3'd4
  } state_t;

  state_t      state_q;
  logic        reg_req_q;
  logic        reg_req_prev_q;
  logic        reg_write_q;
  logic [9:0]  reg_addr_q;
  logic [31:0] reg_wdata_q;
  logic        req_level_q;
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;
  logic        ack_sync;

  sync_cell u_ack_sync (
    .clk (cfg_clk),
    .d   (ack_level),
    .q   (ack_sync)
  );

  // Request pin capture. During the reset it keeps any low sample, so that
  // it leaves the reset low only if the pin was seen low while cfg_rst_n was
  // asserted, and a request held high through the reset is not taken as a
  // new one. cfg_rst arrives two edges after the assertion, so the two
  // samples taken before it count as well.
  always_ff @(posedge cfg_clk) begin
    reg_req_prev_q <= reg_req_q;
    if (cfg_rst) begin
      reg_req_q <= reg_req_q & reg_req_prev_q & reg_req;
    end else begin
      reg_req_q <= reg_req;
    end
  end

  // address and data, held while a request is open
  always_ff @(posedge cfg_clk) begin
    if (state_q == IDLE) begin
      reg_write_q <= reg_write;
      reg_addr_q  <= reg_addr;
      reg_wdata_q <= reg_wdata;
    end
  end

  // handshake
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      state_q     <= WAIT_LOW;
      req_level_q <= 1'b0;
      reg_ack_q   <= 1'b0;
      reg_rdata_q <= '0;
    end else begin
      case (state_q)
        WAIT_LOW: begin
          if (!reg_req_q) begin
            state_q <= CLOSE;
          end
        end
        CLOSE: begin
          if (!ack_sync) begin
            state_q <= IDLE;
          end
        end
        IDLE: begin
          if (reg_req_q && clk_in_reset) begin
            state_q     <= ANSWER;
            reg_ack_q   <= 1'b1;
            reg_rdata_q <= ABORT_VALUE;
          end else if (reg_req_q) begin
            state_q     <= REQUEST;
            req_level_q <= 1'b1;
          end
        end
        REQUEST: begin
          if (clk_in_reset) begin
            state_q     <= ANSWER;
            req_level_q <= 1'b0;
            reg_ack_q   <= 1'b1;
            reg_rdata_q <= ABORT_VALUE;
          end else if (ack_sync) begin
            state_q     <= ANSWER;
            reg_ack_q   <= 1'b1;
            reg_rdata_q <= ack_rdata;
          end
        end
        default: begin
          if (!reg_req_q) begin
            state_q     <= CLOSE;
            req_level_q <= 1'b0;
            reg_ack_q   <= 1'b0;
          end
        end
      endcase
    end
  end

  assign reg_ack   = reg_ack_q & cfg_rst_async_n;
  assign reg_rdata = reg_rdata_q;
  assign req_level = req_level_q;
  assign req_write = reg_write_q;
  assign req_addr  = reg_addr_q;
  assign req_wdata = reg_wdata_q;

endmodule
