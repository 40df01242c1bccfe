// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic close_n,
  output logic rst_out_n
);

  logic clear_n;
  logic catch_stage1;
  logic catch_stage2;
  logic sync_stage1;
  logic sync_stage2;
  logic hold_n;

  // Keep the flops out of reset in test mode
  assign clear_n = rst_in_n | scan_mode;

  // Catch the reset, however short, and release it on the second edge
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      catch_stage1 <= 1'b0;
      catch_stage2 <= 1'b0;
    end else begin
      catch_stage1 <= 1'b1;
      catch_stage2 <= catch_stage1;
    end
  end

  // Assert on a clock edge too. The caught reset falls between edges, so
  // these two flops synchronize it, and the ports close on a clean edge.
  always_ff @(posedge clk) begin
    sync_stage1 <= catch_stage2;
    sync_stage2 <= sync_stage1;
  end

  // Reset the logic one cycle after its ports close
  always_ff @(posedge clk) begin
    hold_n <= sync_stage2;
  end

  // Bypass in test mode
  assign close_n = sync_stage2 | scan_mode;
  assign rst_out_n = hold_n | scan_mode;

endmodule
