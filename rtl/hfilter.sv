// Horizontal polyphase filter
module hfilter #(parameter int LUMA_TAPS = 6) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        li_valid,
  output logic        li_ready,
  input  logic [39:0] li_data,
  input  logic        li_first,
  input  logic        li_last,
  input  azores_mv_pkg::line_desc_t li_desc,
  input  logic [11:0] hstep,
  input  logic [11:0] hoffset,
  input  logic [7:0][LUMA_TAPS-1:0][9:0] luma_coef,
  input  logic [7:0][2:0][9:0] chroma_coef,
  output logic        hf_valid,
  output logic [6:0]  hf_x,
  output logic [9:0]  hf_luma,
  output logic [9:0]  hf_chroma,
  output azores_mv_pkg::line_desc_t hf_desc
);

  import azores_mv_pkg::*;

  localparam int CENTER = (LUMA_TAPS - 1) / 2;
  localparam int PAIRS = (LUMA_TAPS + 1) / 2;
  localparam int QUADS = (PAIRS + 1) / 2;
  localparam logic signed [11:0] SPAN_READY = 12'(LUMA_TAPS - CENTER);
  localparam logic signed [11:0] SPAN_LEFT = 12'(1 - CENTER);
  localparam logic [6:0] LAST_X = 7'(TILE_WIDTH - 1);

  logic filter_clk;
  logic filter_enable;
  logic window_clk;
  logic window_enable;
  logic start_clk;
  logic start_enable;
  logic position_clk;
  logic position_enable;
  logic tail_clk;
  logic tail_enable;
  logic walk_clk;
  logic walk_enable;
  logic stage1_clk;
  logic pair_clk;
  logic pair_enable;
  logic stage2_clk;
  logic stage3_clk;
  logic output_clk;
  logic handout_clk;

  logic accept;
  logic issue;

  // line being received
  logic [9:0]  line_luma [LUMA_TAPS+1];
  logic [9:0]  line_cb [4];
  logic [9:0]  line_cr [4];
  logic [8:0]  line_beats;
  logic [11:0] line_step;
  logic [18:0] line_position;
  logic [18:0] line_position_next;
  logic [6:0]  line_x;
  logic        line_pending;

  // ended line with outputs left
  logic [9:0]  tail_luma [LUMA_TAPS+1];
  logic [9:0]  tail_cb [4];
  logic [9:0]  tail_cr [4];
  logic [8:0]  tail_beats;
  logic [11:0] tail_step;
  logic [18:0] tail_position;
  logic [6:0]  tail_x;
  logic        tail_active;

  logic [9:0]  luma_shifted [LUMA_TAPS+1];
  logic [9:0]  cb_shifted [4];
  logic [9:0]  cr_shifted [4];
  logic [8:0]  beats_after;
  logic [11:0] step_after;
  logic [18:0] position_after;
  logic [18:0] position_next_after;
  logic [6:0]  x_after;
  logic        pending_after;

  logic signed [11:0] line_span;
  logic signed [11:0] line_span_next;
  logic signed [11:0] tail_span;
  logic        line_ready;
  logic        line_issue;
  logic        line_ready_next;
  logic        window_hold;
  logic        tail_busy;

  logic signed [11:0] span;
  logic [8:5]  phase_bits;
  logic        odd;
  logic [3:0]  luma_reach;
  logic [2:0]  chroma_reach;
  logic [9:0]  luma_source [LUMA_TAPS+1];
  logic [9:0]  cb_source [4];
  logic [9:0]  cr_source [4];
  logic [9:0]  luma_tap [LUMA_TAPS];
  logic [9:0]  cb_tap [3];
  logic [9:0]  cr_tap [3];
  logic [2:0]  chroma_phase;

  // Cr taps of the current pixel pair
  logic [9:0]  pair_cr [3];
  logic [2:0]  pair_phase;

  logic        stage1_valid;
  logic [9:0]  stage1_luma [LUMA_TAPS];
  logic [2:0]  stage1_luma_phase;
  logic [LUMA_TAPS-1:0][9:0] luma_weights;
  logic [9:0]  stage1_chroma [3];
  logic [2:0]  stage1_chroma_phase;
  logic [2:0][9:0] chroma_weights;

  logic        stage2_valid;
  logic signed [19:0] luma_product [LUMA_TAPS];
  logic signed [19:0] chroma_product [3];

  logic signed [20:0] luma_pair [PAIRS];
  logic signed [21:0] luma_quad [QUADS];
  logic signed [21:0] chroma_sum;

  logic        stage3_valid;
  logic signed [21:0] stage3_luma [QUADS];
  logic signed [21:0] stage3_chroma;
  logic signed [22:0] luma_total;

  line_desc_t  desc_slot [2];
  logic        desc_write;
  logic        desc_read;
  logic        line_start;

  function automatic logic [9:0] round_clip(input logic signed [22:0] sum);
    logic signed [14:0] scaled;
    scaled = 15'((sum + 23'sd128) >>> 8);
    if (scaled < 15'sd0) begin
      round_clip = 10'd0;
    end else if (scaled > 15'sd1023) begin
      round_clip = 10'd1023;
    end else begin
      round_clip = scaled[9:0];
    end
  endfunction

  // Clock while beats, outputs or results are in flight. The clock also runs
  // during reset, so that a simulation whose reset is low from time zero
  // still loads the reset values.
  assign filter_enable = ~rst_n | li_valid | issue | stage1_valid | stage2_valid | stage3_valid | hf_valid;

  clk_gate u_clk_gate (
    .clk       (clk),
    .enable    (filter_enable),
    .scan_en   (scan_en),
    .gated_clk (filter_clk)
  );

  // readiness of the pending outputs
  assign line_span = 12'({line_beats, 1'b0}) - 12'(line_position[18:8]);

  assign line_span_next = 12'({line_beats, 1'b0}) - 12'(line_position_next[18:8]);

  assign tail_span = 12'({tail_beats, 1'b0}) - 12'(tail_position[18:8]);

  assign line_ready = line_pending & (line_span >= SPAN_READY);

  assign line_issue = line_ready & ~tail_active;

  assign line_ready_next = (line_x != LAST_X) & (line_span_next >= SPAN_READY);

  assign issue = tail_active | line_issue;

  // A ready output must be issued before the window shifts again, so that its
  // taps stay within the last LUMA_TAPS + 1 samples. An ending line also waits
  // until the tail window is free.
  assign window_hold = line_pending & (line_issue ? line_ready_next : line_ready);

  assign tail_busy = tail_active & (tail_x != LAST_X);

  assign li_ready = ~window_hold & ~(li_last & tail_busy);

  assign accept = li_valid & li_ready;

  // shift a beat into the window
  // The first beat of a line fills the older positions with its first sample,
  // which clamps taps left of the line start.
  always_comb begin
    luma_shifted[0] = li_data[39:30];
    luma_shifted[1] = li_data[19:10];
    for (int p = 2; p <= LUMA_TAPS; p++) begin
      luma_shifted[p] = li_first ? li_data[19:10] : line_luma[p-2];
    end

    cb_shifted[0] = li_data[9:0];
    cr_shifted[0] = li_data[29:20];
    for (int p = 1; p < 4; p++) begin
      cb_shifted[p] = li_first ? li_data[9:0] : line_cb[p-1];
      cr_shifted[p] = li_first ? li_data[29:20] : line_cr[p-1];
    end
  end

  // advance the line position
  always_comb begin
    beats_after = line_beats + 9'd1;
    step_after = line_step;
    position_after = line_position;
    position_next_after = line_position_next;
    x_after = line_x;
    pending_after = line_pending;

    if (accept && li_first) begin
      beats_after = 9'd1;
      step_after = hstep;
      position_after = 19'(hoffset);
      position_next_after = 19'(hoffset) + 19'(hstep);
      x_after = 7'd0;
      pending_after = 1'b1;
    end else if (line_issue) begin
      position_after = line_position_next;
      position_next_after = line_position_next + 19'(line_step);
      x_after = line_x + 7'd1;
      pending_after = (line_x != LAST_X);
    end
  end

  // Clock each group of the line and the tail only when it loads. These gates
  // and those of the stages below sit under the filter's own gate. The enables
  // that carry accept or line_issue pass the 12-bit span compares, which makes
  // them the latest enables of the unit.
  assign window_enable = accept;

  assign start_enable = accept & li_first;

  assign position_enable = (accept & li_first) | line_issue;

  assign tail_enable = accept & li_last;

  assign walk_enable = (accept & li_last) | tail_active;

  clk_gate u_window_gate (
    .clk       (filter_clk),
    .enable    (window_enable),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  clk_gate u_start_gate (
    .clk       (filter_clk),
    .enable    (start_enable),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  clk_gate u_position_gate (
    .clk       (filter_clk),
    .enable    (position_enable),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  clk_gate u_tail_gate (
    .clk       (filter_clk),
    .enable    (tail_enable),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  clk_gate u_walk_gate (
    .clk       (filter_clk),
    .enable    (walk_enable),
    .scan_en   (scan_en),
    .gated_clk (walk_clk)
  );

  // shift the window
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p <= LUMA_TAPS; p++) begin
        line_luma[p] <= '0;
      end
      for (int p = 0; p < 4; p++) begin
        line_cb[p] <= '0;
        line_cr[p] <= '0;
      end
      line_beats <= '0;
    end else begin
      line_luma <= luma_shifted;
      line_cb <= cb_shifted;
      line_cr <= cr_shifted;
      line_beats <= beats_after;
    end
  end

  // take the step at the first beat
  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_step <= '0;
    end else begin
      line_step <= hstep;
    end
  end

  // move to the next output position
  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_position <= '0;
      line_position_next <= '0;
      line_x <= '0;
    end else begin
      line_position <= position_after;
      line_position_next <= position_next_after;
      line_x <= x_after;
    end
  end

  // keep the line pending until its last output or its end
  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_pending <= 1'b0;
    end else begin
      line_pending <= pending_after & ~(accept & li_last);
    end
  end

  // hand the ended line to the tail
  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p <= LUMA_TAPS; p++) begin
        tail_luma[p] <= '0;
      end
      for (int p = 0; p < 4; p++) begin
        tail_cb[p] <= '0;
        tail_cr[p] <= '0;
      end
      tail_beats <= '0;
      tail_step <= '0;
    end else begin
      tail_luma <= luma_shifted;
      tail_cb <= cb_shifted;
      tail_cr <= cr_shifted;
      tail_beats <= beats_after;
      tail_step <= step_after;
    end
  end

  // walk the tail to the last output
  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_position <= '0;
      tail_x <= '0;
      tail_active <= 1'b0;
    end else if (accept && li_last) begin
      tail_position <= position_after;
      tail_x <= x_after;
      tail_active <= pending_after;
    end else begin
      tail_position <= tail_position + 19'(tail_step);
      tail_x <= tail_x + 7'd1;
      tail_active <= (tail_x != LAST_X);
    end
  end

  // select the output to issue, the tail first
  always_comb begin
    span = tail_active ? tail_span : line_span;
    phase_bits = tail_active ? tail_position[8:5] : line_position[8:5];
    odd = tail_active ? tail_x[0] : line_x[0];
    for (int p = 0; p <= LUMA_TAPS; p++) begin
      luma_source[p] = tail_active ? tail_luma[p] : line_luma[p];
    end
    for (int p = 0; p < 4; p++) begin
      cb_source[p] = tail_active ? tail_cb[p] : line_cb[p];
      cr_source[p] = tail_active ? tail_cr[p] : line_cr[p];
    end
  end

  // Tap 0 sits luma_reach samples behind the newest one. A tail output may
  // reach past the line end, where the taps clamp to the newest sample.
  always_comb begin
    if (span <= SPAN_LEFT) begin
      luma_reach = 4'd0;
    end else begin
      luma_reach = span[3:0] + 4'(CENTER - 1);
    end

    if (span <= 12'sd0) begin
      chroma_reach = 3'd0;
    end else begin
      chroma_reach = 3'((span[3:0] + 4'd1) >> 1);
    end
  end

  // pick the taps
  always_comb begin
    for (int k = 0; k < LUMA_TAPS; k++) begin
      luma_tap[k] = {10{luma_reach <= 4'(k)}} & luma_source[0];
      for (int p = 1; p <= LUMA_TAPS - k; p++) begin
        luma_tap[k] = luma_tap[k] | ({10{luma_reach == 4'(p + k)}} & luma_source[p]);
      end
    end

    for (int k = 0; k < 3; k++) begin
      cb_tap[k] = {10{chroma_reach <= 3'(k)}} & cb_source[0];
      cr_tap[k] = {10{chroma_reach <= 3'(k)}} & cr_source[0];
      for (int p = 1; p < 4 - k; p++) begin
        cb_tap[k] = cb_tap[k] | ({10{chroma_reach == 3'(p + k)}} & cb_source[p]);
        cr_tap[k] = cr_tap[k] | ({10{chroma_reach == 3'(p + k)}} & cr_source[p]);
      end
    end
  end

  assign chroma_phase = odd ? pair_phase : phase_bits[8:6];

  // stage 1: taps and phases
  // An even pixel takes Cb and keeps the pair's Cr taps for the odd pixel, so
  // both use the window at the even pixel's position.
  assign pair_enable = issue & ~odd;

  clk_gate u_stage1_gate (
    .clk       (filter_clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  clk_gate u_pair_gate (
    .clk       (filter_clk),
    .enable    (pair_enable),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
    end
  end

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LUMA_TAPS; k++) begin
        stage1_luma[k] <= '0;
      end
      stage1_luma_phase <= '0;
      for (int k = 0; k < 3; k++) begin
        stage1_chroma[k] <= '0;
      end
      stage1_chroma_phase <= '0;
    end else begin
      stage1_luma <= luma_tap;
      stage1_luma_phase <= phase_bits[7:5];
      stage1_chroma <= odd ? pair_cr : cb_tap;
      stage1_chroma_phase <= chroma_phase;
    end
  end

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        pair_cr[k] <= '0;
      end
      pair_phase <= '0;
    end else begin
      pair_cr <= cr_tap;
      pair_phase <= phase_bits[8:6];
    end
  end

  // stage 2: coefficients and products
  assign luma_weights = luma_coef[stage1_luma_phase];

  assign chroma_weights = chroma_coef[stage1_chroma_phase];

  clk_gate u_stage2_gate (
    .clk       (filter_clk),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LUMA_TAPS; k++) begin
        luma_product[k] <= '0;
      end
      for (int k = 0; k < 3; k++) begin
        chroma_product[k] <= '0;
      end
    end else begin
      for (int k = 0; k < LUMA_TAPS; k++) begin
        luma_product[k] <= $signed({1'b0, stage1_luma[k]}) * $signed(luma_weights[k]);
      end
      for (int k = 0; k < 3; k++) begin
        chroma_product[k] <= $signed({1'b0, stage1_chroma[k]}) * $signed(chroma_weights[k]);
      end
    end
  end

  // stage 3: first two adder levels
  for (genvar i = 0; i < PAIRS; i++) begin : g_pair
    if (2 * i + 1 < LUMA_TAPS) begin : g_two
      assign luma_pair[i] = 21'(luma_product[2*i]) + 21'(luma_product[2*i+1]);
    end else begin : g_one
      assign luma_pair[i] = 21'(luma_product[2*i]);
    end
  end

  for (genvar g = 0; g < QUADS; g++) begin : g_quad
    if (2 * g + 1 < PAIRS) begin : g_two
      assign luma_quad[g] = 22'(luma_pair[2*g]) + 22'(luma_pair[2*g+1]);
    end else begin : g_one
      assign luma_quad[g] = 22'(luma_pair[2*g]);
    end
  end

  assign chroma_sum = 22'(chroma_product[0]) + 22'(chroma_product[1]) + 22'(chroma_product[2]);

  clk_gate u_stage3_gate (
    .clk       (filter_clk),
    .enable    (stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < QUADS; g++) begin
        stage3_luma[g] <= '0;
      end
      stage3_chroma <= '0;
    end else begin
      stage3_luma <= luma_quad;
      stage3_chroma <= chroma_sum;
    end
  end

  // stage 4: last adder, rounding and clipping
  always_comb begin
    luma_total = '0;
    for (int g = 0; g < QUADS; g++) begin
      luma_total = luma_total + 23'(stage3_luma[g]);
    end
  end

  // line descriptors, taken at the first beat and handed out at x = 0
  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_write <= 1'b0;
    end else begin
      desc_write <= ~desc_write;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_desc
    logic       desc_clk;
    logic       desc_enable;
    line_desc_t held;

    assign desc_enable = accept & li_first & (desc_write == 1'(k));

    clk_gate u_desc_gate (
      .clk       (filter_clk),
      .enable    (desc_enable),
      .scan_en   (scan_en),
      .gated_clk (desc_clk)
    );

    always_ff @(posedge desc_clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= li_desc;
      end
    end

    assign desc_slot[k] = held;
  end

  // outputs
  assign line_start = stage3_valid & (hf_x == LAST_X);

  clk_gate u_output_gate (
    .clk       (filter_clk),
    .enable    (stage3_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  clk_gate u_handout_gate (
    .clk       (filter_clk),
    .enable    (line_start),
    .scan_en   (scan_en),
    .gated_clk (handout_clk)
  );

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      hf_valid <= 1'b0;
    end else begin
      hf_valid <= stage3_valid;
    end
  end

  // hf_x resets to the last position, so that the first output after a reset
  // is x = 0.
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      hf_x <= LAST_X;
      hf_luma <= '0;
      hf_chroma <= '0;
    end else begin
      hf_x <= (hf_x == LAST_X) ? 7'd0 : hf_x + 7'd1;
      hf_luma <= round_clip(luma_total);
      hf_chroma <= round_clip(23'(stage3_chroma));
    end
  end

  always_ff @(posedge handout_clk or negedge rst_n) begin
    if (!rst_n) begin
      hf_desc <= '0;
      desc_read <= 1'b0;
    end else begin
      hf_desc <= desc_slot[desc_read];
      desc_read <= ~desc_read;
    end
  end

  // window alignment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      if (line_issue) begin
        assert (line_span <= SPAN_READY + 12'sd1);
      end
      if (tail_active) begin
        assert (tail_span <= SPAN_READY + 12'sd1);
      end
    end
  end

endmodule
