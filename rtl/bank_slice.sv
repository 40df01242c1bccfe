// Tile bank slice
module bank_slice #(parameter logic [3:0] BANK = 4'd0) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wb_valid,
  input  logic [3:0]  wb_bank,
  input  logic [10:0] wb_addr,
  input  logic [63:0] wb_data,
  input  logic        rq_valid,
  input  logic [3:0]  rq_bank,
  input  logic [10:0] rq_addr,
  output logic [63:0] rd_data
);

  logic        write_valid;
  logic [10:0] write_addr;
  logic [63:0] write_data;

  logic        queue_valid;
  logic [10:0] queue_addr;
  logic [63:0] queue_data;

  logic        read_hit;
  logic        take_queue;
  logic        take_direct;
  logic        queue_push;

  logic        sram_enable;
  logic        sram_write;
  logic [10:0] sram_addr;
  logic [63:0] sram_data;
  logic [63:0] sram_read_data;

  logic        read_sampled;
  logic        capture_clk;

  // Register the write bus on arrival
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
    end else begin
      write_valid <= wb_valid && (wb_bank == BANK);
      write_addr <= wb_addr;
      write_data <= wb_data;
    end
  end

  // Arbitrate: a read wins, then the queued write, then the arriving one
  assign read_hit = rq_valid && (rq_bank == BANK);
  assign take_queue = !read_hit && queue_valid;
  assign take_direct = !read_hit && !queue_valid && write_valid;
  assign queue_push = write_valid && !take_direct;

  // Hold a write that loses to a read. One entry is enough: reads of a bank
  // never come in consecutive cycles and neither do its writes, so the held
  // write always leaves before the next one can meet a read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
      queue_addr <= '0;
      queue_data <= '0;
    end else begin
      if (queue_push) begin
        queue_addr <= write_addr;
        queue_data <= write_data;
      end

      queue_valid <= queue_push || (queue_valid && !take_queue);
    end
  end

  // Drive the SRAM pins from the arbiter register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_addr <= '0;
      sram_data <= '0;
    end else begin
      sram_enable <= read_hit || take_queue || take_direct;
      sram_write <= !read_hit;

      if (read_hit) begin
        sram_addr <= rq_addr;
      end else if (take_queue) begin
        sram_addr <= queue_addr;
        sram_data <= queue_data;
      end else if (take_direct) begin
        sram_addr <= write_addr;
        sram_data <= write_data;
      end
    end
  end

  tile_sram u_tile_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .addr       (sram_addr),
    .write_data (sram_data),
    .read_data  (sram_read_data)
  );

  // Flag the read that the SRAM samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled <= 1'b0;
    end else begin
      read_sampled <= sram_enable && !sram_write;
    end
  end

  // Clock the capture register only for a returning read
  clk_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_sampled),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= sram_read_data;
    end
  end

  // Check the held write and the read spacing
  assert property (@(posedge clk) disable iff (!rst_n) !(queue_push && queue_valid && !take_queue))
    else $error("bank %0d: write buffer overflow", BANK);

  assert property (@(posedge clk) disable iff (!rst_n) !(read_hit && sram_enable && !sram_write))
    else $error("bank %0d: reads in consecutive cycles", BANK);

endmodule
