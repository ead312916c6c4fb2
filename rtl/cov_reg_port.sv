// Register port
module cov_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // Host handshake
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Main clock domain reset, synchronized to clk
  input  logic        clk_rst_n,

  // Bridge to the clk domain
  input  logic        bridge_idle,
  output logic        bridge_start,
  input  logic        bridge_done,
  input  logic [31:0] bridge_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5343_4F56;

  typedef enum logic [1:0] {
    PORT_IDLE   = 2'd0,
    PORT_BRIDGE = 2'd1,
    PORT_ACK    = 2'd2
  } port_state_t;

  port_state_t state;
  logic        request;
  logic        clk_running;
  logic        clk_in_reset;
  logic        clk_reset_seen;
  logic        local_access;
  logic        local_begin;
  logic        status_write;
  logic [31:0] local_rdata;
  logic        bridge_write;

  // Sample the request pin
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // Watch the clk domain reset
  cov_sync u_clk_reset_sync (
    .clk        (reg_clk),
    .data_async (clk_rst_n),
    .data_sync  (clk_running)
  );

  assign clk_in_reset = !clk_running;

  // Decode the local addresses
  // An access starts only while reg_req is still high, so its direction, address and write data are
  // the pins as the host holds them for the access, not what it drives after it let go of the bus.
  assign local_access = (reg_addr[15:4] == 12'h000);
  assign local_begin = (state == PORT_IDLE) & request & reg_req & local_access;
  assign status_write = local_begin & reg_write & (reg_addr[3:2] == 2'd1);

  always_comb begin
    case (reg_addr[3:2])
      2'd0:    local_rdata = ID_VALUE;
      2'd1:    local_rdata = {30'd0, clk_reset_seen, clk_in_reset};
      default: local_rdata = 32'd0;
    endcase
  end

  // Record every clk reset
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      clk_reset_seen <= 1'b0;
    end else if (clk_in_reset) begin
      clk_reset_seen <= 1'b1;
    end else if (status_write & reg_wdata[1]) begin
      clk_reset_seen <= 1'b0;
    end
  end

  // Start a bridge access for the other addresses
  assign bridge_start = (state == PORT_IDLE) & request & reg_req & !local_access & bridge_idle;

  // Keep the direction of a bridge access for its read data
  always_ff @(posedge reg_clk) begin
    if (bridge_start) begin
      bridge_write <= reg_write;
    end
  end

  // Run the four-phase handshake
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state <= PORT_IDLE;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (local_begin) begin
            state <= PORT_ACK;
            reg_ack <= 1'b1;
          end else if (bridge_start) begin
            state <= PORT_BRIDGE;
          end
        end
        PORT_BRIDGE: begin
          if (bridge_done) begin
            state <= PORT_ACK;
            reg_ack <= 1'b1;
          end
        end
        default: begin
          if (!request) begin
            state <= PORT_IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Hold the read data while acknowledged
  always_ff @(posedge reg_clk) begin
    if (local_begin) begin
      reg_rdata <= reg_write ? 32'd0 : local_rdata;
    end else if (state == PORT_BRIDGE & bridge_done) begin
      reg_rdata <= bridge_write ? 32'd0 : bridge_rdata;
    end
  end

endmodule
