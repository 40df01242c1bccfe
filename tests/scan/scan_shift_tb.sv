// Azores-MV scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam realtime PERIOD = 40ns;
  localparam int MIN_WINDOW = 32;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  // Start scan_in unknown, so that a chain's first defined output marks its length
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int margin = 128;
  int shifts;
  bit pattern [CHAINS][];
  logic observed [CHAINS][];

  // Both resets stay asserted, because scan_mode alone must hold every
  // internal reset inactive during the shift.
  azores_mv dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b0),
    .clk_reg    (clk_reg),
    .rst_reg_n  (1'b0),
    .in_valid   (1'b0),
    .in_ready   (),
    .in_data    (40'd0),
    .in_flow    (4'd0),
    .in_eol     (1'b0),
    .in_sof     (1'b0),
    .in_field   (1'b0),
    .out_valid  (),
    .out_ready  (1'b0),
    .out_data   (),
    .out_sof    (),
    .out_eol    (),
    .reg_req    (1'b0),
    .reg_ack    (),
    .reg_we     (1'b0),
    .reg_addr   (10'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) clk_reg = ~clk_reg;

  // Count the positions where a chain output equals a pattern delayed by delay
  function automatic int count_matches(int chain, int source, int delay, bit invert);
    int count = 0;
    for (int shift = delay; shift <= shifts; shift++) begin
      if (observed[chain][shift] === (pattern[source][shift - delay] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Find what a failing chain delivers instead: another chain, another length or the inverse.
  // A match must span at least MIN_WINDOW bits, since a short window matches by chance.
  function automatic string explain(int chain);
    int window;
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = length[chain] - margin; delay <= length[chain] + margin; delay++) begin
        window = shifts - delay + 1;
        if (delay < 1 || window < MIN_WINDOW) continue;
        for (int invert = 0; invert < 2; invert++) begin
          if (count_matches(chain, source, delay, invert[0]) == window) begin
            return $sformatf("delivers chain %0d's pattern%s after %0d shifts",
                             source, invert ? " inverted" : "", delay);
          end
        end
      end
    end
    return "delivers no chain's pattern within the margin";
  endfunction

  initial begin
    int passed;
    int failed;
    int first_known;
    int window;
    int good;
    int longest;
    string name;
    string defined;

    // Read the chain lengths
    void'($value$plusargs("margin=%d", margin));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("chain%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan: no length for chain %0d (+chain%0d=N)", chain, chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    if (margin < MIN_WINDOW) $fatal(1, "scan: a margin of %0d shifts is below %0d", margin, MIN_WINDOW);
    shifts = longest + margin;
    $display("scan: %0d chains, %0d shifts of %0.0f ns", CHAINS, shifts, PERIOD / 1ns);

    // Draw every chain its own pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[shifts + 1];
      observed[chain] = new[shifts + 1];
      for (int shift = 0; shift <= shifts; shift++) pattern[chain][shift] = $urandom_range(1);
    end

    // Shift: drive and sample on the falling edge, the chains move on the rising one
    for (int shift = 0; shift <= shifts; shift++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][shift] = scan_out[chain];
        scan_in[chain] = pattern[chain][shift];
      end
      if (shift % 256 == 0) $display("scan: %0d shifts done", shift);
    end

    // Judge each chain on the bits that have come through it
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known = -1;
      for (int shift = 0; shift <= shifts; shift++) begin
        if (!$isunknown(observed[chain][shift])) begin
          first_known = shift;
          break;
        end
      end
      window = shifts - length[chain] + 1;
      good = count_matches(chain, chain, length[chain], 1'b0);
      defined = first_known < 0 ? "never defined" : $sformatf("first defined bit after %0d shifts", first_known);
      if (good == window) begin
        passed++;
        $display("scan: chain %0d length %0d pass, %0d of %0d bits, %s", chain, length[chain], good, window, defined);
      end else begin
        failed++;
        $error("scan: chain %0d length %0d FAIL, %0d of %0d bits, %s, %s",
               chain, length[chain], good, window, defined, explain(chain));
      end
    end

    $display("scan shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
