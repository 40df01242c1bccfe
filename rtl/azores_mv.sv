// Azores-MV multiviewer downscaler-compositor
module azores_mv #(parameter int LUMA_TAPS = 4) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [39:0] in_data,
  input  logic [3:0]  in_flow,
  input  logic        in_eol,
  input  logic        in_sof,
  input  logic        in_field,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_sof,
  output logic        out_eol,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  import azores_mv_pkg::*;

  logic        rst_n;
  logic        link_rst_n;

  logic [8:0]  line_beats;
  logic [11:0] hstep;
  logic [11:0] hoffset;
  logic [11:0] flow_enable;
  logic [11:0][1:0] flow_field;
  logic [11:0][8:0] vinc_luma;
  logic [11:0][8:0] vinc_chroma;
  logic [7:0][LUMA_TAPS-1:0][9:0] luma_coef;
  logic [7:0][2:0][9:0] chroma_coef;
  logic [4:0]  status_event;

  logic [11:0][5:0] tile_cfg;
  logic [23:0] bg_color;
  logic [23:0] border_color;
  logic [23:0] alarm_color;
  logic [2:0]  border_width;
  logic [4:0]  border_alpha;
  logic [4:0]  alarm_alpha;

  logic        li_valid;
  logic        li_ready;
  logic [39:0] li_data;
  logic        li_first;
  logic        li_last;
  line_desc_t  li_desc;

  logic        hf_valid;
  logic [6:0]  hf_x;
  logic [9:0]  hf_luma;
  logic [9:0]  hf_chroma;
  line_desc_t  hf_desc;

  logic        row_luma_valid;
  logic [3:0]  row_luma_flow;
  logic        row_luma_buffer;
  logic [5:0]  row_luma_row;
  logic [6:0]  row_luma_x;
  logic [15:0] row_luma_acc;
  logic        row_chroma_valid;
  logic [3:0]  row_chroma_flow;
  logic        row_chroma_buffer;
  logic [4:0]  row_chroma_row;
  logic [6:0]  row_chroma_x;
  logic [15:0] row_chroma_acc;
  logic        tile_done;
  logic [3:0]  tile_done_flow;
  logic        tile_done_buffer;

  logic        wb_valid;
  logic [3:0]  wb_bank;
  logic [10:0] wb_addr;
  logic [63:0] wb_data;
  logic [11:0] tile_ready;
  logic [11:0] ready_buffer;
  logic [11:0] shown_buffer;
  logic [11:0] tile_valid;

  logic        rq_valid;
  logic [3:0]  rq_bank;
  logic [10:0] rq_addr;
  logic [11:0][63:0] rd_data;

  logic        rb_req;
  logic        rb_we;
  logic [9:0]  rb_addr;
  logic [31:0] rb_wdata;
  logic        rb_west_ack;
  logic [31:0] rb_west_rdata;
  logic        rb_east_ack;
  logic [31:0] rb_east_rdata;

  // Synchronize the core reset. The stream ports close on the edge before the
  // logic behind them enters reset, and open on the edge that it leaves it.
  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .close_n   (link_rst_n),
    .rst_out_n (rst_n)
  );

  // West datapath
  line_input u_line_input (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .link_rst_n   (link_rst_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_flow      (in_flow),
    .in_eol       (in_eol),
    .in_sof       (in_sof),
    .in_field     (in_field),
    .line_beats   (line_beats),
    .flow_enable  (flow_enable),
    .flow_field   (flow_field),
    .vinc_luma    (vinc_luma),
    .vinc_chroma  (vinc_chroma),
    .shown_buffer (shown_buffer),
    .li_valid     (li_valid),
    .li_ready     (li_ready),
    .li_data      (li_data),
    .li_first     (li_first),
    .li_last      (li_last),
    .li_desc      (li_desc),
    .status_event (status_event)
  );

  hfilter #(.LUMA_TAPS(LUMA_TAPS)) u_hfilter (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .li_valid    (li_valid),
    .li_ready    (li_ready),
    .li_data     (li_data),
    .li_first    (li_first),
    .li_last     (li_last),
    .li_desc     (li_desc),
    .hstep       (hstep),
    .hoffset     (hoffset),
    .luma_coef   (luma_coef),
    .chroma_coef (chroma_coef),
    .hf_valid    (hf_valid),
    .hf_x        (hf_x),
    .hf_luma     (hf_luma),
    .hf_chroma   (hf_chroma),
    .hf_desc     (hf_desc)
  );

  vaccum u_vaccum (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .hf_valid          (hf_valid),
    .hf_x              (hf_x),
    .hf_luma           (hf_luma),
    .hf_chroma         (hf_chroma),
    .hf_desc           (hf_desc),
    .row_luma_valid    (row_luma_valid),
    .row_luma_flow     (row_luma_flow),
    .row_luma_buffer   (row_luma_buffer),
    .row_luma_row      (row_luma_row),
    .row_luma_x        (row_luma_x),
    .row_luma_acc      (row_luma_acc),
    .row_chroma_valid  (row_chroma_valid),
    .row_chroma_flow   (row_chroma_flow),
    .row_chroma_buffer (row_chroma_buffer),
    .row_chroma_row    (row_chroma_row),
    .row_chroma_x      (row_chroma_x),
    .row_chroma_acc    (row_chroma_acc),
    .tile_done         (tile_done),
    .tile_done_flow    (tile_done_flow),
    .tile_done_buffer  (tile_done_buffer)
  );

  tile_writer u_tile_writer (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .row_luma_valid    (row_luma_valid),
    .row_luma_flow     (row_luma_flow),
    .row_luma_buffer   (row_luma_buffer),
    .row_luma_row      (row_luma_row),
    .row_luma_x        (row_luma_x),
    .row_luma_acc      (row_luma_acc),
    .row_chroma_valid  (row_chroma_valid),
    .row_chroma_flow   (row_chroma_flow),
    .row_chroma_buffer (row_chroma_buffer),
    .row_chroma_row    (row_chroma_row),
    .row_chroma_x      (row_chroma_x),
    .row_chroma_acc    (row_chroma_acc),
    .tile_done         (tile_done),
    .tile_done_flow    (tile_done_flow),
    .tile_done_buffer  (tile_done_buffer),
    .wb_valid          (wb_valid),
    .wb_bank           (wb_bank),
    .wb_addr           (wb_addr),
    .wb_data           (wb_data),
    .tile_ready        (tile_ready),
    .ready_buffer      (ready_buffer),
    .shown_buffer      (shown_buffer)
  );

  // Tile banks
  for (genvar b = 0; b < FLOWS; b++) begin : g_bank
    bank_slice #(.BANK(4'(b))) u_bank_slice (
      .clk      (clk_core),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .wb_valid (wb_valid),
      .wb_bank  (wb_bank),
      .wb_addr  (wb_addr),
      .wb_data  (wb_data),
      .rq_valid (rq_valid),
      .rq_bank  (rq_bank),
      .rq_addr  (rq_addr),
      .rd_data  (rd_data[b])
    );
  end

  // East zone
  compositor u_compositor (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .link_rst_n   (link_rst_n),
    .scan_en      (scan_en),
    .tile_cfg     (tile_cfg),
    .bg_color     (bg_color),
    .border_color (border_color),
    .alarm_color  (alarm_color),
    .border_width (border_width),
    .border_alpha (border_alpha),
    .alarm_alpha  (alarm_alpha),
    .tile_ready   (tile_ready),
    .ready_buffer (ready_buffer),
    .shown_buffer (shown_buffer),
    .tile_valid   (tile_valid),
    .rq_valid     (rq_valid),
    .rq_bank      (rq_bank),
    .rq_addr      (rq_addr),
    .rd_data      (rd_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_sof      (out_sof),
    .out_eol      (out_eol)
  );

  reg_port u_reg_port (
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .rst_core_n    (rst_core_n),
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .rb_req        (rb_req),
    .rb_we         (rb_we),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_west_ack   (rb_west_ack),
    .rb_west_rdata (rb_west_rdata),
    .rb_east_ack   (rb_east_ack),
    .rb_east_rdata (rb_east_rdata)
  );

  // Register banks
  reg_bank_west #(.LUMA_TAPS(LUMA_TAPS)) u_reg_bank_west (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .rb_req       (rb_req),
    .rb_we        (rb_we),
    .rb_addr      (rb_addr),
    .rb_wdata     (rb_wdata),
    .rb_ack       (rb_west_ack),
    .rb_rdata     (rb_west_rdata),
    .status_event (status_event),
    .line_beats   (line_beats),
    .hstep        (hstep),
    .hoffset      (hoffset),
    .flow_enable  (flow_enable),
    .flow_field   (flow_field),
    .vinc_luma    (vinc_luma),
    .vinc_chroma  (vinc_chroma),
    .luma_coef    (luma_coef),
    .chroma_coef  (chroma_coef)
  );

  reg_bank_east u_reg_bank_east (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .rb_req       (rb_req),
    .rb_we        (rb_we),
    .rb_addr      (rb_addr),
    .rb_wdata     (rb_wdata),
    .rb_ack       (rb_east_ack),
    .rb_rdata     (rb_east_rdata),
    .tile_valid   (tile_valid),
    .shown_buffer (shown_buffer),
    .tile_cfg     (tile_cfg),
    .bg_color     (bg_color),
    .border_color (border_color),
    .alarm_color  (alarm_color),
    .border_width (border_width),
    .border_alpha (border_alpha),
    .alarm_alpha  (alarm_alpha)
  );

  // Check that no transfer meets the logic in reset
  assert property (@(posedge clk_core) disable iff (scan_mode !== 1'b0) !rst_n |-> !in_ready && !out_valid)
    else $error("azores_mv: a stream port is open while the core is in reset");

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
