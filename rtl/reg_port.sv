// Register port and clock-domain crossing
module reg_port (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rst_core_n,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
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

  // Clock cycles with the acknowledge low before the link serves again after
  // a core reset. An acknowledge from before the reset can still be on its way
  // through the synchronizer, and its tag would tell it apart anyway.
  localparam logic [1:0] FLUSH_CYCLES = 2'd3;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACKNOWLEDGE
  } port_state_t;

  typedef enum logic [2:0] {
    LINK_FLUSH,
    LINK_IDLE,
    LINK_REQUEST,
    LINK_CHECK,
    LINK_STALE,
    LINK_RELEASE
  } link_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_DONE
  } core_state_t;

  logic        port_open;
  logic        port_rst_n;
  logic        core_run;

  port_state_t port_state;
  logic        take;
  logic        grant;
  logic        deliver;
  logic        rdata_enable;
  logic        rdata_clk;
  logic        request_clk;

  link_state_t link_state;
  logic [1:0]  flush_count;
  logic        request_pending;
  logic        request_level;
  logic        request_tag;
  logic        request_we;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;
  logic        ack_seen;
  logic        ack_tag;

  core_state_t core_state;
  logic        request_seen;
  logic        core_ack;
  logic        core_tag;
  logic [31:0] core_rdata;
  logic        serve;
  logic        bus_enable;
  logic        bus_clk;
  logic        answer;
  logic        return_clk;

  // Synchronize the register-domain reset
  reset_sync u_port_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .scan_mode (scan_mode),
    .close_n   (port_open),
    .rst_out_n (port_rst_n)
  );

  // See the core reset in clk_reg, on clock edges
  reset_sync u_core_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .close_n   (core_run),
    .rst_out_n ()
  );

  // Take a request only when the link has finished the last one and holds no
  // access that it still has to raise again after a core reset, since the
  // request register would take the new address and data over that access's.
  // The port closes a cycle before its own reset, so that reg_ack and
  // reg_rdata never change at the edge where that reset clears them.
  assign take = (port_state == PORT_IDLE) && reg_req && (link_state == LINK_IDLE) && !request_pending &&
                core_run && port_open;

  assign grant = (link_state == LINK_CHECK) && (ack_tag == request_tag) && core_run && port_open;

  // Processor side of the handshake. An acknowledged access stays
  // acknowledged until reg_req falls, whatever the core does meanwhile.
  always_ff @(posedge clk_reg or negedge port_rst_n) begin
    if (!port_rst_n) begin
      port_state <= PORT_IDLE;
      reg_ack <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (take) begin
            port_state <= PORT_WAIT;
          end
        end

        PORT_WAIT: begin
          if (grant) begin
            reg_ack <= 1'b1;
            port_state <= PORT_ACKNOWLEDGE;
          end
        end

        PORT_ACKNOWLEDGE: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end

        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // Take the read data with the acknowledge and keep it while reg_ack is high
  assign deliver = (port_state == PORT_WAIT) && (link_state == LINK_REQUEST) && ack_seen && port_open;

  // Clock the read data also during reset. A simulation whose reset is low
  // from time zero then still clears it.
  assign rdata_enable = deliver || !port_rst_n;

  clk_gate u_rdata_gate (
    .clk       (clk_reg),
    .enable    (rdata_enable),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= core_rdata;
    end
  end

  // Request register. It has no reset, so that neither reset can change the
  // address or data while the core samples them. Its gate enable takes
  // reg_req straight from the port, which the half-period input budget of
  // clk_reg leaves time for.
  clk_gate u_request_gate (
    .clk       (clk_reg),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_we <= reg_we;
    request_addr <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // Bring the core acknowledge back
  sync_2ff u_ack_sync (
    .clk   (clk_reg),
    .rst_n (1'b1),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // Run the link to the core. A register-domain reset does not stop it, so an
  // access that was taken always finishes. A core reset withdraws the request,
  // and a request that was not yet acknowledged is raised again afterwards
  // with a new tag.
  always_ff @(posedge clk_reg) begin
    if (!core_run) begin
      link_state <= LINK_FLUSH;
      flush_count <= '0;
      request_level <= 1'b0;
      // Forget the request only when both domains are in reset, as at power-up
      if (!port_rst_n) begin
        request_pending <= 1'b0;
        request_tag <= 1'b0;
      end
    end else begin
      case (link_state)
        LINK_FLUSH: begin
          if (ack_seen) begin
            flush_count <= '0;
          end else if (flush_count == FLUSH_CYCLES - 2'd1) begin
            link_state <= LINK_IDLE;
          end else begin
            flush_count <= flush_count + 2'd1;
          end
        end

        LINK_IDLE: begin
          if (take || request_pending) begin
            request_pending <= 1'b1;
            request_level <= 1'b1;
            request_tag <= ~request_tag;
            link_state <= LINK_REQUEST;
          end
        end

        LINK_REQUEST: begin
          if (ack_seen) begin
            ack_tag <= core_tag;
            link_state <= LINK_CHECK;
          end
        end

        LINK_CHECK: begin
          if (ack_tag == request_tag) begin
            request_pending <= 1'b0;
            request_level <= 1'b0;
            link_state <= LINK_RELEASE;
          end else begin
            link_state <= LINK_STALE;
          end
        end

        LINK_STALE: begin
          if (!ack_seen) begin
            link_state <= LINK_REQUEST;
          end
        end

        LINK_RELEASE: begin
          if (!ack_seen) begin
            link_state <= LINK_IDLE;
          end
        end

        default: begin
          link_state <= LINK_FLUSH;
        end
      endcase
    end
  end

  // Bring the request level into clk_core
  sync_2ff u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  // Serve the request on the internal bus
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      core_ack <= 1'b0;
      rb_req <= 1'b0;
    end else begin
      rb_req <= 1'b0;

      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            rb_req <= 1'b1;
            core_state <= CORE_ACCESS;
          end
        end

        CORE_ACCESS: begin
          if (rb_west_ack || rb_east_ack) begin
            core_ack <= 1'b1;
            core_state <= CORE_DONE;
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

  // Put the request on the bus when it is seen
  assign serve = (core_state == CORE_IDLE) && request_seen;

  // Clock the bus request also during reset, as for the read data
  assign bus_enable = serve || !rst_n;

  clk_gate u_bus_gate (
    .clk       (clk_core),
    .enable    (bus_enable),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_we <= 1'b0;
      rb_addr <= '0;
      rb_wdata <= '0;
    end else begin
      rb_we <= request_we;
      rb_addr <= request_addr;
      rb_wdata <= request_wdata;
    end
  end

  // Return tag and read data. They have no reset, so that a core reset
  // cannot change them while clk_reg takes them behind the acknowledge.
  // Keep the tag on the free clock, because the bus gate also runs during
  // a core reset and would load it there.
  always_ff @(posedge clk_core) begin
    if (serve) begin
      core_tag <= request_tag;
    end
  end

  // Take the read data from the bank that answers
  assign answer = (core_state == CORE_ACCESS) && (rb_west_ack || rb_east_ack);

  clk_gate u_return_gate (
    .clk       (clk_core),
    .enable    (answer),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    core_rdata <= rb_west_ack ? rb_west_rdata : rb_east_rdata;
  end

  // Check that exactly one bank answers, and only to a pending access
  assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1) !(rb_west_ack && rb_east_ack))
    else $error("reg_port: both banks answered");

  assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1) !((rb_west_ack || rb_east_ack) && (core_state != CORE_ACCESS)))
    else $error("reg_port: answer without a pending access");

endmodule
