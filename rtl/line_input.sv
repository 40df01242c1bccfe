// Input link and flow frame state
module line_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [39:0] in_data,
  input  logic [3:0]  in_flow,
  input  logic        in_eol,
  input  logic        in_sof,
  input  logic        in_field,
  input  logic [8:0]  line_beats,
  input  logic [11:0] flow_enable,
  input  logic [11:0][1:0] flow_field,
  input  logic [11:0][8:0] vinc_luma,
  input  logic [11:0][8:0] vinc_chroma,
  input  logic [11:0] shown_buffer,
  output logic        li_valid,
  input  logic        li_ready,
  output logic [39:0] li_data,
  output logic        li_first,
  output logic        li_last,
  output azores_mv_pkg::line_desc_t li_desc,
  output logic [4:0]  status_event
);

  import azores_mv_pkg::*;

  typedef struct packed {
    logic [39:0] data;
    logic [3:0]  flow;
    logic        eol;
    logic        sof;
    logic        field;
  } beat_t;

  // frame states of a flow
  typedef enum logic [1:0] {
    FRAME_WAIT = 2'd0,  // no in_sof since reset
    FRAME_FILL = 2'd1,
    FRAME_DONE = 2'd2   // tile complete, or frame dropped behind a waiting tile
  } frame_t;

  beat_t in_beat;
  beat_t skid_beat;
  beat_t head_beat;
  logic  skid_valid;
  logic  head_valid;
  logic  accept;
  logic  take;
  logic  head_load;
  logic  head_clk;
  logic  head_enable;
  logic  skid_clk;
  logic  skid_enable;

  logic  line_clk;
  logic  line_enable;
  logic  beat_clk;
  logic  beat_enable;
  logic  desc_clk;
  logic  desc_enable;
  logic  frame_update;

  logic [11:0] shown_copy;

  frame_t     frame_state   [FLOWS];
  logic [7:0] luma_phase    [FLOWS];
  logic [5:0] luma_row      [FLOWS];
  logic [7:0] chroma_phase  [FLOWS];
  logic [4:0] chroma_row    [FLOWS];
  logic       frame_first   [FLOWS];
  logic       frame_buffer  [FLOWS];
  logic       frame_field   [FLOWS];

  logic       in_burst;
  logic       burst_used;
  logic [8:0] beats_left;

  logic       burst_start;
  logic [3:0] flow;
  logic [FLOWS-1:0] flow_hit;
  logic       flow_valid;
  logic       flow_enabled;
  frame_t     flow_state;
  logic       flow_shown;
  logic       flow_buffer;
  logic       flow_first;
  logic       flow_frame_field;
  logic [1:0] flow_field_select;
  logic [7:0] flow_luma_phase;
  logic [5:0] flow_luma_row;
  logic [7:0] flow_chroma_phase;
  logic [4:0] flow_chroma_row;
  logic [8:0] flow_vinc_luma;
  logic [8:0] flow_vinc_chroma;
  logic       tile_waiting;
  logic       field_start;
  logic       frame_start;
  logic       new_frame;
  logic       skip_frame;
  logic       filling;
  logic       field_match;
  logic       line_used;

  logic [7:0] start_luma_phase;
  logic [5:0] start_luma_row;
  logic [7:0] start_chroma_phase;
  logic [4:0] start_chroma_row;
  logic       start_first;
  logic       start_buffer;

  logic       luma_use;
  logic [8:0] luma_share;
  logic [8:0] luma_end;
  logic       luma_close;
  logic [5:0] luma_row_next;
  logic       chroma_use;
  logic [8:0] chroma_share;
  logic [8:0] chroma_end;
  logic       chroma_close;
  logic [4:0] chroma_row_next;
  logic       luma_complete;
  logic       chroma_complete;
  logic       tile_done;

  line_desc_t desc;

  logic [8:0] beat_limit;
  logic [8:0] left_now;
  logic       beat_used;
  logic       beat_last;

  // skid buffer
  assign in_beat = '{data: in_data, flow: in_flow, eol: in_eol, sof: in_sof, field: in_field};

  assign accept = in_valid & in_ready;

  assign take = head_valid & (~li_valid | li_ready);

  assign head_load = ~head_valid | take;

  // in_ready is low exactly while the skid register holds a beat
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      in_ready <= 1'b0;
      skid_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid | accept;
        skid_valid <= 1'b0;
        in_ready <= 1'b1;
      end else if (accept) begin
        skid_valid <= 1'b1;
        in_ready <= 1'b0;
      end
    end
  end

  // Clock the beat registers only for a beat that moves in. The head register
  // also loads while it is empty, which the line gate below does not cover, so
  // both gates take the free-running clock. in_valid reaches their enables
  // straight from the port, within the input link's 40% budget.
  assign head_enable = head_load & (skid_valid | accept);

  assign skid_enable = ~head_load & accept;

  clk_gate u_head_gate (
    .clk       (clk),
    .enable    (head_enable),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  clk_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_enable),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge head_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      head_beat <= '0;
    end else begin
      head_beat <= skid_valid ? skid_beat : in_beat;
    end
  end

  always_ff @(posedge skid_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      skid_beat <= '0;
    end else begin
      skid_beat <= in_beat;
    end
  end

  // Clock the lookup, the frame states and the filter's beat register while a
  // beat waits in the head register or for the filter. The clock also runs
  // during reset, so that a simulation whose reset is low from time zero still
  // loads the reset values.
  assign line_enable = ~rst_n | head_valid | li_valid;

  clk_gate u_line_gate (
    .clk       (clk),
    .enable    (line_enable),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  // shown buffers from the compositor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shown_copy <= '0;
    end else begin
      shown_copy <= shown_buffer;
    end
  end

  // look up the flow of a first beat
  assign burst_start = take & ~in_burst;

  assign flow = head_beat.flow;

  always_comb begin
    flow_enabled = 1'b0;
    flow_state = FRAME_WAIT;
    flow_shown = 1'b0;
    flow_buffer = 1'b0;
    flow_first = 1'b0;
    flow_frame_field = 1'b0;
    flow_field_select = '0;
    flow_luma_phase = '0;
    flow_luma_row = '0;
    flow_chroma_phase = '0;
    flow_chroma_row = '0;
    flow_vinc_luma = '0;
    flow_vinc_chroma = '0;
    for (int f = 0; f < FLOWS; f++) begin
      flow_hit[f] = (flow == 4'(f));
      flow_enabled = flow_enabled | (flow_hit[f] & flow_enable[f]);
      flow_state = frame_t'(flow_state | ({2{flow_hit[f]}} & frame_state[f]));
      flow_shown = flow_shown | (flow_hit[f] & shown_copy[f]);
      flow_buffer = flow_buffer | (flow_hit[f] & frame_buffer[f]);
      flow_first = flow_first | (flow_hit[f] & frame_first[f]);
      flow_frame_field = flow_frame_field | (flow_hit[f] & frame_field[f]);
      flow_field_select = flow_field_select | ({2{flow_hit[f]}} & flow_field[f]);
      flow_luma_phase = flow_luma_phase | ({8{flow_hit[f]}} & luma_phase[f]);
      flow_luma_row = flow_luma_row | ({6{flow_hit[f]}} & luma_row[f]);
      flow_chroma_phase = flow_chroma_phase | ({8{flow_hit[f]}} & chroma_phase[f]);
      flow_chroma_row = flow_chroma_row | ({5{flow_hit[f]}} & chroma_row[f]);
      flow_vinc_luma = flow_vinc_luma | ({9{flow_hit[f]}} & vinc_luma[f]);
      flow_vinc_chroma = flow_vinc_chroma | ({9{flow_hit[f]}} & vinc_chroma[f]);
    end
  end

  assign flow_valid = |flow_hit;

  assign tile_waiting = (flow_state == FRAME_DONE) & (flow_shown != flow_buffer);

  // With both fields selected, each field starts a frame of its own
  assign field_start = flow_field_select[1] & (flow_state != FRAME_WAIT) & (head_beat.field != flow_frame_field);

  assign frame_start = head_beat.sof | field_start;

  assign new_frame = flow_enabled & frame_start & ~tile_waiting;

  assign skip_frame = flow_enabled & frame_start & tile_waiting;

  assign filling = new_frame | (flow_enabled & ~frame_start & (flow_state == FRAME_FILL));

  assign field_match = flow_field_select[1] | (flow_field_select[0] == head_beat.field);

  assign line_used = filling & field_match;

  // frame state the line starts from
  assign start_luma_phase = new_frame ? 8'd0 : flow_luma_phase;

  assign start_luma_row = new_frame ? 6'd0 : flow_luma_row;

  assign start_chroma_phase = new_frame ? 8'd0 : flow_chroma_phase;

  assign start_chroma_row = new_frame ? 5'd0 : flow_chroma_row;

  assign start_first = new_frame | flow_first;

  assign start_buffer = new_frame ? ~flow_shown : flow_buffer;

  // advance the luma rows
  assign luma_use = line_used & (start_luma_row != 6'(LUMA_ROWS));

  assign luma_share = (flow_vinc_luma > 9'd256) ? 9'd256 : flow_vinc_luma;

  assign luma_end = {1'b0, start_luma_phase} + luma_share;

  assign luma_close = luma_use & luma_end[8];

  assign luma_row_next = start_luma_row + 6'(luma_close);

  // advance the chroma rows
  assign chroma_use = line_used & (start_chroma_row != 5'(CHROMA_ROWS));

  assign chroma_share = (flow_vinc_chroma > 9'd256) ? 9'd256 : flow_vinc_chroma;

  assign chroma_end = {1'b0, start_chroma_phase} + chroma_share;

  assign chroma_close = chroma_use & chroma_end[8];

  assign chroma_row_next = start_chroma_row + 5'(chroma_close);

  assign luma_complete = (start_luma_row == 6'(LUMA_ROWS)) | ((start_luma_row == 6'(LUMA_ROWS - 1)) & luma_close);

  assign chroma_complete = (start_chroma_row == 5'(CHROMA_ROWS)) | ((start_chroma_row == 5'(CHROMA_ROWS - 1)) & chroma_close);

  assign tile_done = luma_complete & chroma_complete;

  // build the descriptor
  always_comb begin
    desc = '0;
    desc.flow = flow;
    desc.buffer = start_buffer;
    desc.first = start_first;
    desc.luma_use = luma_use;
    desc.luma_close = luma_close;
    desc.luma_slot = start_luma_row[0];
    desc.luma_row = start_luma_row;
    desc.chroma_use = chroma_use;
    desc.chroma_close = chroma_close;
    desc.chroma_slot = start_chroma_row[0];
    desc.chroma_row = start_chroma_row;
    desc.done = tile_done;

    if (luma_close) begin
      desc.luma_w0 = 9'd256 - {1'b0, start_luma_phase};
      desc.luma_w1 = {1'b0, luma_end[7:0]};
    end else if (luma_use) begin
      desc.luma_w0 = luma_share;
    end

    if (chroma_close) begin
      desc.chroma_w0 = 9'd256 - {1'b0, start_chroma_phase};
      desc.chroma_w1 = {1'b0, chroma_end[7:0]};
    end else if (chroma_use) begin
      desc.chroma_w0 = chroma_share;
    end
  end

  // update a flow's frame state at the first beat of a used line or a new frame
  assign frame_update = burst_start & (new_frame | line_used);

  for (genvar f = 0; f < FLOWS; f++) begin : g_flow
    logic       flow_clk;
    frame_t     held_state;
    logic [7:0] held_luma_phase;
    logic [5:0] held_luma_row;
    logic [7:0] held_chroma_phase;
    logic [4:0] held_chroma_row;
    logic       held_first;
    logic       held_buffer;

    clk_gate u_flow_gate (
      .clk       (line_clk),
      .enable    (frame_update & flow_hit[f]),
      .scan_en   (scan_en),
      .gated_clk (flow_clk)
    );

    always_ff @(posedge flow_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_state <= FRAME_WAIT;
        held_luma_phase <= '0;
        held_luma_row <= '0;
        held_chroma_phase <= '0;
        held_chroma_row <= '0;
        held_first <= 1'b0;
        held_buffer <= 1'b0;
      end else begin
        held_state <= (line_used && tile_done) ? FRAME_DONE : FRAME_FILL;
        held_first <= ~line_used;
        held_buffer <= start_buffer;
        held_luma_phase <= luma_use ? luma_end[7:0] : start_luma_phase;
        held_luma_row <= luma_row_next;
        held_chroma_phase <= chroma_use ? chroma_end[7:0] : start_chroma_phase;
        held_chroma_row <= chroma_row_next;
      end
    end

    assign frame_state[f] = held_state;

    assign luma_phase[f] = held_luma_phase;

    assign luma_row[f] = held_luma_row;

    assign chroma_phase[f] = held_chroma_phase;

    assign chroma_row[f] = held_chroma_row;

    assign frame_first[f] = held_first;

    assign frame_buffer[f] = held_buffer;
  end

  // keep the field of the burst that started each flow's frame
  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < FLOWS; f++) begin
        frame_field[f] <= 1'b0;
      end
    end else if (burst_start && (new_frame || skip_frame)) begin
      for (int f = 0; f < FLOWS; f++) begin
        if (flow_hit[f]) begin
          frame_field[f] <= head_beat.field;
        end
      end
    end
  end

  // count the beats of a used line
  assign beat_limit = (line_beats == 9'd0) ? 9'd1 : line_beats;

  assign left_now = in_burst ? beats_left : beat_limit;

  assign beat_used = in_burst ? (burst_used & (left_now != 9'd0)) : line_used;

  assign beat_last = head_beat.eol | (left_now == 9'd1);

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_burst <= 1'b0;
      burst_used <= 1'b0;
    end else if (take) begin
      in_burst <= ~head_beat.eol;
      burst_used <= beat_used;
    end
  end

  // clock the count and the beat to the filter for each used beat
  assign beat_enable = take & beat_used;

  clk_gate u_beat_gate (
    .clk       (line_clk),
    .enable    (beat_enable),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_left <= '0;
    end else begin
      beats_left <= left_now - 9'd1;
    end
  end

  // beats to the filter
  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      li_valid <= 1'b0;
    end else if (take && beat_used) begin
      li_valid <= 1'b1;
    end else if (li_ready) begin
      li_valid <= 1'b0;
    end
  end

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      li_data <= '0;
      li_first <= 1'b0;
      li_last <= 1'b0;
    end else begin
      li_data <= head_beat.data;
      li_first <= ~in_burst;
      li_last <= beat_last;
    end
  end

  // load the descriptor at the first beat of a used line
  assign desc_enable = burst_start & line_used;

  clk_gate u_desc_gate (
    .clk       (line_clk),
    .enable    (desc_enable),
    .scan_en   (scan_en),
    .gated_clk (desc_clk)
  );

  always_ff @(posedge desc_clk or negedge rst_n) begin
    if (!rst_n) begin
      li_desc <= '0;
    end else begin
      li_desc <= desc;
    end
  end

  // status events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_event <= '0;
    end else begin
      status_event[STATUS_BAD_FLOW] <= burst_start & ~flow_valid;
      status_event[STATUS_LONG_LINE] <= take & in_burst & burst_used & ~beat_used;
      status_event[STATUS_SHORT_LINE] <= take & beat_used & head_beat.eol & (left_now != 9'd1);
      status_event[STATUS_FRAME_CUT] <= burst_start & new_frame & (flow_state == FRAME_FILL);
      status_event[STATUS_FRAME_DROP] <= burst_start & skip_frame;
    end
  end

endmodule
