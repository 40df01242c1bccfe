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

  logic        write_arrives;
  logic        read_hit;
  logic        take_write;
  logic        access;

  logic        arrival_clk;
  logic        address_clk;
  logic        data_clk;

  logic        sram_enable;
  logic        sram_write;
  logic [10:0] sram_addr;
  logic [63:0] sram_data;
  logic [63:0] sram_read_data;

  logic        read_sampled;
  logic        capture_clk;

  // Arbitrate: a read wins over the held write
  assign write_arrives = wb_valid && (wb_bank == BANK);
  assign read_hit = rq_valid && (rq_bank == BANK);
  assign take_write = write_valid && !read_hit;
  assign access = read_hit || take_write;

  // Hold a write that loses to a read. The arrival register is the whole
  // write buffer: reads of a bank never come in consecutive cycles and
  // neither do its writes, so a held write leaves in the next cycle, before
  // another write can arrive.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_arrives || (write_valid && read_hit);
    end
  end

  // Register the write bus on arrival
  clk_gate u_arrival_gate (
    .clk       (clk),
    .enable    (write_arrives),
    .scan_en   (scan_en),
    .gated_clk (arrival_clk)
  );

  always_ff @(posedge arrival_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      write_data <= '0;
    end else begin
      write_addr <= wb_addr;
      write_data <= wb_data;
    end
  end

  // Drive the SRAM pins from the arbiter register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= access;
      sram_write <= !read_hit;
    end
  end

  // Load the address for every access
  clk_gate u_address_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_addr <= '0;
    end else begin
      sram_addr <= read_hit ? rq_addr : write_addr;
    end
  end

  // Load the data only for a write
  clk_gate u_data_gate (
    .clk       (clk),
    .enable    (take_write),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_data <= '0;
    end else begin
      sram_data <= write_data;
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
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write_arrives && write_valid && read_hit))
    else $error("bank %0d: write arrived while one was held", BANK);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_hit && sram_enable && !sram_write))
    else $error("bank %0d: reads in consecutive cycles", BANK);

endmodule
