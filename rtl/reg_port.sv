// Register port and clock-domain crossing
module reg_port (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rst_core_n,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        rb_req,
  output logic        rb_we,
  output logic [9:0]  rb_addr,
  output logic [31:0] rb_wdata,
  input  logic        rb_west_ack,
  input  logic [31:0] rb_west_rdata,
  input  logic        rb_east_ack,
  input  logic [31:0] rb_east_rdata
);

  // A stale acknowledge falls in clk_core within about 50 ns of the request
  // falling, and the return synchronizer shows it for up to 60 ns more. Six
  // clk_reg cycles after the reset release cover both with margin.
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  typedef enum logic [2:0] {
    PORT_SETTLE,
    PORT_IDLE,
    PORT_REQUEST,
    PORT_ACKNOWLEDGE,
    PORT_RELEASE
  } port_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_DONE
  } core_state_t;

  logic        port_rst_n;
  logic        core_seen_n;
  logic        request_keep_n;

  port_state_t port_state;
  logic [2:0]  settle_count;
  logic        request_level;
  logic        request_we;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;
  logic        ack_seen;

  core_state_t core_state;
  logic        request_seen;
  logic        core_ack;
  logic [31:0] core_rdata;

  // Synchronize both resets into clk_reg
  reset_sync u_port_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_out_n (port_rst_n)
  );

  reset_sync u_core_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_seen_n)
  );

  // Clear the request register only when both domains are in reset. A
  // register-domain reset alone must leave it stable, because the core can
  // still be sampling the abandoned request, and a core reset alone must keep
  // the pending request for the access after the reset.
  assign request_keep_n = port_rst_n | core_seen_n;

  always_ff @(posedge clk_reg or negedge request_keep_n) begin
    if (!request_keep_n) begin
      request_we <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else if ((port_state == PORT_IDLE) && reg_req && !ack_seen) begin
      request_we <= reg_we;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // Bring the core acknowledge back, held clear during a core reset
  sync_2ff u_ack_sync (
    .clk   (clk_reg),
    .rst_n (core_seen_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // Run the four-phase handshake. After a register-domain reset the core can
  // still raise a late acknowledge for the abandoned access, so no request is
  // taken before the acknowledge has stayed low for SETTLE_CYCLES cycles.
  always_ff @(posedge clk_reg or negedge port_rst_n) begin
    if (!port_rst_n) begin
      port_state <= PORT_SETTLE;
      settle_count <= '0;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (port_state)
        PORT_SETTLE: begin
          if (ack_seen) begin
            settle_count <= '0;
          end else if (settle_count == SETTLE_CYCLES - 3'd1) begin
            port_state <= PORT_IDLE;
          end else begin
            settle_count <= settle_count + 3'd1;
          end
        end

        PORT_IDLE: begin
          if (reg_req && !ack_seen) begin
            request_level <= 1'b1;
            port_state <= PORT_REQUEST;
          end
        end

        PORT_REQUEST: begin
          if (ack_seen) begin
            reg_ack <= 1'b1;
            port_state <= PORT_ACKNOWLEDGE;
          end
        end

        PORT_ACKNOWLEDGE: begin
          if (!reg_req) begin
            request_level <= 1'b0;
            port_state <= PORT_RELEASE;
          end
        end

        PORT_RELEASE: begin
          if (!ack_seen) begin
            reg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end

        default: begin
          port_state <= PORT_SETTLE;
        end
      endcase
    end
  end

  // Take the read data with the acknowledge and keep it while reg_ack is high
  always_ff @(posedge clk_reg or negedge port_rst_n) begin
    if (!port_rst_n) begin
      reg_rdata <= '0;
    end else if ((port_state == PORT_REQUEST) && ack_seen) begin
      reg_rdata <= core_rdata;
    end else if (!core_seen_n && !reg_ack) begin
      reg_rdata <= '0;
    end
  end

  // Bring the request level into clk_core
  sync_2ff u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  // Serve the request on the internal bus. An access whose request has
  // fallen by the time the bank answers is not acknowledged.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      core_ack <= 1'b0;
      core_rdata <= '0;
      rb_req <= 1'b0;
      rb_we <= 1'b0;
      rb_addr <= '0;
      rb_wdata <= '0;
    end else begin
      rb_req <= 1'b0;

      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            rb_req <= 1'b1;
            rb_we <= request_we;
            rb_addr <= request_addr;
            rb_wdata <= request_wdata;
            core_state <= CORE_ACCESS;
          end
        end

        CORE_ACCESS: begin
          if (rb_west_ack || rb_east_ack) begin
            core_rdata <= rb_west_ack ? rb_west_rdata : rb_east_rdata;
            if (request_seen) begin
              core_ack <= 1'b1;
              core_state <= CORE_DONE;
            end else begin
              core_state <= CORE_IDLE;
            end
          end
        end

        CORE_DONE: begin
          if (!request_seen) begin
            core_ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Check that exactly one bank answers, and only to a pending access
  assert property (@(posedge clk_core) disable iff (!rst_n) !(rb_west_ack && rb_east_ack))
    else $error("reg_port: both banks answered");

  assert property (@(posedge clk_core) disable iff (!rst_n) !((rb_west_ack || rb_east_ack) && (core_state != CORE_ACCESS)))
    else $error("reg_port: answer without a pending access");

endmodule
