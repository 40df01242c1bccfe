// Azores-MV four-state reset check

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int OUTPUTS = 6;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CYCLES = 200;

  real core_period;
  real reg_period;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic       in_ready;
  logic       out_valid;
  logic       out_sof;
  logic       out_eol;
  logic       reg_ack;
  logic [8:0] scan_out;

  string names [OUTPUTS] = '{"in_ready", "out_valid", "out_sof", "out_eol", "reg_ack", "scan_out"};
  int samples;
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  string first_phase [OUTPUTS];
  bit checking;
  bit released;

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
    .out_ready  (1'b0),
    .out_data   (),
    .out_sof    (out_sof),
    .out_eol    (out_eol),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_we     (1'b0),
    .reg_addr   (10'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  function automatic bit output_unknown(int index);
    case (index)
      0: return $isunknown(in_ready);
      1: return $isunknown(out_valid);
      2: return $isunknown(out_sof);
      3: return $isunknown(out_eol);
      4: return $isunknown(reg_ack);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  task automatic sample();
    if (!checking) return;
    samples++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (output_unknown(index)) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = $realtime;
          first_phase[index] = released ? "after release" : "in reset";
        end
        unknown[index]++;
      end
    end
  endtask

  // Sample every control output on the falling edge of either clock
  always @(negedge clk_core) sample();
  always @(negedge clk_reg) sample();

  initial begin
    int passed;
    int failed;

    // Run the clocks at the design's periods
    if (!$value$plusargs("core_period=%f", core_period) || !$value$plusargs("reg_period=%f", reg_period)) begin
      $fatal(1, "xcheck: no clock periods (+core_period=NS +reg_period=NS)");
    end
    fork
      forever #(core_period / 2) clk_core = ~clk_core;
      forever #(reg_period / 2) clk_reg = ~clk_reg;
    join_none

    // Hold both resets with the clocks running, then release them off any edge
    $display("xcheck: resets asserted, clk_core %0.3f ns, clk_reg %0.3f ns", core_period, reg_period);
    // The synchronized resets reach some flops only on a clock edge, so the
    // outputs are judged from SETTLE_CYCLES into the reset on.
    repeat (SETTLE_CYCLES) @(posedge clk_reg);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk_reg);
    #(reg_period / 4);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    released = 1'b1;
    $display("xcheck: resets released at %0.1f ns", $realtime);
    repeat (RUN_CYCLES) @(posedge clk_core);

    // Report each output
    passed = 0;
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0) begin
        passed++;
        $display("xcheck: %s pass, defined in all %0d samples", names[index], samples);
      end else begin
        failed++;
        $error("xcheck: %s FAIL, unknown in %0d of %0d samples, first at %0.1f ns %s",
               names[index], unknown[index], samples, first_unknown[index], first_phase[index]);
      end
    end
    $display("xcheck: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
