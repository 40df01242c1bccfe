// Mosaic compositor
module compositor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        scan_en,
  input  logic [11:0][5:0] tile_cfg,
  input  logic [23:0] bg_color,
  input  logic [23:0] border_color,
  input  logic [23:0] alarm_color,
  input  logic [2:0]  border_width,
  input  logic [4:0]  border_alpha,
  input  logic [4:0]  alarm_alpha,
  input  logic [11:0] tile_ready,
  input  logic [11:0] ready_buffer,
  output logic [11:0] shown_buffer,
  output logic [11:0] tile_valid,
  output logic        rq_valid,
  output logic [3:0]  rq_bank,
  output logic [10:0] rq_addr,
  input  logic [11:0][63:0] rd_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_sof,
  output logic        out_eol
);

  import azores_mv_pkg::*;

  // Words that may be in flight or buffered at once
  localparam int CREDIT = 12;
  localparam int SKID_DEPTH = CREDIT - 1;

  typedef struct packed {
    logic       valid;
    logic       chroma;
    logic       read;
    logic [3:0] bank;
    logic       alarm;
    logic [7:0] border;
    logic       sof;
    logic       eol;
  } slot_tag_t;

  typedef struct packed {
    logic        sof;
    logic        eol;
    logic [31:0] data;
  } out_word_t;

  logic [11:0] ready_seen;
  logic [11:0] ready_buffer_seen;

  logic        start_pending;
  logic        gap;
  logic        chroma_slot;
  logic [3:0]  group;
  logic [1:0]  column;
  logic [5:0]  tile_line;
  logic [1:0]  tile_row;
  logic [9:0]  luma_base;
  logic [9:0]  chroma_base;
  logic [3:0]  pending;
  logic        line_step;
  logic        line_clk;

  logic [11:0][5:0] tile_shadow;
  logic [2:0]  width_next;
  logic [23:0] bg_next;
  logic [23:0] border_color_next;
  logic [23:0] alarm_color_next;
  logic [4:0]  border_alpha_next;
  logic [4:0]  alarm_alpha_next;
  logic        frame_clk;

  logic [23:0] bg_active;
  logic [4:0]  alarm_scale;
  logic [2:0][11:0] alarm_offset;
  logic [4:0]  border_scale;
  logic [2:0][11:0] border_offset;

  logic [3:0]  position;
  logic [5:0]  slot_cfg;
  logic [3:0]  slot_flow;
  logic [15:0] valid_by_flow;
  logic [15:0] buffer_by_flow;
  logic        slot_read;
  logic        slot_buffer;
  logic [9:0]  slot_word;
  logic        line_border;
  logic [7:0]  slot_border;
  logic        issue;
  logic        issue_words;
  logic        transfer;
  logic        request;
  logic        request_clk;

  slot_tag_t   tag [5];

  logic [11:0][63:0] return_data;
  logic [63:0] returned;
  logic [63:0] luma_hold;
  logic        luma_return;
  logic        luma_clk;
  logic        group_start;
  logic        group_busy;
  logic        group_clk;
  logic        group_start_clk;

  logic [1:0][31:0] group_data;
  logic [31:0] group_last;
  logic [5:0]  group_border;
  logic [1:0]  group_left;
  logic        group_background;
  logic        group_alarm;
  logic        group_eol;

  logic        word_valid;
  logic [31:0] word_data;
  logic        word_background;
  logic        word_alarm;
  logic [1:0]  word_border;
  logic        word_sof;
  logic        word_eol;

  logic [4:0]  alarm_amount;
  logic [4:0]  border_amount;
  logic        colour_start;
  logic        colour_clk;

  logic [7:0]  sample_cb;
  logic [7:0]  sample_yl;
  logic [7:0]  sample_cr;
  logic [7:0]  sample_yr;
  logic [7:0]  alarm_cb;
  logic [7:0]  alarm_yl;
  logic [7:0]  alarm_cr;
  logic [7:0]  alarm_yr;
  logic [7:0]  final_cb;
  logic [7:0]  final_yl;
  logic [7:0]  final_cr;
  logic [7:0]  final_yr;

  logic        blend_valid;
  out_word_t   blend_word;

  out_word_t   skid [SKID_DEPTH];
  logic [3:0]  skid_head;
  logic [3:0]  skid_tail;
  logic [3:0]  skid_count;
  logic        load_out;
  logic        output_load;
  logic        output_clk;
  logic        skid_push;
  logic        skid_pop;

  function automatic logic [7:0] blend(input logic [7:0] sample, input logic [4:0] scale, input logic [11:0] offset);
    logic [11:0] sum;
    sum = 12'(sample) * 12'(scale) + offset;
    return sum[11:4];
  endfunction

  function automatic logic [31:0] pair_word(input logic [63:0] luma, input logic [63:0] chroma, input int index);
    return {luma[16*index+8 +: 8], chroma[16*index+8 +: 8], luma[16*index +: 8], chroma[16*index +: 8]};
  endfunction

  // Register the hand-over levels after the long wire
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= '0;
      ready_buffer_seen <= '0;
    end else begin
      ready_seen <= tile_ready;
      ready_buffer_seen <= ready_buffer;
    end
  end

  // Look up the slot's tile
  assign position = {tile_row, column};
  assign slot_cfg = tile_shadow[position];
  assign slot_flow = slot_cfg[3:0];
  assign valid_by_flow = {4'b0000, tile_valid};
  assign buffer_by_flow = {4'b0000, shown_buffer};
  assign slot_read = valid_by_flow[slot_flow];
  assign slot_buffer = buffer_by_flow[slot_flow];
  assign slot_word = (chroma_slot ? chroma_base : luma_base) + 10'(group);

  // Mark the luma positions of the group that lie in the border
  assign line_border = (tile_line < 6'(width_next)) || (tile_line >= 6'(LUMA_ROWS) - 6'(width_next));

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      slot_border[i] = slot_cfg[4] && (line_border || ((group == 4'd0) && (i < int'(width_next))) || ((group == 4'd11) && (i + int'(width_next) >= 8)));
    end
  end

  // Space one slot every other cycle and keep room for every word in flight
  assign issue = !start_pending && !gap && (!chroma_slot || (pending <= 4'(CREDIT - 4)));
  assign issue_words = issue && chroma_slot;
  assign transfer = out_valid && out_ready;

  // Step the raster
  assign line_step = issue_words && (group == 4'd11) && (column == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b1;
      gap <= 1'b0;
      chroma_slot <= 1'b0;
      group <= '0;
      column <= '0;
    end else begin
      gap <= issue;

      if (start_pending) begin
        start_pending <= 1'b0;
      end

      if (issue) begin
        chroma_slot <= !chroma_slot;
      end

      if (issue_words) begin
        group <= (group == 4'd11) ? 4'd0 : group + 4'd1;
      end

      if (issue_words && (group == 4'd11)) begin
        column <= column + 2'd1;
      end

      if (line_step && (tile_line == 6'(LUMA_ROWS - 1))) begin
        start_pending <= (tile_row == 2'd2);
      end
    end
  end

  // Advance the tile line and its word bases
  clk_gate u_line_gate (
    .clk       (clk),
    .enable    (line_step),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_line <= '0;
      tile_row <= '0;
      luma_base <= '0;
      chroma_base <= 10'(CHROMA_BASE);
    end else if (tile_line == 6'(LUMA_ROWS - 1)) begin
      tile_line <= '0;
      luma_base <= '0;
      chroma_base <= 10'(CHROMA_BASE);
      tile_row <= (tile_row == 2'd2) ? 2'd0 : tile_row + 2'd1;
    end else begin
      tile_line <= tile_line + 6'd1;
      luma_base <= luma_base + 10'd12;
      if (tile_line[0]) begin
        chroma_base <= chroma_base + 10'd12;
      end
    end
  end

  // Count words issued and not yet sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending + (issue_words ? 4'd4 : 4'd0) - 4'(transfer);
    end
  end

  // Take the frame's settings and switch waiting tiles at frame start
  clk_gate u_frame_gate (
    .clk       (clk),
    .enable    (start_pending),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_shadow <= '0;
      width_next <= '0;
      bg_next <= '0;
      border_color_next <= '0;
      alarm_color_next <= '0;
      border_alpha_next <= '0;
      alarm_alpha_next <= '0;
      shown_buffer <= '0;
      tile_valid <= '0;
    end else begin
      tile_shadow <= tile_cfg;
      width_next <= border_width;
      bg_next <= bg_color;
      border_color_next <= border_color;
      alarm_color_next <= alarm_color;
      border_alpha_next <= border_alpha;
      alarm_alpha_next <= alarm_alpha;
      for (int f = 0; f < FLOWS; f++) begin
        if (ready_seen[f] && (ready_buffer_seen[f] != shown_buffer[f])) begin
          shown_buffer[f] <= ready_buffer_seen[f];
          tile_valid[f] <= 1'b1;
        end
      end
    end
  end

  // Launch the bank read
  assign request = issue && slot_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_valid <= 1'b0;
    end else begin
      rq_valid <= request;
    end
  end

  // Register the read's bank and address
  clk_gate u_request_gate (
    .clk       (clk),
    .enable    (request),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_bank <= '0;
      rq_addr <= '0;
    end else begin
      rq_bank <= slot_flow;
      rq_addr <= {slot_buffer, slot_word};
    end
  end

  // Carry the slot's tag to the return registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 5; s++) begin
        tag[s] <= '0;
      end
    end else begin
      tag[0].valid <= issue;
      tag[0].chroma <= chroma_slot;
      tag[0].read <= slot_read;
      tag[0].bank <= slot_flow;
      tag[0].alarm <= slot_cfg[5];
      tag[0].border <= slot_border;
      tag[0].sof <= (tile_row == 2'd0) && (tile_line == 6'd0) && (column == 2'd0) && (group == 4'd0);
      tag[0].eol <= (column == 2'd3) && (group == 4'd11);
      for (int s = 1; s < 5; s++) begin
        tag[s] <= tag[s-1];
      end
    end
  end

  // Register each bank's return, clocked only when its read comes back
  for (genvar b = 0; b < FLOWS; b++) begin : g_return
    logic        return_clk;
    logic [63:0] held;

    clk_gate u_return_gate (
      .clk       (clk),
      .enable    (tag[3].valid && tag[3].read && (tag[3].bank == 4'(b))),
      .scan_en   (scan_en),
      .gated_clk (return_clk)
    );

    always_ff @(posedge return_clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= rd_data[b];
      end
    end

    assign return_data[b] = held;
  end

  // Select the returning bank
  always_comb begin
    returned = '0;
    for (int b = 0; b < FLOWS; b++) begin
      if (tag[4].bank == 4'(b)) begin
        returned = return_data[b];
      end
    end
  end

  // Hold the luma word until its chroma word returns
  assign luma_return = tag[4].valid && !tag[4].chroma && tag[4].read;

  clk_gate u_luma_gate (
    .clk       (clk),
    .enable    (luma_return),
    .scan_en   (scan_en),
    .gated_clk (luma_clk)
  );

  always_ff @(posedge luma_clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_hold <= '0;
    end else begin
      luma_hold <= returned;
    end
  end

  // Split the luma and chroma words into four pixel pairs
  assign group_start = tag[4].valid && tag[4].chroma;
  assign group_busy = group_start || (group_left != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= group_busy;
    end
  end

  // Send the first pair and shift the others out one a cycle
  clk_gate u_group_gate (
    .clk       (clk),
    .enable    (group_busy),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_data <= '0;
      group_border <= '0;
      group_left <= '0;
      word_data <= '0;
      word_background <= 1'b0;
      word_alarm <= 1'b0;
      word_border <= '0;
      word_sof <= 1'b0;
      word_eol <= 1'b0;
    end else if (group_start) begin
      group_data[0] <= pair_word(luma_hold, returned, 1);
      group_data[1] <= pair_word(luma_hold, returned, 2);
      group_border <= tag[4].border[7:2];
      group_left <= 2'd3;
      word_data <= pair_word(luma_hold, returned, 0);
      word_background <= !tag[4].read;
      word_alarm <= tag[4].alarm;
      word_border <= tag[4].border[1:0];
      word_sof <= tag[4].sof;
      word_eol <= 1'b0;
    end else begin
      group_data[0] <= group_data[1];
      group_data[1] <= group_last;
      group_border <= {2'b00, group_border[5:2]};
      group_left <= group_left - 2'd1;
      word_data <= group_data[0];
      word_background <= group_background;
      word_alarm <= group_alarm;
      word_border <= group_border[1:0];
      word_sof <= 1'b0;
      word_eol <= group_eol && (group_left == 2'd1);
    end
  end

  // Keep the last pair and the group's flags
  clk_gate u_group_start_gate (
    .clk       (clk),
    .enable    (group_start),
    .scan_en   (scan_en),
    .gated_clk (group_start_clk)
  );

  always_ff @(posedge group_start_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_last <= '0;
      group_background <= 1'b0;
      group_alarm <= 1'b0;
      group_eol <= 1'b0;
    end else begin
      group_last <= pair_word(luma_hold, returned, 3);
      group_background <= !tag[4].read;
      group_alarm <= tag[4].alarm;
      group_eol <= tag[4].eol;
    end
  end

  // Apply the frame's colours when its first word enters the select stage
  assign alarm_amount = (alarm_alpha_next > 5'd16) ? 5'd16 : alarm_alpha_next;
  assign border_amount = (border_alpha_next > 5'd16) ? 5'd16 : border_alpha_next;
  assign colour_start = group_start && tag[4].sof;

  clk_gate u_colour_gate (
    .clk       (clk),
    .enable    (colour_start),
    .scan_en   (scan_en),
    .gated_clk (colour_clk)
  );

  always_ff @(posedge colour_clk or negedge rst_n) begin
    if (!rst_n) begin
      bg_active <= '0;
      alarm_scale <= '0;
      alarm_offset <= '0;
      border_scale <= '0;
      border_offset <= '0;
    end else begin
      bg_active <= bg_next;
      alarm_scale <= 5'd16 - alarm_amount;
      border_scale <= 5'd16 - border_amount;
      for (int c = 0; c < 3; c++) begin
        alarm_offset[c] <= 12'(alarm_color_next[8*c +: 8]) * 12'(alarm_amount) + 12'd8;
        border_offset[c] <= 12'(border_color_next[8*c +: 8]) * 12'(border_amount) + 12'd8;
      end
    end
  end

  // Blend alarm, then border
  assign sample_cb = word_background ? bg_active[15:8] : word_data[7:0];
  assign sample_yl = word_background ? bg_active[23:16] : word_data[15:8];
  assign sample_cr = word_background ? bg_active[7:0] : word_data[23:16];
  assign sample_yr = word_background ? bg_active[23:16] : word_data[31:24];

  assign alarm_cb = word_alarm ? blend(sample_cb, alarm_scale, alarm_offset[1]) : sample_cb;
  assign alarm_yl = word_alarm ? blend(sample_yl, alarm_scale, alarm_offset[2]) : sample_yl;
  assign alarm_cr = word_alarm ? blend(sample_cr, alarm_scale, alarm_offset[0]) : sample_cr;
  assign alarm_yr = word_alarm ? blend(sample_yr, alarm_scale, alarm_offset[2]) : sample_yr;

  assign final_cb = word_border[0] ? blend(alarm_cb, border_scale, border_offset[1]) : alarm_cb;
  assign final_yl = word_border[0] ? blend(alarm_yl, border_scale, border_offset[2]) : alarm_yl;
  assign final_cr = word_border[0] ? blend(alarm_cr, border_scale, border_offset[0]) : alarm_cr;
  assign final_yr = word_border[1] ? blend(alarm_yr, border_scale, border_offset[2]) : alarm_yr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_valid <= 1'b0;
      blend_word <= '0;
    end else begin
      blend_valid <= word_valid;
      blend_word.sof <= word_sof;
      blend_word.eol <= word_eol;
      blend_word.data <= {final_yr, final_cr, final_yl, final_cb};
    end
  end

  // Pass words straight to the output register unless the skid buffer holds some.
  // The output and entry gates are enabled from the out_ready port, which the
  // output link budgets at 45% of the cycle outside the block, so keep their
  // enable logic shallow.
  assign load_out = !out_valid || out_ready;
  assign output_load = load_out && ((skid_count != 4'd0) || blend_valid);
  assign skid_pop = load_out && (skid_count != 4'd0);
  assign skid_push = blend_valid && !(load_out && (skid_count == 4'd0));

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      out_valid <= 1'b0;
    end else if (load_out) begin
      out_valid <= (skid_count != 4'd0) || blend_valid;
    end
  end

  // Load the output word
  clk_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      out_data <= '0;
      out_sof <= 1'b0;
      out_eol <= 1'b0;
    end else if (skid_count != 4'd0) begin
      {out_sof, out_eol, out_data} <= skid[skid_head];
    end else begin
      {out_sof, out_eol, out_data} <= blend_word;
    end
  end

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
    end else begin
      if (skid_push) begin
        skid_tail <= (skid_tail == 4'(SKID_DEPTH - 1)) ? 4'd0 : skid_tail + 4'd1;
      end

      if (skid_pop) begin
        skid_head <= (skid_head == 4'(SKID_DEPTH - 1)) ? 4'd0 : skid_head + 4'd1;
      end

      skid_count <= skid_count + 4'(skid_push) - 4'(skid_pop);
    end
  end

  // Write a pushed word into its entry
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic      entry_clk;
    out_word_t entry;

    clk_gate u_entry_gate (
      .clk       (clk),
      .enable    (skid_push && (skid_tail == 4'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge link_rst_n) begin
      if (!link_rst_n) begin
        entry <= '0;
      end else begin
        entry <= blend_word;
      end
    end

    assign skid[i] = entry;
  end

  // Check read spacing, group overlap and the skid buffer
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(rq_valid && tag[1].valid && tag[1].read))
    else $error("compositor: bank reads in consecutive cycles");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(group_start && (group_left != 2'd0)))
    else $error("compositor: pixel groups overlap");

  assert property (@(posedge clk) disable iff (link_rst_n !== 1'b1) !(skid_push && !skid_pop && (skid_count == 4'(SKID_DEPTH))))
    else $error("compositor: skid buffer overflow");

endmodule
