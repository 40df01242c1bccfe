// Vertical accumulator
module vaccum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hf_valid,
  input  logic [6:0]  hf_x,
  input  logic [9:0]  hf_luma,
  input  logic [9:0]  hf_chroma,
  input  azores_mv_pkg::line_desc_t hf_desc,
  output logic        row_luma_valid,
  output logic [3:0]  row_luma_flow,
  output logic        row_luma_buffer,
  output logic [5:0]  row_luma_row,
  output logic [6:0]  row_luma_x,
  output logic [15:0] row_luma_acc,
  output logic        row_chroma_valid,
  output logic [3:0]  row_chroma_flow,
  output logic        row_chroma_buffer,
  output logic [4:0]  row_chroma_row,
  output logic [6:0]  row_chroma_x,
  output logic [15:0] row_chroma_acc,
  output logic        tile_done,
  output logic [3:0]  tile_done_flow,
  output logic        tile_done_buffer
);

  import azores_mv_pkg::*;

  // pick the old word from the bypass, newest write first, or the capture registers
  function automatic logic [31:0] old_word(
    input logic [2:0]       sram,
    input logic [2:0]       bypass,
    input logic [2:0][31:0] captured_words,
    input logic [2:0][31:0] written_words
  );
    logic [31:0] word;
    if (bypass[0]) begin
      return written_words[0];
    end
    if (bypass[1]) begin
      return written_words[1];
    end
    if (bypass[2]) begin
      return written_words[2];
    end
    word = '0;
    for (int k = 0; k < 3; k++) begin
      word = word | (captured_words[k] & {32{sram[k]}});
    end
    return word;
  endfunction

  // add the line to the current row and start or keep the next row
  function automatic logic [31:0] updated_word(
    input logic [31:0] word,
    input logic        slot,
    input logic        first,
    input logic        close,
    input logic [15:0] term_current,
    input logic [15:0] term_next
  );
    logic [15:0] current;
    logic [15:0] other;
    current = slot ? word[31:16] : word[15:0];
    other = slot ? word[15:0] : word[31:16];
    if (first) begin
      current = '0;
    end
    current = current + term_current;
    if (close) begin
      other = term_next;
    end
    return slot ? {current, other} : {other, current};
  endfunction

  // weight a sample, (s w) >> 2 fits 16 bits for w up to 256
  function automatic logic [15:0] weighted(input logic [9:0] sample, input logic [8:0] weight);
    return 16'((19'(sample) * 19'(weight)) >> 2);
  endfunction

  // prefer the most recent write of the same position
  function automatic logic [2:0] bypass_select(input logic [2:0] written, input logic [2:0] match);
    logic [2:0] hit;
    hit = written & match;
    if (hit[0]) begin
      return 3'b001;
    end
    if (hit[1]) begin
      return 3'b010;
    end
    return {hit[2], 2'b00};
  endfunction

  logic              gated_clk;
  logic              busy;

  logic [2:0]        luma_sram_in;
  logic [2:0]        chroma_sram_in;

  logic [2:0]        luma_sram_0;
  logic [2:0]        chroma_sram_0;
  logic [3:0]        flow_0;
  logic [1:0]        group_0;
  logic [6:0]        x_0;
  logic              buffer_0;
  logic              first_0;
  logic              last_0;
  logic              luma_close_0;
  logic              luma_slot_0;
  logic [5:0]        luma_row_0;
  logic [9:0]        luma_sample_0;
  logic [8:0]        luma_weight_current_0;
  logic [8:0]        luma_weight_next_0;
  logic              chroma_close_0;
  logic              chroma_slot_0;
  logic [4:0]        chroma_row_0;
  logic [9:0]        chroma_sample_0;
  logic [8:0]        chroma_weight_current_0;
  logic [8:0]        chroma_weight_next_0;

  logic [2:0]        luma_sram_1;
  logic [2:0]        chroma_sram_1;
  logic [3:0]        flow_1;
  logic [6:0]        x_1;
  logic              buffer_1;
  logic              first_1;
  logic              last_1;
  logic              luma_close_1;
  logic              luma_slot_1;
  logic [5:0]        luma_row_1;
  logic [9:0]        luma_sample_1;
  logic [8:0]        luma_weight_current_1;
  logic [8:0]        luma_weight_next_1;
  logic              chroma_close_1;
  logic              chroma_slot_1;
  logic [4:0]        chroma_row_1;
  logic [9:0]        chroma_sample_1;
  logic [8:0]        chroma_weight_current_1;
  logic [8:0]        chroma_weight_next_1;

  logic [2:0]        match;

  logic [2:0][31:0]  read_data;
  logic [2:0][31:0]  captured;
  logic [2:0]        luma_sram_2;
  logic [2:0]        chroma_sram_2;
  logic [3:0]        flow_2;
  logic [6:0]        x_2;
  logic              buffer_2;
  logic              first_2;
  logic              last_2;
  logic              luma_close_2;
  logic              luma_slot_2;
  logic [5:0]        luma_row_2;
  logic [15:0]       luma_term_current_2;
  logic [15:0]       luma_term_next_2;
  logic [2:0]        luma_bypass_2;
  logic              chroma_close_2;
  logic              chroma_slot_2;
  logic [4:0]        chroma_row_2;
  logic [15:0]       chroma_term_current_2;
  logic [15:0]       chroma_term_next_2;
  logic [2:0]        chroma_bypass_2;

  logic [31:0]       luma_update;
  logic [31:0]       chroma_update;

  logic [2:0]        luma_sram_3;
  logic [2:0]        chroma_sram_3;
  logic [3:0]        flow_3;
  logic [1:0]        group_3;
  logic [6:0]        x_3;
  logic              buffer_3;
  logic              last_3;
  logic [31:0]       luma_word_3;
  logic [31:0]       chroma_word_3;

  logic              luma_written_4;
  logic              chroma_written_4;
  logic [3:0]        flow_4;
  logic [6:0]        x_4;
  logic              buffer_4;
  logic [31:0]       luma_word_4;
  logic [31:0]       chroma_word_4;

  logic [31:0]       luma_word_5;
  logic [31:0]       chroma_word_5;

  // stop the pipeline clock when nothing is in flight
  assign busy = hf_valid
              | (|luma_sram_0) | (|chroma_sram_0) | last_0
              | (|luma_sram_1) | (|chroma_sram_1) | last_1
              | (|luma_sram_2) | (|chroma_sram_2) | last_2
              | (|luma_sram_3) | (|chroma_sram_3) | last_3
              | luma_written_4 | chroma_written_4 | tile_done;

  clk_gate u_clk_gate (
    .clk       (clk),
    .enable    (busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // place luma of flow f in SRAM f mod 3 and chroma in the next
  assign luma_sram_in = 3'b001 << (hf_desc.flow % 4'd3);

  assign chroma_sram_in = {luma_sram_in[1:0], luma_sram_in[2]};

  // drive port A from the address register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_sram_0 <= '0;
      chroma_sram_0 <= '0;
      flow_0 <= '0;
      group_0 <= '0;
      x_0 <= '0;
      buffer_0 <= 1'b0;
      first_0 <= 1'b0;
      last_0 <= 1'b0;
      luma_close_0 <= 1'b0;
      luma_slot_0 <= 1'b0;
      luma_row_0 <= '0;
      luma_sample_0 <= '0;
      luma_weight_current_0 <= '0;
      luma_weight_next_0 <= '0;
      chroma_close_0 <= 1'b0;
      chroma_slot_0 <= 1'b0;
      chroma_row_0 <= '0;
      chroma_sample_0 <= '0;
      chroma_weight_current_0 <= '0;
      chroma_weight_next_0 <= '0;
    end else begin
      luma_sram_0 <= (hf_valid & hf_desc.luma_use) ? luma_sram_in : 3'b000;
      chroma_sram_0 <= (hf_valid & hf_desc.chroma_use) ? chroma_sram_in : 3'b000;
      flow_0 <= hf_desc.flow;
      group_0 <= 2'(hf_desc.flow / 4'd3);
      x_0 <= hf_x;
      buffer_0 <= hf_desc.buffer;
      first_0 <= hf_desc.first;
      last_0 <= hf_valid & hf_desc.done & (hf_x == 7'(TILE_WIDTH - 1));
      luma_close_0 <= hf_desc.luma_close;
      luma_slot_0 <= hf_desc.luma_slot;
      luma_row_0 <= hf_desc.luma_row;
      luma_sample_0 <= hf_luma;
      luma_weight_current_0 <= hf_desc.luma_w0;
      luma_weight_next_0 <= hf_desc.luma_w1;
      chroma_close_0 <= hf_desc.chroma_close;
      chroma_slot_0 <= hf_desc.chroma_slot;
      chroma_row_0 <= hf_desc.chroma_row;
      chroma_sample_0 <= hf_chroma;
      chroma_weight_current_0 <= hf_desc.chroma_w0;
      chroma_weight_next_0 <= hf_desc.chroma_w1;
    end
  end

  // read on port A at edge 1, write on port B at edge 4
  for (genvar k = 0; k < 3; k++) begin : g_acc
    acc_sram u_acc_sram (
      .clk        (clk),
      .read_en    (luma_sram_0[k] | chroma_sram_0[k]),
      .read_addr  ({chroma_sram_0[k], group_0, x_0}),
      .read_data  (read_data[k]),
      .write_en   (luma_sram_3[k] | chroma_sram_3[k]),
      .write_addr ({chroma_sram_3[k], group_3, x_3}),
      .write_data (luma_sram_3[k] ? luma_word_3 : chroma_word_3)
    );
  end

  // carry the output while the SRAM reads
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_sram_1 <= '0;
      chroma_sram_1 <= '0;
      flow_1 <= '0;
      x_1 <= '0;
      buffer_1 <= 1'b0;
      first_1 <= 1'b0;
      last_1 <= 1'b0;
      luma_close_1 <= 1'b0;
      luma_slot_1 <= 1'b0;
      luma_row_1 <= '0;
      luma_sample_1 <= '0;
      luma_weight_current_1 <= '0;
      luma_weight_next_1 <= '0;
      chroma_close_1 <= 1'b0;
      chroma_slot_1 <= 1'b0;
      chroma_row_1 <= '0;
      chroma_sample_1 <= '0;
      chroma_weight_current_1 <= '0;
      chroma_weight_next_1 <= '0;
    end else begin
      luma_sram_1 <= luma_sram_0;
      chroma_sram_1 <= chroma_sram_0;
      flow_1 <= flow_0;
      x_1 <= x_0;
      buffer_1 <= buffer_0;
      first_1 <= first_0;
      last_1 <= last_0;
      luma_close_1 <= luma_close_0;
      luma_slot_1 <= luma_slot_0;
      luma_row_1 <= luma_row_0;
      luma_sample_1 <= luma_sample_0;
      luma_weight_current_1 <= luma_weight_current_0;
      luma_weight_next_1 <= luma_weight_next_0;
      chroma_close_1 <= chroma_close_0;
      chroma_slot_1 <= chroma_slot_0;
      chroma_row_1 <= chroma_row_0;
      chroma_sample_1 <= chroma_sample_0;
      chroma_weight_current_1 <= chroma_weight_current_0;
      chroma_weight_next_1 <= chroma_weight_next_0;
    end
  end

  // match the positions written in the three cycles before the add
  assign match[0] = {flow_1, x_1} == {flow_2, x_2};

  assign match[1] = {flow_1, x_1} == {flow_3, x_3};

  assign match[2] = {flow_1, x_1} == {flow_4, x_4};

  // capture the words at the SRAM pins
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
      luma_sram_2 <= '0;
      chroma_sram_2 <= '0;
      flow_2 <= '0;
      x_2 <= '0;
      buffer_2 <= 1'b0;
      first_2 <= 1'b0;
      last_2 <= 1'b0;
      luma_close_2 <= 1'b0;
      luma_slot_2 <= 1'b0;
      luma_row_2 <= '0;
      luma_term_current_2 <= '0;
      luma_term_next_2 <= '0;
      luma_bypass_2 <= '0;
      chroma_close_2 <= 1'b0;
      chroma_slot_2 <= 1'b0;
      chroma_row_2 <= '0;
      chroma_term_current_2 <= '0;
      chroma_term_next_2 <= '0;
      chroma_bypass_2 <= '0;
    end else begin
      captured <= read_data;
      luma_sram_2 <= luma_sram_1;
      chroma_sram_2 <= chroma_sram_1;
      flow_2 <= flow_1;
      x_2 <= x_1;
      buffer_2 <= buffer_1;
      first_2 <= first_1;
      last_2 <= last_1;
      luma_close_2 <= luma_close_1;
      luma_slot_2 <= luma_slot_1;
      luma_row_2 <= luma_row_1;
      luma_term_current_2 <= weighted(luma_sample_1, luma_weight_current_1);
      luma_term_next_2 <= weighted(luma_sample_1, luma_weight_next_1);
      luma_bypass_2 <= bypass_select({luma_written_4, |luma_sram_3, |luma_sram_2}, match);
      chroma_close_2 <= chroma_close_1;
      chroma_slot_2 <= chroma_slot_1;
      chroma_row_2 <= chroma_row_1;
      chroma_term_current_2 <= weighted(chroma_sample_1, chroma_weight_current_1);
      chroma_term_next_2 <= weighted(chroma_sample_1, chroma_weight_next_1);
      chroma_bypass_2 <= bypass_select({chroma_written_4, |chroma_sram_3, |chroma_sram_2}, match);
    end
  end

  // select the old word and add
  assign luma_update = updated_word(
    old_word(luma_sram_2, luma_bypass_2, captured, {luma_word_5, luma_word_4, luma_word_3}),
    luma_slot_2,
    first_2,
    luma_close_2,
    luma_term_current_2,
    luma_term_next_2
  );

  assign chroma_update = updated_word(
    old_word(chroma_sram_2, chroma_bypass_2, captured, {chroma_word_5, chroma_word_4, chroma_word_3}),
    chroma_slot_2,
    first_2,
    chroma_close_2,
    chroma_term_current_2,
    chroma_term_next_2
  );

  // load the write register and the completed rows
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_sram_3 <= '0;
      chroma_sram_3 <= '0;
      flow_3 <= '0;
      group_3 <= '0;
      x_3 <= '0;
      buffer_3 <= 1'b0;
      last_3 <= 1'b0;
      luma_word_3 <= '0;
      chroma_word_3 <= '0;
      row_luma_valid <= 1'b0;
      row_luma_row <= '0;
      row_luma_acc <= '0;
      row_chroma_valid <= 1'b0;
      row_chroma_row <= '0;
      row_chroma_acc <= '0;
    end else begin
      luma_sram_3 <= luma_sram_2;
      chroma_sram_3 <= chroma_sram_2;
      flow_3 <= flow_2;
      group_3 <= 2'(flow_2 / 4'd3);
      x_3 <= x_2;
      buffer_3 <= buffer_2;
      last_3 <= last_2;
      luma_word_3 <= luma_update;
      chroma_word_3 <= chroma_update;
      row_luma_valid <= (|luma_sram_2) & luma_close_2;
      row_luma_row <= luma_row_2;
      row_luma_acc <= luma_slot_2 ? luma_update[31:16] : luma_update[15:0];
      row_chroma_valid <= (|chroma_sram_2) & chroma_close_2;
      row_chroma_row <= chroma_row_2;
      row_chroma_acc <= chroma_slot_2 ? chroma_update[31:16] : chroma_update[15:0];
    end
  end

  assign row_luma_flow = flow_3;

  assign row_luma_buffer = buffer_3;

  assign row_luma_x = x_3;

  assign row_chroma_flow = flow_3;

  assign row_chroma_buffer = buffer_3;

  assign row_chroma_x = x_3;

  // keep the last two written words for the bypass
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_written_4 <= 1'b0;
      chroma_written_4 <= 1'b0;
      flow_4 <= '0;
      x_4 <= '0;
      buffer_4 <= 1'b0;
      luma_word_4 <= '0;
      chroma_word_4 <= '0;
      tile_done <= 1'b0;
      luma_word_5 <= '0;
      chroma_word_5 <= '0;
    end else begin
      luma_written_4 <= |luma_sram_3;
      chroma_written_4 <= |chroma_sram_3;
      flow_4 <= flow_3;
      x_4 <= x_3;
      buffer_4 <= buffer_3;
      luma_word_4 <= luma_word_3;
      chroma_word_4 <= chroma_word_3;
      tile_done <= last_3;
      luma_word_5 <= luma_word_4;
      chroma_word_5 <= chroma_word_4;
    end
  end

  assign tile_done_flow = flow_4;

  assign tile_done_buffer = buffer_4;

  // check one read and one write per SRAM and cycle
  single_read : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (luma_sram_0 & chroma_sram_0) == 3'b000);

  single_write : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (luma_sram_3 & chroma_sram_3) == 3'b000);

endmodule
