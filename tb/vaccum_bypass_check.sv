// Accumulator bypass check

module vaccum_bypass_check (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] luma_sram_2,
  input logic [2:0] chroma_sram_2,
  input logic [2:0] luma_bypass_2,
  input logic [2:0] chroma_bypass_2
);

  longint cycles = 0;
  longint reads = 0;
  longint bypassed = 0;

  // Count the edges checked
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      cycles++;
      if (|{luma_sram_2, chroma_sram_2})
        reads++;
    end
  end

  // The bypass registers also load in idle cycles, where stale positions often match, so only a read at the add
  // stage must find its bypass empty.
  luma_bypass_unused : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                        |luma_sram_2 |-> luma_bypass_2 == 3'b000)
    else begin
      bypassed++;
      $error("vaccum: a luma read at the add stage took the bypass (%b), because its position was written within three cycles",
             luma_bypass_2);
    end

  chroma_bypass_unused : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                          |chroma_sram_2 |-> chroma_bypass_2 == 3'b000)
    else begin
      bypassed++;
      $error("vaccum: a chroma read at the add stage took the bypass (%b), because its position was written within three cycles",
             chroma_bypass_2);
    end

  final
    $display("vaccum bypass check: %0d clk_core edges out of reset, %0d with a read at the add stage, %0d reads took the bypass",
             cycles, reads, bypassed);

endmodule

bind vaccum vaccum_bypass_check u_bypass_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .luma_sram_2    (luma_sram_2),
  .chroma_sram_2  (chroma_sram_2),
  .luma_bypass_2  (luma_bypass_2),
  .chroma_bypass_2(chroma_bypass_2)
);
