// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic clear_n;
  logic stage1;
  logic stage2;

  // Keep the flops out of reset in test mode
  assign clear_n = rst_in_n | scan_mode;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Bypass in test mode
  assign rst_out_n = stage2 | scan_mode;

endmodule
