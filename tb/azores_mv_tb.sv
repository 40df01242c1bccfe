// Azores-MV top-level testbench

`timescale 1ns/1ps

module azores_mv_tb;

  // Case sizes
  localparam int MAX_OPS = 8192;
  localparam int MAX_ENTRIES = 16384;
  localparam int MAX_TILES = 64;
  localparam int MAX_CANDIDATES = 63;
  localparam int MAX_MOSAICS = 2;
  localparam int FLOWS = 12;
  localparam int TILE_WORDS = 972;
  localparam int CHROMA_BASE = 648;
  localparam int LINE_WORDS = 192;
  localparam int TILE_LINE_WORDS = 48;
  localparam int FRAME_WORDS = 31104;
  localparam int ERROR_LIMIT = 20;
  localparam int REG_TIMEOUT = 2000;
  localparam real REG_PERIOD = 20.0;

  // A reset port that changes within this share of a cycle before an edge may be seen one edge later
  localparam real EDGE_MARGIN = 0.05;

  // Script codes, one 128-bit entry each: code [127:120], a [119:96], b [95:64], c [63:32], d [31:0]
  localparam int OP_END = 0;
  localparam int OP_NOTE = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_READ = 3;
  localparam int OP_SEND = 4;
  localparam int OP_WAIT_SENT = 5;
  localparam int OP_WAIT_CYCLES = 6;
  localparam int OP_WAIT_FRAMES = 7;
  localparam int OP_WAIT_SHOWN = 8;
  localparam int OP_CHECK_MOSAIC = 9;
  localparam int OP_RESET_CORE = 10;
  localparam int OP_RESET_REG = 11;
  localparam int OP_OUT_READY = 12;
  localparam int OP_WATCHDOG = 13;
  localparam int OP_MEASURE = 14;
  localparam int OP_SCAN_MODE = 15;
  localparam int OP_TEST_RESET = 16;
  localparam int OP_RESET_ACKED = 17;
  localparam int OP_ACK_SWEEP = 18;
  localparam int OP_REG_SWEEP = 19;

  // Burst list entries: kind [95:92], flow [91:88], sof, field, eol, ragged [87:84], pattern [83:80],
  // idle cycles before [79:64], beats [47:32], seed [31:0]
  localparam int ENTRY_BURST = 0;
  localparam int ENTRY_MARK = 1;
  localparam int ENTRY_END = 2;

  // Settings that the compositor takes at a frame start
  typedef struct packed {
    logic [11:0][5:0] tile;
    logic [23:0] bg;
    logic [23:0] border;
    logic [23:0] alarm;
    logic [31:0] overlay;
  } settings_t;

  localparam settings_t DEFAULT_SETTINGS = '{
    tile: {6'd11, 6'd10, 6'd9, 6'd8, 6'd7, 6'd6, 6'd5, 6'd4, 6'd3, 6'd2, 6'd1, 6'd0},
    bg: 24'h108080,
    border: 24'hEB8080,
    alarm: 24'h515AF0,
    overlay: 32'h00081002
  };

  // Clocks, resets and ports
  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n;
  logic        rst_reg_n;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [39:0] in_data = '0;
  logic [3:0]  in_flow = '0;
  logic        in_eol = 1'b0;
  logic        in_sof = 1'b0;
  logic        in_field = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [31:0] out_data;
  logic        out_sof;
  logic        out_eol;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_we = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_out;
  logic        core_in_reset;
  logic        reg_in_reset;

  azores_mv dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_flow   (in_flow),
    .in_eol    (in_eol),
    .in_sof    (in_sof),
    .in_field  (in_field),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_sof   (out_sof),
    .out_eol   (out_eol),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_mode (scan_mode),
    .scan_in   (9'd0),
    .scan_out  (scan_out)
  );

  // Resets that reach the block, none in test mode
  assign core_in_reset = !rst_core_n && !scan_mode;
  assign reg_in_reset = !rst_reg_n && !scan_mode;

  // Case data
  logic [127:0] ops [MAX_OPS];
  logic [95:0]  entries [MAX_ENTRIES];
  logic [63:0]  tile_mem [MAX_TILES * TILE_WORDS];
  logic [31:0]  candidate_mem [MAX_TILES + 1];
  logic [31:0]  mosaic_mem [MAX_MOSAICS * FRAME_WORDS];
  int           candidate_count [FLOWS];
  int           candidate_tile [FLOWS][MAX_CANDIDATES];
  int           candidate_epoch [FLOWS][MAX_CANDIDATES];
  string        test_name;
  string        case_dir;
  real          core_period = 11.561;

  // Run state
  int      errors = 0;
  bit      finished = 1'b0;
  bit      monitors_on = 1'b0;
  bit      measure = 1'b0;
  longint  watchdog_cycles = 3000000;
  string   note_text = "";

  // Reset state seen at the ports, from the fall of a reset to the edge that ends it
  bit      core_resetting = 1'b0;
  realtime core_fall_time = 0;
  realtime core_rise_time = 0;
  int      core_fall_edges = 0;
  int      core_rise_edges = -1;
  int      core_close_edge = 2;
  int      core_open_edge = 5;
  longint  beats_before_close = 0;
  longint  words_before_close = 0;
  bit      reg_resetting = 1'b0;
  realtime reg_fall_time = 0;
  realtime reg_rise_time = 0;
  int      reg_fall_edges = 0;
  int      reg_rise_edges = -1;
  int      reg_close_edge = 3;
  int      reg_open_edge = 5;
  realtime core_end_time = 0;
  realtime reg_end_time = 0;
  bit      reg_end_pending = 1'b0;

  // Register accesses that meet a core reset
  realtime request_time = 0;
  bit      request_seen = 1'b0;
  bit      ack_rose_in_core_reset = 1'b0;
  bit      ack_watch = 1'b0;
  bit      watch_read = 1'b0;
  logic [31:0] watched_rdata = '0;
  int      undone_address = -1;

  // Statistics
  longint  core_cycles = 0;
  longint  valid_cycles = 0;
  longint  beats_in = 0;
  longint  beats_lost = 0;
  longint  bursts_sent = 0;
  longint  words_out = 0;
  longint  output_gaps = 0;
  longint  out_transfers = 0;
  longint  ready_stalls = 0;
  int      frames_done = 0;
  int      mosaics_compared = 0;
  int      reg_accesses = 0;
  int      core_resets = 0;
  int      reg_resets = 0;
  int      test_resets = 0;
  int      first_accesses = 0;
  int      tiles_shown = 0;

  // Report an error, and stop once there are too many
  function automatic void fail(string text);
    errors++;
    $display("[%0t ps] ERROR %s", $time, text);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endfunction

  // Beat contents, shared with the case generator
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [39:0] beat_data(logic [95:0] entry, int beat);
    logic [31:0] seed;
    logic [31:0] low;
    logic [31:0] high;
    seed = entry[31:0];
    if (entry[83:80] == 4'd1)
      return {4{seed[9:0]}};
    low = mix(seed + 32'(2 * beat));
    high = mix(seed + 32'(2 * beat + 1));
    return {high[7:0], low};
  endfunction

  // Case loading
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string path;
    int i;
    int flow;
    foreach (candidate_count[f])
      candidate_count[f] = 0;

    path = {case_dir, "/", test_name, "/ops.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing", path));
      finish_run();
      return;
    end
    $readmemh(path, ops);
    path = {case_dir, "/", test_name, "/bursts.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing", path));
      finish_run();
      return;
    end
    $readmemh(path, entries);
    path = {case_dir, "/", test_name, "/candidates.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing", path));
      finish_run();
      return;
    end
    $readmemh(path, candidate_mem);
    path = {case_dir, "/", test_name, "/tiles.hex"};
    if (file_exists(path))
      $readmemh(path, tile_mem);
    path = {case_dir, "/", test_name, "/mosaic.hex"};
    if (file_exists(path))
      $readmemh(path, mosaic_mem);

    // Sort the candidate tiles by flow
    for (i = 0; i <= MAX_TILES; i++) begin
      if (candidate_mem[i] === 32'hFFFFFFFF)
        break;
      if ($isunknown(candidate_mem[i]) || i == MAX_TILES) begin
        fail("candidates.hex has no end marker");
        finish_run();
        return;
      end
      flow = int'(candidate_mem[i][31:28]);
      candidate_tile[flow][candidate_count[flow]] = int'(candidate_mem[i][15:0]);
      candidate_epoch[flow][candidate_count[flow]] = int'(candidate_mem[i][27:16]);
      candidate_count[flow]++;
    end
    if (ops[0][127:120] != 8'(OP_WATCHDOG)) begin
      fail("ops.hex does not start with its watchdog");
      finish_run();
      return;
    end
  endtask

  // Clocks
  task automatic run_core_clock();
    realtime high;
    high = $rtoi(core_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high) clk_core = 1'b1;
      #(core_period - high) clk_core = 1'b0;
    end
  endtask

  task automatic run_reg_clock();
    #3.7;
    forever begin
      #(REG_PERIOD / 2.0) clk_reg = 1'b1;
      #(REG_PERIOD / 2.0) clk_reg = 1'b0;
    end
  endtask

  realtime core_edge_time = 0;
  realtime reg_edge_time = 0;

  always @(posedge clk_core)
    core_edge_time = $realtime;

  always @(posedge clk_reg)
    reg_edge_time = $realtime;

  // Input link driver

  int      drive_entry = 0;
  int      drive_beat = 0;
  int      drive_gap = 0;
  bit      drive_running = 1'b0;
  bit      drive_offer = 1'b0;
  bit      drive_abandon = 1'b0;
  int      drive_next_segment = 0;
  int      drive_segment_bursts = 0;
  logic [31:0] drive_random = 32'h1234_5678;

  function automatic int entry_kind(int index);
    return int'(entries[index][95:92]);
  endfunction

  function automatic int entry_beats(int index);
    return int'(entries[index][47:32]);
  endfunction

  function automatic void start_entry();
    drive_beat = 0;
    drive_offer = 1'b0;
    if (entry_kind(drive_entry) == ENTRY_BURST) begin
      drive_gap = int'(entries[drive_entry][79:64]);
    end else begin
      drive_running = 1'b0;
      drive_next_segment = entry_kind(drive_entry) == ENTRY_MARK ? drive_entry + 1 : drive_entry;
    end
  endfunction

  function automatic void start_segment();
    drive_entry = drive_next_segment;
    drive_segment_bursts = 0;
    drive_running = 1'b1;
    start_entry();
  endfunction

  function automatic void take_beat();
    beats_in++;
    drive_offer = 1'b0;
    drive_beat++;
    if (drive_beat == entry_beats(drive_entry)) begin
      if (entries[drive_entry][85]) begin
        drive_segment_bursts++;
        bursts_sent++;
      end
      drive_entry++;
      start_entry();
    end
  endfunction

  // Offer a beat again that a core reset took before the ports closed. The beats of a burst that meet the
  // reset are all lost, so the burst starts again from its first beat.
  function automatic void lose_beat();
    beats_in++;
    beats_lost++;
    drive_offer = 1'b0;
  endfunction

  // Drop the rest of the running segment and start the next one at once
  function automatic void abandon_segment();
    while (entry_kind(drive_entry) == ENTRY_BURST)
      drive_entry++;
    drive_next_segment = entry_kind(drive_entry) == ENTRY_MARK ? drive_entry + 1 : drive_entry;
    drive_abandon = 1'b0;
    if (entry_kind(drive_next_segment) == ENTRY_END) begin
      drive_running = 1'b0;
      drive_offer = 1'b0;
    end else begin
      start_segment();
    end
  endfunction

  function automatic void drive_input();
    logic [95:0] entry;
    logic [31:0] noise;
    drive_random = drive_random * 32'd1664525 + 32'd1013904223;
    noise = mix(drive_random);
    if (drive_running && !drive_offer) begin
      if (drive_gap > 0)
        drive_gap--;
      else if (!(entries[drive_entry][84] && noise[31:30] == 2'b00))
        drive_offer = 1'b1;
    end
    if (!drive_offer) begin
      in_valid = 1'b0;
      in_data = {noise[7:0], mix(noise)};
      in_flow = noise[11:8];
      in_sof = noise[12];
      in_field = noise[13];
      in_eol = noise[14];
      return;
    end

    // First beat of an entry carries its markers, later beats carry noise
    entry = entries[drive_entry];
    in_valid = 1'b1;
    in_data = beat_data(entry, drive_beat);
    in_eol = entry[85] && drive_beat == entry_beats(drive_entry) - 1;
    if (drive_beat == 0) begin
      in_flow = entry[91:88];
      in_sof = entry[87];
      in_field = entry[86];
    end else begin
      in_flow = noise[11:8];
      in_sof = noise[12];
      in_field = noise[13];
    end
  endfunction

  task automatic run_video_driver();
    forever begin
      @(posedge clk_core);
      if (in_valid === 1'b1 && in_ready === 1'b1) begin
        if (core_resetting)
          lose_beat();
        else
          take_beat();
      end
      if (drive_abandon)
        abandon_segment();
      @(negedge clk_core);
      drive_input();
    end
  endtask

  // Output link back-pressure

  int          ready_mode = 0;
  longint      ready_left = 0;
  int          ready_duty = 256;
  logic [31:0] ready_random = 32'h9E37_79B9;

  task automatic run_ready_driver();
    forever begin
      @(negedge clk_core);
      if (ready_mode != 0 && ready_left == 0)
        ready_mode = 0;
      if (ready_left > 0)
        ready_left--;
      case (ready_mode)
        1: out_ready = 1'b0;
        2: begin
          ready_random = ready_random * 32'd1664525 + 32'd1013904223;
          out_ready = int'(mix(ready_random) & 32'hFF) < ready_duty;
        end
        default: out_ready = 1'b1;
      endcase
    end
  endtask

  // Mosaic checker

  settings_t   shadow = DEFAULT_SETTINGS;
  settings_t   frame_settings = DEFAULT_SETTINGS;
  int          epoch = 0;
  bit          frame_active = 1'b0;
  bit          background_frame = 1'b0;
  bit          first_after_reset = 1'b1;
  int          word_index = 0;
  logic [63:0] alive [FLOWS];
  logic [63:0] flow_mask [FLOWS];
  bit          position_failed [FLOWS];
  int          last_shown [FLOWS];
  int          shown_count [FLOWS];
  int          handovers [FLOWS];
  int          mosaic_request = -1;
  int          mosaic_index = -1;
  int          mosaic_errors = 0;

  function automatic logic [7:0] blend(logic [7:0] sample, logic [7:0] colour, logic [4:0] alpha);
    int a;
    a = alpha > 5'd16 ? 16 : int'(alpha);
    return 8'((int'(sample) * (16 - a) + int'(colour) * a + 8) >> 4);
  endfunction

  function automatic bit in_border(int x, int line, int width);
    return x < width || x >= 96 - width || line < width || line >= 54 - width;
  endfunction

  // Expected word of one position, with tile -1 for the background
  function automatic logic [31:0] compose(int tile, int position, int line, int pair);
    logic [7:0]  y0;
    logic [7:0]  y1;
    logic [7:0]  cb;
    logic [7:0]  cr;
    logic [63:0] luma_word;
    logic [63:0] chroma_word;
    logic [5:0]  setting;
    int          base;
    int          width;
    setting = frame_settings.tile[position];
    if (tile < 0) begin
      y0 = frame_settings.bg[23:16];
      y1 = frame_settings.bg[23:16];
      cb = frame_settings.bg[15:8];
      cr = frame_settings.bg[7:0];
    end else begin
      base = tile * TILE_WORDS;
      luma_word = tile_mem[base + 12 * line + pair / 4];
      chroma_word = tile_mem[base + CHROMA_BASE + 12 * (line / 2) + pair / 4];
      y0 = luma_word[16 * (pair % 4) +: 8];
      y1 = luma_word[16 * (pair % 4) + 8 +: 8];
      cb = chroma_word[16 * (pair % 4) +: 8];
      cr = chroma_word[16 * (pair % 4) + 8 +: 8];
    end

    // Alarm blend
    if (setting[5]) begin
      y0 = blend(y0, frame_settings.alarm[23:16], frame_settings.overlay[20:16]);
      y1 = blend(y1, frame_settings.alarm[23:16], frame_settings.overlay[20:16]);
      cb = blend(cb, frame_settings.alarm[15:8], frame_settings.overlay[20:16]);
      cr = blend(cr, frame_settings.alarm[7:0], frame_settings.overlay[20:16]);
    end

    // Border blend, chroma following the left pixel
    if (setting[4]) begin
      width = int'(frame_settings.overlay[2:0]);
      if (in_border(2 * pair, line, width)) begin
        y0 = blend(y0, frame_settings.border[23:16], frame_settings.overlay[12:8]);
        cb = blend(cb, frame_settings.border[15:8], frame_settings.overlay[12:8]);
        cr = blend(cr, frame_settings.border[7:0], frame_settings.overlay[12:8]);
      end
      if (in_border(2 * pair + 1, line, width))
        y1 = blend(y1, frame_settings.border[23:16], frame_settings.overlay[12:8]);
    end
    return {y1, cr, y0, cb};
  endfunction

  function automatic int candidate_of(int flow, int bit_index);
    return bit_index == 0 ? -1 : candidate_tile[flow][bit_index - 1];
  endfunction

  // Tiles that a position may show in a new frame
  function automatic logic [63:0] admissible(int flow);
    logic [63:0] mask;
    mask = '0;
    if (flow >= FLOWS || background_frame)
      return 64'd1;
    if (last_shown[flow] < 0)
      mask[0] = 1'b1;
    for (int i = (last_shown[flow] < 0 ? 0 : last_shown[flow]); i < candidate_count[flow]; i++)
      if (candidate_epoch[flow][i] == epoch)
        mask[i + 1] = 1'b1;
    return mask;
  endfunction

  function automatic void start_frame();
    frame_active = 1'b1;
    word_index = 0;
    frame_settings = shadow;
    background_frame = first_after_reset;
    first_after_reset = 1'b0;
    for (int f = 0; f < FLOWS; f++)
      flow_mask[f] = admissible(f);
    for (int p = 0; p < FLOWS; p++) begin
      alive[p] = admissible(int'(frame_settings.tile[p][3:0]));
      position_failed[p] = 1'b0;
    end
    if (mosaic_request >= 0) begin
      mosaic_index = mosaic_request;
      mosaic_request = -1;
      mosaic_errors = 0;
    end
  endfunction

  // Commit the tiles of one tile row
  function automatic void finish_tile_row(int row);
    int flow;
    int chosen;
    for (int p = 4 * row; p < 4 * row + 4; p++) begin
      flow = int'(frame_settings.tile[p][3:0]);
      if (flow >= FLOWS || position_failed[p])
        continue;
      flow_mask[flow] &= alive[p];
      if (flow_mask[flow] == '0) begin
        fail($sformatf("frame %0d: position %0d shows flow %0d, but not the tile that its other positions show",
                       frames_done, p, flow));
        continue;
      end
      chosen = -1;
      for (int i = 0; i < 64; i++)
        if (flow_mask[flow][i]) begin
          chosen = i - 1;
          break;
        end
      if (chosen >= 0 && chosen != last_shown[flow]) begin
        tiles_shown++;
        handovers[flow]++;
        $display("[%0t ps] frame %0d shows candidate %0d of flow %0d at position %0d",
                 $time, frames_done, chosen, flow, p);
      end
      if (chosen >= 0) begin
        shown_count[flow]++;
        last_shown[flow] = chosen;
      end
    end
  endfunction

  function automatic void check_word(logic [31:0] data, logic sof, logic eol);
    int line;
    int column;
    int position;
    int tile_line;
    int pair;
    int flow;
    logic [63:0] mask;
    logic [31:0] expected;
    logic [31:0] first_expected;
    int first_tile;

    words_out++;
    if (sof) begin
      if (frame_active && word_index != 0)
        fail($sformatf("out_sof after %0d words of a frame, expected %0d", word_index, FRAME_WORDS));
      start_frame();
    end else if (!frame_active) begin
      fail("out_data word without out_sof as the first word after reset");
      frame_active = 1'b0;
      return;
    end else if (word_index == 0) begin
      fail("out_sof missing on the first word of a frame");
    end

    line = word_index / LINE_WORDS;
    column = (word_index % LINE_WORDS) / TILE_LINE_WORDS;
    pair = word_index % TILE_LINE_WORDS;
    position = (line / 54) * 4 + column;
    tile_line = line % 54;
    flow = int'(frame_settings.tile[position][3:0]);

    if (eol != (word_index % LINE_WORDS == LINE_WORDS - 1))
      fail($sformatf("out_eol is %0b on word %0d of mosaic line %0d", eol, word_index % LINE_WORDS, line));

    // Whole-frame comparison with the model
    if (mosaic_index >= 0 && mosaic_memory_word(mosaic_index, word_index) !== data) begin
      mosaic_errors++;
      if (mosaic_errors <= 5)
        fail($sformatf("out_data, mosaic %0d line %0d word %0d: seen %08h, model %08h",
                       mosaic_index, line, word_index % LINE_WORDS, data, mosaic_memory_word(mosaic_index, word_index)));
    end

    // Candidate tiles of the position
    if (!position_failed[position]) begin
      mask = alive[position];
      first_tile = -2;
      first_expected = '0;
      for (int i = 0; i < 64; i++) begin
        if (mask[i]) begin
          expected = compose(flow < FLOWS ? candidate_of(flow, i) : -1, position, tile_line, pair);
          if (first_tile == -2) begin
            first_tile = i - 1;
            first_expected = expected;
          end
          if (expected !== data)
            mask[i] = 1'b0;
        end
      end
      alive[position] = mask;
      if (mask == '0) begin
        position_failed[position] = 1'b1;
        fail($sformatf("out_data, frame %0d line %0d word %0d (position %0d, flow %0d, tile line %0d, pair %0d): seen %08h, expected %08h from %s",
                       frames_done, line, word_index % LINE_WORDS, position, flow, tile_line, pair, data, first_expected,
                       first_tile < 0 ? "the background" : $sformatf("tile %0d of the flow", first_tile)));
      end
    end

    // Tile row and frame ends
    if (word_index % (54 * LINE_WORDS) == 54 * LINE_WORDS - 1)
      finish_tile_row(line / 54);
    word_index++;
    if (word_index == FRAME_WORDS) begin
      frames_done++;
      word_index = 0;
      if (mosaic_index >= 0) begin
        mosaic_index = -1;
        mosaics_compared++;
      end
    end
  endfunction

  function automatic logic [31:0] mosaic_memory_word(int index, int word);
    return mosaic_mem[index * FRAME_WORDS + word];
  endfunction

  // Note the settings of a write at its acknowledge
  function automatic void note_write(logic [9:0] addr, logic [31:0] data);
    if (addr >= 10'h040 && addr <= 10'h04B)
      shadow.tile[addr - 10'h040] = data[5:0];
    else if (addr == 10'h050)
      shadow.bg = data[23:0];
    else if (addr == 10'h051)
      shadow.border = data[23:0];
    else if (addr == 10'h052)
      shadow.alarm = data[23:0];
    else if (addr == 10'h053)
      shadow.overlay = data & 32'h001F1F07;
  endfunction

  function automatic bit frame_setting(logic [9:0] addr);
    return (addr >= 10'h040 && addr <= 10'h04B) || (addr >= 10'h050 && addr <= 10'h053) ||
           (addr >= 10'h060 && addr <= 10'h06B);
  endfunction

  // Forget the video state at a core reset
  function automatic void checker_core_reset();
    epoch++;
    shadow = DEFAULT_SETTINGS;
    frame_active = 1'b0;
    first_after_reset = 1'b1;
    for (int f = 0; f < FLOWS; f++) begin
      last_shown[f] = -1;
      shown_count[f] = 0;
      handovers[f] = 0;
    end
    if (mosaic_index >= 0) begin
      fail("a core reset cut the frame that was compared with the model");
      mosaic_index = -1;
    end
  endfunction

  // Link monitors

  bit          out_stalled = 1'b0;
  logic [33:0] out_held;

  always @(posedge clk_core) begin
    if (monitors_on) begin
      core_cycles++;
      if (core_cycles > watchdog_cycles) begin
        fail($sformatf("watchdog: the run did not end within %0d clk_core cycles", watchdog_cycles));
        finish_run();
      end

      if (!core_resetting && $isunknown({in_ready, out_valid}))
        fail($sformatf("in_ready %b or out_valid %b unknown after reset", in_ready, out_valid));

      // Input rate
      if (in_valid)
        valid_cycles++;
      if (in_valid && !in_ready)
        ready_stalls++;
      if (out_valid === 1'b1 && out_ready === 1'b1)
        out_transfers++;
      if (measure && !core_resetting && in_valid && !in_ready)
        fail("in_ready low at full rate with HSTEP of 2.0 or more");

      // Output word held while stalled
      if (out_stalled && !core_resetting) begin
        if (out_valid !== 1'b1 || {out_sof, out_eol, out_data} !== out_held)
          fail($sformatf("output word changed while out_ready was low: %b %08h became valid %b, %b %08h",
                         out_held[33:32], out_held[31:0], out_valid, {out_sof, out_eol}, out_data));
      end
      out_stalled = !core_resetting && out_valid === 1'b1 && out_ready === 1'b0;
      out_held = {out_sof, out_eol, out_data};

      // Output words. Words taken while a core reset is under way are lost with the video state.
      if (!core_resetting && out_valid === 1'b1 && out_ready === 1'b1) begin
        if ($isunknown({out_sof, out_eol, out_data}))
          fail($sformatf("unknown output word %b %08h", {out_sof, out_eol}, out_data));
        check_word(out_data, out_sof, out_eol);
      end else if (!core_resetting && frame_active && out_valid !== 1'b1) begin
        output_gaps++;
        if (output_gaps <= 3)
          fail($sformatf("out_valid low in mid-stream, word %0d of frame %0d", word_index, frames_done));
      end
    end
  end

  // Link outputs change on clk_core edges only
  always @(in_ready or out_valid) begin
    if (monitors_on && $realtime != core_edge_time)
      fail($sformatf("in_ready %b or out_valid %b changed between clk_core edges", in_ready, out_valid));
  end

  always @(out_data or out_sof or out_eol) begin
    if (monitors_on && !core_in_reset && !core_resetting && $realtime != core_edge_time)
      fail("out_data, out_sof or out_eol changed between clk_core edges");
  end

  // Reset timing at the ports

  function automatic bit just_before_edge(realtime last_edge, real period);
    return $realtime == last_edge || last_edge + period - $realtime < EDGE_MARGIN * period;
  endfunction

  function automatic string ordinal(int n);
    case (n)
      1: return "first";
      2: return "second";
      3: return "third";
      4: return "fourth";
      5: return "fifth";
      6: return "sixth";
      default: return $sformatf("%0dth", n);
    endcase
  endfunction

  always @(negedge rst_core_n) begin
    if (!scan_mode) begin
      core_resetting = 1'b1;
      core_fall_time = $realtime;
      core_fall_edges = 0;
      core_rise_edges = -1;
      core_close_edge = just_before_edge(core_edge_time, core_period) ? 3 : 2;
      beats_before_close = 0;
      words_before_close = 0;
    end
  end

  always @(posedge rst_core_n) begin
    if (!scan_mode && core_resetting) begin
      core_rise_time = $realtime;
      core_rise_edges = 0;
      core_open_edge = just_before_edge(core_edge_time, core_period) ? 6 : 5;
    end
  end

  // Count the clk_core edges of a core reset. The ports are sampled just after each edge, transfers just before.
  always @(posedge clk_core) begin
    realtime edge_time;
    bit      beat_taken;
    bit      word_taken;
    edge_time = $realtime;
    beat_taken = in_valid === 1'b1 && in_ready === 1'b1;
    word_taken = out_valid === 1'b1 && out_ready === 1'b1;
    #0.001;
    if (core_resetting && edge_time >= core_fall_time) begin
      core_fall_edges++;
      if (core_rise_edges >= 0 && edge_time >= core_rise_time)
        core_rise_edges++;

      // Transfers only before the ports close
      if (core_fall_edges <= core_close_edge) begin
        beats_before_close += longint'(beat_taken);
        words_before_close += longint'(word_taken);
      end else if (monitors_on && (beat_taken || word_taken)) begin
        fail($sformatf("%0s transferred at the %0s clk_core edge after rst_core_n fell, while the stream ports must be closed",
                       beat_taken ? "a beat was" : "a word was", ordinal(core_fall_edges)));
      end

      // Ports closed until the logic leaves reset
      if (monitors_on && core_fall_edges >= core_close_edge && core_rise_edges < 5 &&
          (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
        if (core_rise_edges < 0)
          fail($sformatf("in_ready %b, out_valid %b after the %0s clk_core edge since rst_core_n fell, expected low from the %0s",
                         in_ready, out_valid, ordinal(core_fall_edges), ordinal(core_close_edge)));
        else
          fail($sformatf("in_ready %b, out_valid %b after the %0s clk_core edge since rst_core_n rose, before the core reset ends at the fifth",
                         in_ready, out_valid, ordinal(core_rise_edges)));
      end

      // In ready again at the end of the reset
      if (core_rise_edges == core_open_edge) begin
        core_resetting = 1'b0;
        core_end_time = edge_time;
        if (monitors_on && in_ready !== 1'b1)
          fail($sformatf("in_ready %b after the %0s clk_core edge since rst_core_n rose, expected high at the end of the core reset",
                         in_ready, ordinal(core_open_edge)));
      end
    end
  end

  always @(negedge rst_reg_n) begin
    if (!scan_mode) begin
      reg_resetting = 1'b1;
      reg_fall_time = $realtime;
      reg_fall_edges = 0;
      reg_rise_edges = -1;
      reg_close_edge = just_before_edge(reg_edge_time, REG_PERIOD) ? 4 : 3;
    end
  end

  always @(posedge rst_reg_n) begin
    if (!scan_mode && reg_resetting) begin
      reg_rise_time = $realtime;
      reg_rise_edges = 0;
      reg_open_edge = just_before_edge(reg_edge_time, REG_PERIOD) ? 6 : 5;
    end
  end

  always @(posedge clk_reg) begin
    realtime edge_time;
    edge_time = $realtime;
    #0.001;
    if (reg_resetting && edge_time >= reg_fall_time) begin
      reg_fall_edges++;
      if (reg_rise_edges >= 0 && edge_time >= reg_rise_time)
        reg_rise_edges++;
      if (monitors_on && reg_fall_edges >= reg_close_edge && reg_ack !== 1'b0)
        fail($sformatf("reg_ack %b after the %0s clk_reg edge since rst_reg_n fell, expected low from the %0s",
                       reg_ack, ordinal(reg_fall_edges), ordinal(reg_close_edge)));
      if (reg_rise_edges == reg_open_edge) begin
        reg_resetting = 1'b0;
        reg_end_time = edge_time;
      end
    end
  end

  // Register handshake monitors

  always @(reg_ack or reg_rdata) begin
    if (monitors_on && !reg_in_reset && !core_in_reset && $realtime != reg_edge_time)
      fail("reg_ack or reg_rdata changed between clk_reg edges");
    if (ack_watch && (reg_ack !== 1'b1 || (watch_read && reg_rdata !== watched_rdata)))
      fail($sformatf("reg_ack %b, reg_rdata %08h changed while reg_req held an acknowledged access through a core reset",
                     reg_ack, reg_rdata));
  end

  realtime ack_rise_time = 0;
  realtime ack_fall_time = 0;
  int      ack_rises = 0;

  // The port runs on for two clk_reg edges after rst_reg_n falls, so the acknowledge of an abandoned access
  // can still rise there.
  always @(posedge reg_ack) begin
    ack_rose_in_core_reset = core_resetting;
    ack_rise_time = $realtime;
    ack_rises++;
    if (monitors_on && !reg_in_reset && !reg_resetting) begin
      if (core_resetting && request_time > core_fall_time)
        fail("reg_ack rose during a core reset for an access raised after rst_core_n fell");
      if (!reg_req)
        fail("reg_ack rose without a request");
      if ($realtime != reg_edge_time)
        fail("reg_ack rose between clk_reg edges");
    end
  end

  always @(negedge reg_ack)
    ack_fall_time = $realtime;

  // Check that the stimulus keeps reg_req low from the fall of rst_reg_n to the end of the register reset.
  // The check waits a picosecond, so that a reset falling in the same time step has been seen.
  always @(posedge reg_req) begin
    realtime raised;
    raised = $realtime;
    #0.001;
    if (reg_resetting && reg_fall_time < raised)
      fail("bench: stimulus raised reg_req before the register reset ended");
  end

  // An acknowledge holds while reg_req is high, and read data while reg_ack is high. A request raised during a
  // register-domain reset is not acknowledged before the reset ends. These checks take the values at clk_reg
  // edges, so a glitch as the reset takes effect does not count.
  logic        last_ack = 1'b0;
  logic        last_req = 1'b0;
  logic [31:0] last_rdata = '0;
  bit          read_acknowledged = 1'b0;

  always @(posedge clk_reg) begin
    if (monitors_on) begin
      if (!reg_in_reset && !reg_resetting && $isunknown(reg_ack))
        fail("reg_ack unknown after reset");
      if (!reg_resetting && !reg_in_reset) begin
        if (last_ack === 1'b1 && last_req === 1'b1 && reg_ack !== 1'b1)
          fail("reg_ack fell while reg_req was high");
        if (last_ack === 1'b1 && reg_ack === 1'b1 && read_acknowledged && reg_rdata !== last_rdata)
          fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high after a read", last_rdata, reg_rdata));
      end
      if (reg_resetting && reg_ack === 1'b1 && last_ack !== 1'b1 && reg_req === 1'b1 && request_time > reg_fall_time)
        fail("reg_ack rose during a register-domain reset for a request raised after rst_reg_n fell");
    end
    if (reg_ack === 1'b1 && last_ack !== 1'b1)
      read_acknowledged = reg_we === 1'b0;
    if (reg_req === 1'b1)
      request_seen = 1'b1;
    last_ack = reg_ack;
    last_req = reg_req;
    last_rdata = reg_rdata;
  end

  // Register port

  bit reg_abort = 1'b0;
  int reg_latency = 0;
  bit reg_ack_at_reset = 1'b0;
  bit reg_busy = 1'b0;
  bit last_ack_undone = 1'b0;

  task automatic reg_access(input logic write, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int    waited;
    bit    first_after_reset;
    string kind;
    kind = write ? "write" : "read";
    done = 1'b0;
    rdata = '0;
    last_ack_undone = 1'b0;
    wait (!reg_resetting);
    @(negedge clk_reg);
    if (reg_abort)
      return;
    reg_busy = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    request_time = $realtime;
    request_seen = 1'b0;

    // Check that the first access after a register reset starts in the first clk_reg cycle after its end
    first_after_reset = reg_end_pending;
    reg_end_pending = 1'b0;
    if (first_after_reset && request_time - reg_end_time >= REG_PERIOD)
      fail($sformatf("bench: the first access after the register reset was raised %0.1f ns after the reset ended, not in the first clk_reg cycle",
                     request_time - reg_end_time));

    // Wait for the acknowledge
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (reg_abort) begin
        reg_busy = 1'b0;
        return;
      end
      if (reg_ack === 1'b1)
        break;
      if (++waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack did not rise for the %s of 0x%03h", write ? "write" : "read", addr));
        reg_busy = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    reg_latency = waited + 1;

    // The edge that takes a request cannot acknowledge it. An acknowledge there is left over from the
    // abandoned access.
    if (first_after_reset) begin
      first_accesses++;
      $display("[%0t ps] %s of 0x%03h raised %0.1f ns after the register reset ended, reg_ack rose %0.1f ns after the request",
               $time, kind, addr, request_time - reg_end_time, ack_rise_time - request_time);
      if (ack_rise_time - request_time <= REG_PERIOD)
        fail($sformatf("reg_ack rose at the clk_reg edge that took the %s of 0x%03h raised in the first cycle after the register reset",
                       kind, addr));
    end

    // An access acknowledged before a core reset ends was made before it, so the reset undid a write
    last_ack_undone = ack_rose_in_core_reset && request_time < core_fall_time;
    if (write) begin
      if (last_ack_undone)
        undone_address = int'(addr);
      else if (undone_address == int'(addr))
        undone_address = -1;
      if (!last_ack_undone)
        note_write(addr, wdata);
    end

    // Finish the handshake
    @(negedge clk_reg);
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (reg_abort) begin
        reg_busy = 1'b0;
        return;
      end
      if (reg_ack === 1'b0)
        break;
      if (++waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack did not fall after the access to 0x%03h", addr));
        reg_busy = 1'b0;
        return;
      end
    end
    reg_accesses++;
    reg_busy = 1'b0;
    done = 1'b1;
  endtask

  // Keep frame settings away from a mosaic frame start
  task automatic wait_mid_frame();
    while (!(frame_active && !core_in_reset && word_index >= 4 * LINE_WORDS && word_index < 150 * LINE_WORDS))
      @(posedge clk_core);
  endtask

  bit access_done = 1'b0;
  bit write_landed = 1'b0;

  // A read with an alternative accepts either value. When the alternative is what a core reset leaves
  // behind an access that it met, only the alternative is accepted once the acknowledge showed that the
  // access was made before the reset.
  task automatic run_access(logic [127:0] op);
    logic [9:0]  addr;
    logic [31:0] rdata;
    logic [31:0] expected;
    logic [31:0] mask;
    bit          done;
    bit          either;
    bit          undone;
    bit          write;
    access_done = 1'b0;
    addr = op[105:96];
    write = op[127:120] == 8'(OP_WRITE);

    // Only writes and flow status reads depend on the frame timing, so other reads are raised at once
    if (frame_setting(addr) && (write || addr >= 10'h060))
      wait_mid_frame();
    reg_access(write, addr, write ? op[95:64] : '0, rdata, done);
    if (write) begin
      write_landed = done || (reg_abort && request_seen);
      // An abandoned write lands in its register once a clk_reg edge has seen the request
      if (!done && reg_abort) begin
        if (request_seen)
          note_write(addr, op[95:64]);
        $display("[%0t ps] write of %08h to 0x%03h abandoned %0s its request was seen", $time, op[95:64], addr,
                 request_seen ? "after" : "before");
      end
    end else begin
      expected = op[95:64];
      mask = op[63:32];
      either = op[112];
      undone = op[114] && (last_ack_undone || undone_address == int'(addr));
      // SHOWN_BUFFER follows the hand-overs that the mosaic showed, whose count depends on timing
      if (op[113] && addr >= 10'h060 && addr < 10'h060 + 10'(FLOWS))
        expected[1] = handovers[int'(addr - 10'h060)][0];
      if (!done) begin
        $display("[%0t ps] read of 0x%03h abandoned", $time, addr);
      end else if (undone) begin
        if ((rdata & mask) !== (op[31:0] & mask))
          fail($sformatf("reg_rdata of 0x%03h: seen %08h, expected %08h, the value that the core reset left (mask %08h)",
                         addr, rdata, op[31:0], mask));
      end else if ((rdata & mask) !== (expected & mask) && !(either && (rdata & mask) === (op[31:0] & mask))) begin
        if (either)
          fail($sformatf("reg_rdata of 0x%03h: seen %08h, expected %08h or %08h (mask %08h)", addr, rdata, expected, op[31:0], mask));
        else
          fail($sformatf("reg_rdata of 0x%03h: seen %08h, expected %08h (mask %08h)", addr, rdata, expected, mask));
      end
    end
    access_done = 1'b1;
  endtask

  // Resets

  task automatic reset_core(logic [127:0] op, logic [127:0] next);
    int  phase_in;
    int  phase_out;
    bit  inflight;
    bit  midburst;
    bit  reg_timed;
    bit  busy;
    bit  during;
    int  after;
    int  beat;
    int  hold;
    int  delay;
    realtime released;
    phase_in = int'(op[99:96]);
    phase_out = int'(op[103:100]);
    inflight = op[104];
    midburst = op[105];
    reg_timed = op[106];
    busy = op[107];
    during = op[108];
    after = int'(op[95:64]);
    beat = int'(op[63:48]);
    hold = int'(op[47:32]);
    delay = int'(op[31:0]);

    // Wait for the chosen burst
    if (midburst)
      while (!(drive_running && drive_segment_bursts == after && drive_beat >= beat))
        @(posedge clk_core);

    // Raise the access that the reset will meet. Timed from the register clock, the reset comes the given
    // number of cycles before the acknowledge of the last access would have been seen.
    if (inflight && !during) begin
      fork
        run_access(next);
      join_none
      wait (reg_req === 1'b1);
      repeat (reg_timed ? reg_latency - delay : delay) @(posedge clk_reg);
    end

    if (reg_timed) begin
      #(REG_PERIOD * phase_in / 16.0);
    end else begin
      @(posedge clk_core);
      #(core_period * phase_in / 16.0);
    end
    if (midburst && !(drive_running && drive_segment_bursts == after && drive_beat > 0))
      fail($sformatf("the core reset missed burst %0d of its segment", after));
    if (busy && !(in_valid === 1'b1 && out_valid === 1'b1 && out_ready === 1'b1))
      fail($sformatf("the core reset missed the traffic: in_valid %b, out_valid %b, out_ready %b", in_valid, out_valid, out_ready));
    rst_core_n = 1'b0;
    reg_ack_at_reset = reg_ack === 1'b1;
    core_resets++;
    $display("[%0t ps] core reset asserted at %0d/16 of a %0s cycle, burst %0d beat %0d, reg_req %b reg_ack %b",
             $time, phase_in, reg_timed ? "clk_reg" : "clk_core", drive_segment_bursts, drive_beat, reg_req, reg_ack);
    checker_core_reset();
    if (midburst)
      drive_abandon = 1'b1;

    // Raise the access while the reset is asserted
    if (inflight && during) begin
      repeat (delay) @(posedge clk_reg);
      fork
        run_access(next);
      join_none
      wait (reg_req === 1'b1);
    end

    repeat (hold) @(posedge clk_core);
    #(core_period * phase_out / 16.0);
    rst_core_n = 1'b1;
    released = $realtime;
    wait (!core_resetting);
    $display("[%0t ps] core reset released at %0t ps and ended, %0d beats and %0d words taken before the ports closed",
             $time, released, beats_before_close, words_before_close);
    if (inflight) begin
      if (reg_ack_at_reset && !during)
        fail("the access meant to be in flight was acknowledged before the core reset");
      wait (access_done);
    end
  endtask

  // Reset the core while reg_req still holds an acknowledged access. The acknowledge and the read data must
  // hold until reg_req falls, and the access is not made again.
  task automatic reset_core_acknowledged(logic [127:0] op, logic [127:0] access);
    int          phase_in;
    int          phase_out;
    bit          early;
    int          hold;
    int          linger;
    bit          write;
    logic [9:0]  addr;
    logic [31:0] rdata;
    int          waited;
    phase_in = int'(op[99:96]);
    phase_out = int'(op[103:100]);
    early = op[104];
    hold = int'(op[47:32]);
    linger = int'(op[31:0]);
    write = access[127:120] == 8'(OP_WRITE);
    addr = access[105:96];

    // Raise the access and wait for its acknowledge
    wait (!reg_resetting);
    @(negedge clk_reg);
    reg_busy = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = write ? access[95:64] : '0;
    reg_req = 1'b1;
    request_time = $realtime;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited <= REG_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("reg_ack did not rise for the %s of 0x%03h", write ? "write" : "read", addr));
      reg_req = 1'b0;
      reg_busy = 1'b0;
      return;
    end
    rdata = reg_rdata;
    if (write)
      note_write(addr, access[95:64]);
    else if ((rdata & access[63:32]) !== (access[95:64] & access[63:32]))
      fail($sformatf("reg_rdata of 0x%03h: seen %08h, expected %08h", addr, rdata, access[95:64]));
    watch_read = !write;
    watched_rdata = rdata;
    ack_watch = 1'b1;

    // Reset the core with reg_ack high
    @(posedge clk_core);
    #(core_period * phase_in / 16.0);
    rst_core_n = 1'b0;
    core_resets++;
    $display("[%0t ps] core reset asserted at %0d/16 of a clk_core cycle, with reg_ack high for the %0s of 0x%03h",
             $time, phase_in, write ? "write" : "read", addr);
    checker_core_reset();
    repeat (hold) @(posedge clk_core);
    #(core_period * phase_out / 16.0);

    // Lower reg_req after the reset, or while it is still asserted
    if (!early) begin
      rst_core_n = 1'b1;
      wait (!core_resetting);
      repeat (linger) @(posedge clk_reg);
    end
    @(negedge clk_reg);
    ack_watch = 1'b0;
    if (reg_ack !== 1'b1 || (!write && reg_rdata !== rdata))
      fail($sformatf("reg_ack %b, reg_rdata %08h when reg_req fell, expected 1 and %08h", reg_ack, reg_rdata, rdata));
    reg_req = 1'b0;
    $display("[%0t ps] reg_req lowered %0s the core reset", $time, early ? "during" : "after");
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited <= REG_TIMEOUT);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack did not fall after the access to 0x%03h", addr));
    if (early) begin
      repeat (linger) @(posedge clk_core);
      rst_core_n = 1'b1;
      wait (!core_resetting);
    end
    reg_accesses++;
    reg_busy = 1'b0;
  endtask

  // Register-domain reset. It comes a number of cycles after the request, or before the acknowledge of the
  // last access, or a number of sixteenths of a cycle after the request.
  task automatic reset_reg(logic [127:0] op, logic [127:0] next);
    int  phase;
    bit  inflight;
    bit  from_request;
    int  hold;
    int  delay;
    phase = int'(op[99:96]);
    inflight = op[104];
    from_request = op[107];
    hold = int'(op[47:32]);
    delay = int'(op[31:0]);

    if (inflight) begin
      fork
        run_access(next);
      join_none
      wait (reg_req === 1'b1);
      if (from_request)
        #(REG_PERIOD * delay / 16.0);
      else
        repeat (op[106] ? reg_latency - delay : delay) @(posedge clk_reg);
    end

    if (!from_request)
      #(REG_PERIOD * phase / 16.0);
    rst_reg_n = 1'b0;
    reg_abort = 1'b1;
    reg_req = 1'b0;
    reg_resets++;

    // Change the address and data on the port. The abandoned access must still use the ones the block took.
    reg_addr = ~reg_addr;
    reg_wdata = ~reg_wdata;

    if (from_request)
      $display("[%0t ps] register reset asserted %0d/16 of a clk_reg cycle after the request", $time, delay);
    else
      $display("[%0t ps] register reset asserted at %0d/16 of a clk_reg cycle, %0s", $time, phase,
               inflight ? "abandoning an access" : "with no access");
    repeat (hold) @(posedge clk_reg);
    #2.0;
    rst_reg_n = 1'b1;
    if (inflight)
      wait (access_done);
    reg_abort = 1'b0;
    $display("[%0t ps] register reset released", $time);

    // Wait for the end of the reset. The next access is then raised in the first clk_reg cycle after it.
    wait (!reg_resetting);
    reg_end_pending = 1'b1;
    $display("[%0t ps] register reset ended at the %0s clk_reg edge after rst_reg_n rose", $time, ordinal(reg_open_edge));
  endtask

  // Pulse the reset ports in test mode. The access in flight must finish while they are low.
  task automatic reset_in_test_mode(logic [127:0] op, logic [127:0] next);
    int phase;
    bit inflight;
    int hold;
    int delay;
    phase = int'(op[99:96]);
    inflight = op[104];
    hold = int'(op[47:32]);
    delay = int'(op[31:0]);
    if (scan_mode !== 1'b1)
      fail("bench: reset pulse in test mode while scan_mode is low");

    if (inflight) begin
      fork
        run_access(next);
      join_none
      wait (reg_req === 1'b1);
      repeat (delay) @(posedge clk_reg);
    end

    @(posedge clk_core);
    #(core_period * phase / 16.0);
    if (op[105])
      rst_core_n = 1'b0;
    if (op[106])
      rst_reg_n = 1'b0;
    test_resets++;
    $display("[%0t ps] test mode: rst_core_n %b, rst_reg_n %b, reg_req %b", $time, rst_core_n, rst_reg_n, reg_req);
    repeat (hold) @(posedge clk_core);
    if (inflight)
      wait (access_done);
    #(core_period * 0.3);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    $display("[%0t ps] test mode: reset ports released", $time);
  endtask

  // Core reset pulse of the sweep, timed from the rise of reg_req
  realtime pulse_offset = 0;
  realtime pulse_width = 0;
  realtime pulse_time = 0;
  bit      pulse_done = 1'b0;
  event    pulse_start;

  initial begin
    forever begin
      @(pulse_start);
      wait (reg_req === 1'b1);
      #(pulse_offset);
      pulse_time = $realtime;
      rst_core_n = 1'b0;
      core_resets++;
      checker_core_reset();
      #(pulse_width);
      rst_core_n = 1'b1;
      wait (!core_resetting);
      pulse_done = 1'b1;
    end
  end

  // Short core resets stepped across the acknowledge of a write and of a read, in turn. The window starts five
  // clk_reg cycles before the acknowledge of a plain write and ends with the first reset that comes after the
  // acknowledge has fallen. An access acknowledged before the reset ends was made before it, so the reset undid a
  // write and a read returned the value from before. Otherwise the access was made after the reset.
  task automatic sweep_core_reset(int base);
    logic [9:0]  write_addr;
    logic [31:0] written;
    logic [31:0] write_default;
    logic [9:0]  read_addr;
    logic [31:0] preset;
    logic [31:0] read_default;
    logic [9:0]  addr;
    logic [31:0] rdata;
    logic [31:0] expected;
    real         step_ns;
    realtime     start;
    realtime     offset;
    realtime     fall_time;
    bit          done;
    bit          read;
    bit          prior;
    int          step;
    int          rises;
    int          made_before;
    step_ns = REG_PERIOD / real'(ops[base][63:32]);
    pulse_width = real'(ops[base][31:0]) / 1000.0;
    write_addr = ops[base + 1][105:96];
    written = ops[base + 1][95:64];
    write_default = ops[base + 1][63:32];
    read_addr = ops[base + 2][105:96];
    preset = ops[base + 2][95:64];
    read_default = ops[base + 2][31:0];

    // Step -1 is a plain write that times the window. A step makes up to three accesses: the preset of a read,
    // the access that meets the reset, and a read-back.
    step = -1;
    start = 0.0;
    offset = 0.0;
    made_before = 0;
    do begin
      read = step % 2 == 1;
      addr = read ? read_addr : write_addr;
      rises = ack_rises;
      for (int i = read ? 0 : 1; i < (step < 0 ? 2 : 3); i++) begin
        if (i == 1 && step >= 0) begin
          offset = start + step * step_ns;
          pulse_offset = offset;
          pulse_done = 1'b0;
          -> pulse_start;
        end

        // Read back once the link has flushed
        if (i == 2)
          repeat (8) @(posedge clk_reg);
        reg_access(i == 0 || (i == 1 && !read), addr, i == 0 ? preset : written, rdata, done);

        // Check the outcome. An access acknowledged before the reset ends was made before it.
        if (i == 1 && step >= 0) begin
          wait (pulse_done);
          fall_time = ack_fall_time;
          prior = ack_rise_time < core_end_time;
          made_before += int'(prior);
          expected = prior ? preset : read_default;
          if (read && done && rdata !== expected)
            fail($sformatf("core reset sweep, step %0d: read of 0x%03h returned %08h, expected %08h for an access made %0s the reset",
                           step, addr, rdata, expected, prior ? "before" : "after"));
        end
        if (i == 2) begin
          expected = read ? read_default : prior ? write_default : written;
          if (done && rdata !== expected)
            fail($sformatf("core reset sweep, step %0d: 0x%03h holds %08h after a %0s made %0s the reset, expected %08h",
                           step, addr, rdata, read ? "read" : "write", prior ? "before" : "after", expected));
          if (ack_rises - rises != (read ? 3 : 2))
            fail($sformatf("core reset sweep, step %0d: reg_ack rose %0d times for %0d accesses", step, ack_rises - rises, read ? 3 : 2));
        end
      end

      if (step < 0) begin
        start = ack_rise_time - request_time - 5.0 * REG_PERIOD;
        if (start < 0.0)
          start = 0.0;
        $display("[%0t ps] core reset sweep: reg_ack rose %0.1f ns after the request, resets of %0.3f ns from %0.1f ns in steps of %0.4f ns",
                 $time, ack_rise_time - request_time, pulse_width, start, step_ns);
      end else if (step % 64 == 63) begin
        $display("[%0t ps] core reset sweep: %0d steps up to %0.2f ns after the request, %0d accesses made before the reset",
                 $time, step + 1, offset, made_before);
      end
      step++;
    end while (step == 0 || pulse_time <= fall_time);
    $display("[%0t ps] core reset sweep ended after %0d steps, at %0.2f ns after the request, %0d accesses made before the reset and %0d after",
             $time, step, offset, made_before, step - made_before);
  endtask

  // Register resets at every sixteenth of a clk_reg cycle from the rise of reg_req until the first reset that
  // comes after reg_ack has fallen, each abandoning a write to one of the targets in turn. The write lands once a
  // clk_reg edge has seen the request. A reset in the time step of that edge may come before or after it.
  task automatic sweep_register_reset(int base);
    logic [127:0] target;
    logic [31:0]  values [8];
    logic [31:0]  written;
    logic [31:0]  expected;
    logic [9:0]   addr;
    int           targets;
    int           limit;
    int           step;
    int           landed;
    int           k;
    bit           race;
    bit           passed;
    targets = int'(ops[base][119:96]);
    limit = int'(ops[base][63:32]);
    for (k = 0; k < targets; k++)
      values[k] = ops[base + 3 * k + 2][95:64];

    step = 0;
    landed = 0;
    do begin
      k = step % targets;
      target = ops[base + 3 * k + 2];
      addr = target[105:96];
      written = mix(ops[base][95:64] + 32'(step)) & target[31:0];
      if (written == values[k])
        written ^= target[31:0] & -target[31:0];

      // Abandon the write with a reset at the step's offset
      repeat (18) @(posedge clk_core);
      reset_reg({8'(OP_RESET_REG), 24'h000900, 32'd0, 16'd0, 16'(step % 3), 32'(step)},
                {8'(OP_WRITE), 14'd0, addr, written, 64'd0});
      race = reg_fall_time - request_time > REG_PERIOD / 2.0 - 0.0005 && reg_fall_time - request_time < REG_PERIOD / 2.0 + 0.0005;
      passed = ack_fall_time > request_time && ack_fall_time <= reg_fall_time;
      landed += int'(write_landed);

      // Read the target and its neighbours. After a race, write the value again to know it.
      expected = write_landed || race ? written : values[k];
      for (int i = 1; i <= (race ? 4 : 3); i++)
        run_access(i == 2 ? {8'(OP_READ), 7'd0, race, 6'd0, addr, expected, 32'hFFFFFFFF, values[k]} :
                   i == 4 ? {8'(OP_WRITE), 14'd0, addr, written, 64'd0} : ops[base + 3 * k + i]);
      if (write_landed || race)
        values[k] = written;

      step++;
      if (step > limit) begin
        fail($sformatf("register reset sweep: reg_ack had not fallen before the reset after %0d steps", limit));
        break;
      end
    end while (!passed);
    $display("[%0t ps] register reset sweep ended after %0d steps, at %0.2f ns after the request, %0d writes landed",
             $time, step, REG_PERIOD * (step - 1) / 16.0, landed);
  endtask

  // Run each sweep in a process of its own. The simulator's C++ for one process has to stay under about
  // 200,000 bytes, or the sign-off's coverage build fails.
  int   sweep_base = 0;
  bit   sweep_busy = 1'b0;
  event ack_sweep_start;
  event reg_sweep_start;

  initial begin
    forever begin
      @(ack_sweep_start);
      sweep_core_reset(sweep_base);
      sweep_busy = 1'b0;
    end
  end

  initial begin
    forever begin
      @(reg_sweep_start);
      sweep_register_reset(sweep_base);
      sweep_busy = 1'b0;
    end
  end

  // Script

  function automatic string op_text(logic [95:0] chars);
    string text;
    text = "";
    for (int i = 11; i >= 0; i--)
      if (chars[8 * i +: 8] != 8'd0)
        text = {text, $sformatf("%c", chars[8 * i +: 8])};
    return text;
  endfunction

  task automatic run_script();
    int          pc;
    int          code;
    logic [127:0] op;
    int          target;
    longint      started;
    pc = 0;
    forever begin
      if (pc >= MAX_OPS) begin
        fail("ops.hex has no end");
        return;
      end
      op = ops[pc];
      if ($isunknown(op)) begin
        fail($sformatf("ops.hex entry %0d is unreadable", pc));
        return;
      end
      code = int'(op[127:120]);
      pc++;
      case (code)
        OP_END:
          return;
        OP_NOTE: begin
          note_text = {note_text, op_text(op[95:0])};
          if (op[96] == 1'b0) begin
            $display("[%0t ps] phase: %s", $time, note_text);
            note_text = "";
          end
        end
        OP_WRITE, OP_READ:
          run_access(op);
        OP_SEND: begin
          if (drive_running)
            fail("bench: SEND while the input link is busy");
          wait (!drive_abandon);
          start_segment();
        end
        OP_WAIT_SENT:
          while (drive_running)
            @(posedge clk_core);
        OP_WAIT_CYCLES:
          repeat (int'(op[119:96])) @(posedge clk_core);
        OP_WAIT_FRAMES: begin
          target = frames_done + int'(op[119:96]);
          while (frames_done < target)
            @(posedge clk_core);
        end
        OP_WAIT_SHOWN: begin
          started = core_cycles;
          for (int f = 0; f < FLOWS; f++)
            if (op[96 + f])
              while (handovers[f] < int'(op[95:64])) begin
                if (op[63:32] != 0 && core_cycles - started > longint'(op[63:32])) begin
                  fail($sformatf("flow %0d: %0d tile hand-overs seen within %0d clk_core cycles, expected %0d",
                                 f, handovers[f], op[63:32], op[95:64]));
                  break;
                end
                @(posedge clk_core);
              end
        end
        OP_CHECK_MOSAIC: begin
          target = int'(op[119:96]);
          mosaic_request = target;
          while (mosaic_index != target)
            @(posedge clk_core);
          $display("[%0t ps] comparing frame %0d with mosaic %0d of the model", $time, frames_done, target);
        end
        OP_RESET_CORE: begin
          reset_core(op, ops[pc]);
          if (op[104])
            pc++;
        end
        OP_RESET_REG: begin
          reset_reg(op, ops[pc]);
          if (op[104])
            pc++;
        end
        OP_OUT_READY: begin
          ready_left = longint'(op[95:64]);
          ready_duty = int'(op[63:32]);
          ready_random = op[31:0];
          ready_mode = int'(op[119:96]);
        end
        OP_WATCHDOG:
          watchdog_cycles = longint'(op[95:64]);
        OP_MEASURE:
          measure = op[96];
        OP_SCAN_MODE: begin
          @(negedge clk_core);
          scan_mode = op[96];
          $display("[%0t ps] scan_mode %b", $time, scan_mode);
        end
        OP_TEST_RESET: begin
          reset_in_test_mode(op, ops[pc]);
          if (op[104])
            pc++;
        end
        OP_RESET_ACKED: begin
          reset_core_acknowledged(op, ops[pc]);
          pc++;
        end
        OP_ACK_SWEEP, OP_REG_SWEEP: begin
          sweep_base = pc - 1;
          sweep_busy = 1'b1;
          if (code == OP_ACK_SWEEP)
            -> ack_sweep_start;
          else
            -> reg_sweep_start;
          wait (!sweep_busy);
          pc += code == OP_ACK_SWEEP ? 2 : 3 * int'(op[119:96]);
        end
        default: begin
          fail($sformatf("ops.hex entry %0d has the unknown code %0d", pc - 1, code));
          return;
        end
      endcase
    end
  endtask

  // Verdict

  function automatic void finish_run();
    real rate;
    if (finished)
      return;
    finished = 1'b1;
    $display("summary of %s: %0d clk_core cycles, %0d beats in %0d bursts, %0d lost to core resets, %0d cycles with in_ready low, %0d words out",
             test_name, core_cycles, beats_in, bursts_sent, beats_lost, ready_stalls, words_out);
    $display("summary of %s: %0d frames checked, %0d compared with the model, %0d tile hand-overs seen, %0d register accesses, %0d core and %0d register resets, %0d reset pulses in test mode",
             test_name, frames_done, mosaics_compared, tiles_shown, reg_accesses, core_resets, reg_resets, test_resets);
    if (reg_resets > 0)
      $display("summary of %s: %0d accesses raised in the first clk_reg cycle after a register reset", test_name, first_accesses);
    for (int f = 0; f < FLOWS; f++)
      if (candidate_count[f] > 0)
        $display("summary of %s: flow %0d has %0d candidate tiles, last shown %0d", test_name, f, candidate_count[f], last_shown[f]);
    if (mosaic_request >= 0 || mosaic_index >= 0)
      fail("the run ended before the frame compared with the model");
    if (reg_end_pending)
      fail("bench: no access followed the last register reset");
    $display("FIGURE cycles %0d", core_cycles);
    if (measure) begin
      rate = valid_cycles == 0 ? 0.0 : 2.0 * real'(beats_in) / real'(valid_cycles);
      $display("FIGURE in_px_per_cycle %0.3f", rate);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL %s", test_name);
    end
    $finish;
  endfunction

  // Run

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test= given");
      finish_run();
      wait (1'b0);
    end
    void'($value$plusargs("period_ns=%f", core_period));
    case_dir = "tests/cases";
    void'($value$plusargs("case_dir=%s", case_dir));
    $display("[%0t ps] test %s, clk_core period %0.3f ns, clk_reg period %0.1f ns", $time, test_name, core_period, REG_PERIOD);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    load_case();
    wait (!finished);
    for (int f = 0; f < FLOWS; f++) begin
      last_shown[f] = -1;
      shown_count[f] = 0;
      handovers[f] = 0;
    end

    fork
      run_core_clock();
      run_reg_clock();
    join_none

    // Apply the power-up reset twice with both clocks running. In two-state simulation the synchronized
    // resets start low, so only the second assertion gives the flops behind clock gates a falling edge.
    repeat (8) @(posedge clk_core);
    #(core_period * 0.4);
    rst_reg_n = 1'b1;
    repeat (2) @(posedge clk_core);
    #(core_period * 0.6);
    rst_core_n = 1'b1;
    repeat (6) @(posedge clk_reg);
    #(REG_PERIOD * 0.3);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (8) @(posedge clk_core);
    #(core_period * 0.4);
    rst_reg_n = 1'b1;
    repeat (2) @(posedge clk_core);
    #(core_period * 0.6);
    rst_core_n = 1'b1;
    monitors_on = 1'b1;

    fork
      run_video_driver();
      run_ready_driver();
    join_none
    run_script();
    finish_run();
  end

endmodule
