// Register port: an access that a core reset met and a register reset then
// abandoned, against the next request
//
// Each trial follows the interface specification, section Resets, with both
// resets as legal pulses and every request raised as Register port allows.
// E0 is the clk_reg rising edge that takes the first write.
//
// 1. After many idle cycles, just after E0-1, a write of a random value to
//    BG_COLOR is raised.
// 2. rst_core_n falls 15.7 ns before E0, so E0 still takes the write, and the
//    core enters reset before it can make it.
// 3. rst_core_n rises 120 ns plus 0.3 to 1.5 ns after E0, so the block
//    raises the write again at the eighth clk_reg edge after the rise, or
//    at the eleventh at 105 MHz after a double making.
// 4. rst_reg_n falls a margin after the fifth clk_core edge after that rise,
//    when the core reset has ended, and rises 1.4 ns later. The write is
//    abandoned, and since the core reset ended before rst_reg_n fell, the
//    block must make it. reg_req is low from the fall.
// 5. In the first clk_reg cycle after the register reset ends, at the fifth
//    clk_reg edge after rst_reg_n rises, a write of another random value to
//    BORDER_COLOR is raised and completed.
// 6. Both registers are read back through the port. BG_COLOR must hold the
//    abandoned write's value and BORDER_COLOR the second write's.
//
// Plusargs: period_ns (clk_core period, 11.561 by default), trials (48),
// min_edges (the bench fails unless at least this many trials saw the
// second request first at the edge where the block raised the abandoned
// write again, so that the case is reached). It prints one line per trial
// that fails, a summary, and REGRESET PASS or REGRESET FAIL; it ends with
// $fatal on a failure.

`timescale 1ns/1ps

module reg_reset_tb;

  localparam real         REG_PERIOD = 20.0;
  localparam logic [9:0]  BG_COLOR = 10'h050;
  localparam logic [9:0]  BORDER_COLOR = 10'h051;
  localparam int          ACK_TIMEOUT = 64;

  real core_period = 11.561;
  int  trials = 48;
  int  min_edges = 1;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        in_ready;
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_sof;
  logic        out_eol;
  logic [8:0]  scan_out;

  azores_mv dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_data    (40'd0),
    .in_flow    (4'd0),
    .in_eol     (1'b0),
    .in_sof     (1'b0),
    .in_field   (1'b0),
    .out_valid  (out_valid),
    .out_ready  (1'b1),
    .out_data   (out_data),
    .out_sof    (out_sof),
    .out_eol    (out_eol),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  // clk_reg edges at 10, 30, 50 ns; clk_core from 0.37 ns, so that the two
  // clocks meet at every phase over the trials
  always #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.37;
    forever begin
      #(core_period / 2.0) clk_core = 1'b1;
      #(core_period / 2.0) clk_core = 1'b0;
    end
  end

  // clk_reg rising edges, counted
  longint reg_edges = 0;
  always @(posedge clk_reg) reg_edges++;

  int failures = 0;
  int lost_first = 0;
  int lost_second = 0;
  int timeouts = 0;
  int seen_at_raise = 0;
  int max_after_reg_rise = 0;
  int max_after_core_rise = 0;

  function automatic void fail(int trial, string text);
    failures++;
    $display("[%0t ps] trial %0d: FAIL %s", $time, trial, text);
  endfunction

  // One handshake, raised just after a clk_reg edge. Returns the rising edge
  // that saw reg_ack high, or -1 after the time-out.
  task automatic access(input logic write, input logic [9:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output longint ack_edge);
    int waited;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    ack_edge = -1;
    waited = 0;
    forever begin
      @(posedge clk_reg);
      #0.1;
      if (reg_ack === 1'b1) begin
        ack_edge = reg_edges;
        break;
      end
      if (++waited > ACK_TIMEOUT)
        break;
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited++ <= ACK_TIMEOUT) begin
      @(posedge clk_reg);
      #0.1;
    end
    #1.0;
  endtask

  task automatic trial(input int number);
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] rdata;
    longint      e0;
    longint      core_rise_edge;
    longint      reg_rise_edge;
    longint      ack_edge;
    real         rise_after;
    real         fall_margin;

    first_value = {8'd0, 24'($urandom())};
    second_value = {8'd0, 24'($urandom())};
    if (first_value[23:0] == 24'h108080)
      first_value ^= 32'h1;
    if (second_value[23:0] == 24'hEB8080)
      second_value ^= 32'h1;
    rise_after = 0.3 + 1.2 * (number % 25) / 24.0;
    fall_margin = 0.4 + 1.6 * ((number * 7) % 17) / 16.0;

    // 1. the first write, just after E0-1
    @(posedge clk_reg);
    #1.0;
    reg_we = 1'b1;
    reg_addr = BG_COLOR;
    reg_wdata = first_value;
    reg_req = 1'b1;

    // 2. the core reset, 15.7 ns before E0
    #3.3;
    rst_core_n = 1'b0;
    @(posedge clk_reg);
    e0 = reg_edges;

    // 3. its end
    #(6.0 * REG_PERIOD + rise_after);
    rst_core_n = 1'b1;
    core_rise_edge = reg_edges;

    // 4. the register reset after the end of the core reset
    repeat (5) @(posedge clk_core);
    #(fall_margin);
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    #1.4;
    rst_reg_n = 1'b1;
    reg_rise_edge = reg_edges;

    // 5. the second write, in the first cycle after the register reset ends
    repeat (5) @(posedge clk_reg);
    #1.0;
    if (reg_edges + 1 == core_rise_edge + 8 || reg_edges + 1 == core_rise_edge + 11)
      seen_at_raise++;
    access(1'b1, BORDER_COLOR, second_value, rdata, ack_edge);
    if (ack_edge < 0) begin
      timeouts++;
      fail(number, "reg_ack did not rise for the write to BORDER_COLOR");
    end else begin
      if (ack_edge - reg_rise_edge > max_after_reg_rise)
        max_after_reg_rise = int'(ack_edge - reg_rise_edge);
      if (ack_edge - core_rise_edge > max_after_core_rise)
        max_after_core_rise = int'(ack_edge - core_rise_edge);
    end

    // 6. read both back
    repeat (2) @(posedge clk_reg);
    #1.0;
    access(1'b0, BG_COLOR, '0, rdata, ack_edge);
    if (ack_edge < 0) begin
      timeouts++;
      fail(number, "reg_ack did not rise for the read of BG_COLOR");
    end else if (rdata[23:0] !== first_value[23:0]) begin
      lost_first++;
      fail(number, $sformatf("BG_COLOR reads 0x%06h, not 0x%06h: the abandoned write was not made (E0 at edge %0d, rst_core_n rose %0.2f ns after E0+6, rst_reg_n fell %0.2f ns after the fifth clk_core edge)",
                             rdata[23:0], first_value[23:0], e0, rise_after, fall_margin));
    end
    repeat (2) @(posedge clk_reg);
    #1.0;
    access(1'b0, BORDER_COLOR, '0, rdata, ack_edge);
    if (ack_edge < 0) begin
      timeouts++;
      fail(number, "reg_ack did not rise for the read of BORDER_COLOR");
    end else if (rdata[23:0] !== second_value[23:0]) begin
      lost_second++;
      fail(number, $sformatf("BORDER_COLOR reads 0x%06h, not 0x%06h", rdata[23:0], second_value[23:0]));
    end

    // idle cycles, a number that moves the clock phases on
    repeat (12 + number % 5) @(posedge clk_reg);
  endtask

  initial begin
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("min_edges=%d", min_edges));
    // power-up: both resets low together for ten clk_reg cycles
    repeat (10) @(posedge clk_reg);
    #2.0;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (20) @(posedge clk_reg);
    for (int number = 0; number < trials; number++)
      trial(number);
    $display("regreset: clk_core %0.3f ns, %0d trials, %0d with the second request first seen where the abandoned write is raised again, %0d abandoned writes lost, %0d second writes lost, %0d time-outs",
             core_period, trials, seen_at_raise, lost_first, lost_second, timeouts);
    $display("regreset: the second write's reg_ack at most %0d clk_reg edges after rst_reg_n rose and %0d after rst_core_n rose",
             max_after_reg_rise, max_after_core_rise);
    if (seen_at_raise < min_edges) begin
      failures++;
      $display("regreset: FAIL only %0d trials reached the case, fewer than %0d", seen_at_raise, min_edges);
    end
    if (failures == 0) begin
      $display("REGRESET PASS");
      $finish;
    end else begin
      $display("REGRESET FAIL, %0d failures", failures);
      $fatal(1, "regreset: %0d failures", failures);
    end
  end

endmodule
