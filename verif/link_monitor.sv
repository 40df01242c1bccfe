// Register link coverage and access check

module link_monitor (
  input logic        clk_reg,
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        rst_n,
  input logic        scan_mode,
  input logic        reg_req,
  input logic        reg_ack,
  input logic        reg_we,
  input logic [9:0]  reg_addr,
  input logic [31:0] reg_wdata,
  input logic [31:0] reg_rdata,
  input logic        rb_req,
  input logic        rb_we,
  input logic [9:0]  rb_addr,
  input logic [31:0] rb_wdata,
  input logic        rb_west_ack,
  input logic [31:0] rb_west_rdata,
  input logic        rb_east_ack,
  input logic [31:0] rb_east_rdata,
  input logic        core_run,
  input logic        ack_seen,
  input logic        flushing,
  input logic        checking,
  input logic        stale
);

  typedef struct {
    int          id;
    logic        we;
    logic [9:0]  addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    int          made;
    int          made_after;
    bit          reset_met;
    bit          acked;
    bit          abandoned;
  } access_t;

  // Branch counts
  longint flush_acks = 0;
  longint stale_tags = 0;
  longint tag_matches = 0;
  bit     was_checking = 1'b0;

  // Access records, the latest request and the one before it
  access_t latest = '{id: 0, default: '0};
  access_t earlier = '{id: -1, default: '0};
  int      next_id = 1;
  int      served_id = 0;
  bit      core_in_reset = 1'b0;
  longint  requests = 0;
  longint  core_accesses = 0;
  longint  acknowledged = 0;
  longint  acked_in_reset = 0;
  longint  made_twice = 0;
  longint  errors = 0;

  function automatic string describe(access_t access);
    return $sformatf("%0s of 0x%03h", access.we ? "write" : "read", access.addr);
  endfunction

  function automatic bit same_access(access_t access);
    return access.id > 0 && rb_we === access.we && rb_addr === access.addr && (!access.we || rb_wdata === access.wdata);
  endfunction

  function automatic void report(string text);
    errors++;
    $error("link monitor: %s", text);
  endfunction

  // Count the two guarded branches of the link. Each edge sees the values
  // from before it, as the link's own flops do.
  always @(posedge clk_reg) begin
    if (core_run === 1'b1 && flushing === 1'b1 && ack_seen === 1'b1) begin
      flush_acks++;
      $display("[%0t ps] link: acknowledge seen while flushing", $time);
    end
    if (was_checking && stale === 1'b1) begin
      stale_tags++;
      $display("[%0t ps] link: stale tag", $time);
    end
    if (was_checking && stale !== 1'b1 && flushing !== 1'b1)
      tag_matches++;
    was_checking = checking === 1'b1;
  end

  // Record each request as the processor raises it
  always @(posedge reg_req) begin
    earlier = latest;
    latest = '{id: next_id, we: reg_we, addr: reg_addr, wdata: reg_wdata, default: '0};
    next_id++;
    requests++;
  end

  always @(negedge reg_req) begin
    if (!latest.acked)
      latest.abandoned = 1'b1;
  end

  // Note the core resets that meet a request
  always @(negedge rst_core_n) begin
    if (scan_mode !== 1'b1) begin
      core_in_reset = 1'b1;
      latest.reset_met = 1'b1;
      earlier.reset_met = 1'b1;
    end
  end

  always @(posedge rst_n) begin
    core_in_reset = 1'b0;
    latest.made_after = 0;
    earlier.made_after = 0;
  end

  // Give each core access to its request. An abandoned request that the core
  // has not yet made comes first, because the link serves it before the next.
  always @(posedge clk_core) begin
    if (rb_req === 1'b1) begin
      core_accesses++;
      if (earlier.abandoned && !earlier.acked && earlier.made == 0 && same_access(earlier)) begin
        earlier.made++;
        earlier.made_after++;
        served_id = earlier.id;
      end else if (same_access(latest)) begin
        if (latest.acked)
          report($sformatf("the core made the %0s again after its acknowledge", describe(latest)));
        latest.made++;
        latest.made_after++;
        served_id = latest.id;
        if (!latest.reset_met && latest.made > 1)
          report($sformatf("the core made the %0s %0d times without a core reset", describe(latest), latest.made));
        if (latest.reset_met && latest.made_after > 2)
          report($sformatf("the core made the %0s %0d times after a core reset", describe(latest), latest.made_after));
      end else if (same_access(earlier)) begin
        if (earlier.acked || earlier.made > 0 && !earlier.reset_met)
          report($sformatf("the core made the %0s again after the next request", describe(earlier)));
        earlier.made++;
        earlier.made_after++;
        served_id = earlier.id;
      end else begin
        report($sformatf("the core made a %0s of 0x%03h that no request asked for", rb_we ? "write" : "read", rb_addr));
        served_id = 0;
      end
    end

    // Keep the data that the bank returns
    if (rb_west_ack === 1'b1 || rb_east_ack === 1'b1) begin
      if (served_id == latest.id)
        latest.rdata = rb_west_ack === 1'b1 ? rb_west_rdata : rb_east_rdata;
      else if (served_id == earlier.id)
        earlier.rdata = rb_west_ack === 1'b1 ? rb_west_rdata : rb_east_rdata;
    end
  end

  // Check each acknowledge against the core accesses made for it
  always @(posedge reg_ack) begin
    if (latest.id > 0 && !latest.acked) begin
      latest.acked = 1'b1;
      acknowledged++;
      if (latest.made == 0)
        report($sformatf("reg_ack rose for the %0s, which the core never made", describe(latest)));
      else if (core_in_reset)
        acked_in_reset++;
      else if (latest.reset_met && latest.made_after == 0)
        report($sformatf("reg_ack rose after the core reset for the %0s, which the core made only before it", describe(latest)));
      else if (!latest.reset_met && latest.made != 1)
        report($sformatf("reg_ack rose for the %0s, which the core made %0d times", describe(latest), latest.made));
      else if (latest.reset_met && latest.made_after == 2)
        made_twice++;
      if (latest.made > 0 && !latest.we && reg_rdata !== latest.rdata)
        report($sformatf("reg_rdata %08h with the acknowledge of the %0s, but the core's last access returned %08h",
                         reg_rdata, describe(latest), latest.rdata));
    end
  end

  final begin
    $display("link coverage: %0d acknowledges seen while flushing, %0d stale tags, %0d matching tags",
             flush_acks, stale_tags, tag_matches);
    $display("link accesses: %0d requests, %0d core accesses, %0d acknowledged, %0d of them during a core reset, %0d made twice after a core reset, %0d errors",
             requests, core_accesses, acknowledged, acked_in_reset, made_twice, errors);
  end

endmodule

bind reg_port link_monitor u_link_monitor (
  .clk_reg      (clk_reg),
  .clk_core     (clk_core),
  .rst_core_n   (rst_core_n),
  .rst_n        (rst_n),
  .scan_mode    (scan_mode),
  .reg_req      (reg_req),
  .reg_ack      (reg_ack),
  .reg_we       (reg_we),
  .reg_addr     (reg_addr),
  .reg_wdata    (reg_wdata),
  .reg_rdata    (reg_rdata),
  .rb_req       (rb_req),
  .rb_we        (rb_we),
  .rb_addr      (rb_addr),
  .rb_wdata     (rb_wdata),
  .rb_west_ack  (rb_west_ack),
  .rb_west_rdata(rb_west_rdata),
  .rb_east_ack  (rb_east_ack),
  .rb_east_rdata(rb_east_rdata),
  .core_run     (core_run),
  .ack_seen     (u_ack_sync.q),
  .flushing     (link_state == LINK_FLUSH),
  .checking     (link_state == LINK_CHECK),
  .stale        (link_state == LINK_STALE)
);
