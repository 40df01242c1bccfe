// Tile writer
module tile_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        row_luma_valid,
  input  logic [3:0]  row_luma_flow,
  input  logic        row_luma_buffer,
  input  logic [5:0]  row_luma_row,
  input  logic [6:0]  row_luma_x,
  input  logic [15:0] row_luma_acc,
  input  logic        row_chroma_valid,
  input  logic [3:0]  row_chroma_flow,
  input  logic        row_chroma_buffer,
  input  logic [4:0]  row_chroma_row,
  input  logic [6:0]  row_chroma_x,
  input  logic [15:0] row_chroma_acc,
  input  logic        tile_done,
  input  logic [3:0]  tile_done_flow,
  input  logic        tile_done_buffer,
  output logic        wb_valid,
  output logic [3:0]  wb_bank,
  output logic [10:0] wb_addr,
  output logic [63:0] wb_data,
  output logic [11:0] tile_ready,
  output logic [11:0] ready_buffer,
  input  logic [11:0] shown_buffer
);

  import azores_mv_pkg::*;

  // Size the queue for two words. A component completes a word at most every
  // eight cycles, and the luma and chroma words of one cycle go to one bank,
  // so the pair has left within three cycles and never meets the next pair.
  // Keep the depth a power of two because the pointers wrap.
  localparam int QUEUE_DEPTH = 2;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  // Hand over eight edges after the last word enters the bus register. The
  // word reaches the SRAM within four edges (bank input register, one cycle
  // lost to a read, SRAM pin register), so the other four are margin.
  localparam logic [2:0] HANDOVER_DELAY = 3'd7;

  typedef struct packed {
    logic [3:0]  bank;
    logic [10:0] addr;
    logic [63:0] data;
  } write_t;

  // round a row value to 8 bits
  function automatic logic [7:0] rounded(input logic [15:0] acc);
    logic [16:0] sum;
    sum = {1'b0, acc} + 17'd128;
    return sum[16] ? 8'hff : 8'(sum >> 8);
  endfunction

  logic                         writer_clk;
  logic                         writer_enable;
  logic                         bus_clk;

  logic [7:0]                   luma_byte;
  logic [7:0]                   chroma_byte;
  logic [6:0][7:0]              luma_pack;
  logic [6:0][7:0]              chroma_pack;
  logic                         luma_push;
  logic                         chroma_push;
  write_t                       luma_entry;
  write_t                       chroma_entry;

  write_t [QUEUE_DEPTH-1:0]     queue;
  logic [POINTER_BITS-1:0]      write_pointer;
  logic [POINTER_BITS-1:0]      read_pointer;
  logic [COUNT_BITS-1:0]        count;
  logic [COUNT_BITS-1:0]        count_next;
  logic                         pop;

  logic                         handover_pending;
  logic [3:0]                   handover_flow;
  logic                         handover_buffer;
  logic [COUNT_BITS-1:0]        handover_words;
  logic [2:0]                   handover_delay;
  logic                         handover;
  logic [11:0]                  shown_buffer_q;

  // Clock the writer while row values, queued words, a bus word or a hand-over
  // are in flight. The clock also runs during reset, so that a simulation whose
  // reset is low from time zero still loads the reset values.
  assign writer_enable = ~rst_n
                       | row_luma_valid | row_chroma_valid
                       | (count != '0) | wb_valid
                       | tile_done | handover_pending;

  clk_gate u_writer_gate (
    .clk       (clk),
    .enable    (writer_enable),
    .scan_en   (scan_en),
    .gated_clk (writer_clk)
  );

  assign luma_byte = rounded(row_luma_acc);

  assign chroma_byte = rounded(row_chroma_acc);

  // collect positions 8k to 8k+6, the eighth completes the word
  for (genvar i = 0; i < 7; i++) begin : g_pack
    logic       luma_clk;
    logic       luma_enable;
    logic [7:0] luma_held;
    logic       chroma_clk;
    logic       chroma_enable;
    logic [7:0] chroma_held;

    assign luma_enable = row_luma_valid & (row_luma_x[2:0] == 3'(i));

    assign chroma_enable = row_chroma_valid & (row_chroma_x[2:0] == 3'(i));

    clk_gate u_luma_gate (
      .clk       (writer_clk),
      .enable    (luma_enable),
      .scan_en   (scan_en),
      .gated_clk (luma_clk)
    );

    clk_gate u_chroma_gate (
      .clk       (writer_clk),
      .enable    (chroma_enable),
      .scan_en   (scan_en),
      .gated_clk (chroma_clk)
    );

    always_ff @(posedge luma_clk or negedge rst_n) begin
      if (!rst_n) begin
        luma_held <= '0;
      end else begin
        luma_held <= luma_byte;
      end
    end

    always_ff @(posedge chroma_clk or negedge rst_n) begin
      if (!rst_n) begin
        chroma_held <= '0;
      end else begin
        chroma_held <= chroma_byte;
      end
    end

    assign luma_pack[i] = luma_held;

    assign chroma_pack[i] = chroma_held;
  end

  assign luma_push = row_luma_valid & (row_luma_x[2:0] == 3'd7);

  assign chroma_push = row_chroma_valid & (row_chroma_x[2:0] == 3'd7);

  // address luma row r word k at 12 r + k and chroma at 648 + 12 r + k
  assign luma_entry.bank = row_luma_flow;

  assign luma_entry.addr = {row_luma_buffer, 10'(12 * row_luma_row + row_luma_x[6:3])};

  assign luma_entry.data = {luma_byte, luma_pack};

  assign chroma_entry.bank = row_chroma_flow;

  assign chroma_entry.addr = {row_chroma_buffer, 10'(CHROMA_BASE + 12 * row_chroma_row + row_chroma_x[6:3])};

  assign chroma_entry.data = {chroma_byte, chroma_pack};

  // queue the words, luma first when both complete together
  assign pop = (count != '0) & ~(wb_valid & (wb_bank == queue[read_pointer].bank));

  assign count_next = count + COUNT_BITS'(luma_push) + COUNT_BITS'(chroma_push) - COUNT_BITS'(pop);

  // clock each entry only for the word written into it
  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
    logic   entry_clk;
    logic   luma_here;
    logic   chroma_here;
    write_t held;

    assign luma_here = luma_push & (write_pointer == POINTER_BITS'(k));

    assign chroma_here = chroma_push & (write_pointer + POINTER_BITS'(luma_push) == POINTER_BITS'(k));

    clk_gate u_entry_gate (
      .clk       (writer_clk),
      .enable    (luma_here | chroma_here),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= chroma_here ? chroma_entry : luma_entry;
      end
    end

    assign queue[k] = held;
  end

  // advance the pointers and the count
  always_ff @(posedge writer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(luma_push) + POINTER_BITS'(chroma_push);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      count <= count_next;
    end
  end

  // hold back a word for the bank written in the last cycle
  clk_gate u_bus_gate (
    .clk       (writer_clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge writer_clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= pop;
    end
  end

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_bank <= '0;
      wb_addr <= '0;
      wb_data <= '0;
    end else begin
      wb_bank <= queue[read_pointer].bank;
      wb_addr <= queue[read_pointer].addr;
      wb_data <= queue[read_pointer].data;
    end
  end

  // Wait for the words queued up to tile_done to leave the queue, then give
  // the last one the fixed delay to reach the bank.
  assign handover = handover_pending & (handover_words == '0) & (handover_delay == 3'd0);

  always_ff @(posedge writer_clk or negedge rst_n) begin
    if (!rst_n) begin
      handover_pending <= 1'b0;
      handover_flow <= '0;
      handover_buffer <= 1'b0;
      handover_words <= '0;
      handover_delay <= '0;
    end else if (tile_done) begin
      handover_pending <= 1'b1;
      handover_flow <= tile_done_flow;
      handover_buffer <= tile_done_buffer;
      handover_words <= count_next;
      handover_delay <= HANDOVER_DELAY;
    end else if (handover_pending) begin
      if (handover_words != '0) begin
        handover_words <= handover_words - COUNT_BITS'(pop);
      end else if (handover_delay != 3'd0) begin
        handover_delay <= handover_delay - 3'd1;
      end else begin
        handover_pending <= 1'b0;
      end
    end
  end

  // register the shown buffer on arrival from the east end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shown_buffer_q <= '0;
    end else begin
      shown_buffer_q <= shown_buffer;
    end
  end

  // hold each tile ready until the compositor shows its buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_ready <= '0;
      ready_buffer <= '0;
    end else begin
      for (int f = 0; f < FLOWS; f++) begin
        if (handover & (handover_flow == 4'(f))) begin
          tile_ready[f] <= 1'b1;
          ready_buffer[f] <= handover_buffer;
        end else if (shown_buffer_q[f] == ready_buffer[f]) begin
          tile_ready[f] <= 1'b0;
        end
      end
    end
  end

  // check the queue bound and one hand-over at a time
  no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    32'(count) + 32'(luma_push) + 32'(chroma_push) <= QUEUE_DEPTH + 32'(pop));

  one_handover : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(tile_done & handover_pending));

endmodule
