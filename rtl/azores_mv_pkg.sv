// Azores-MV shared types
package azores_mv_pkg;

  localparam int FLOWS = 12;
  localparam int TILE_WIDTH = 96;
  localparam int LUMA_ROWS = 54;
  localparam int CHROMA_ROWS = 27;
  localparam int CHROMA_BASE = 648;

  // line descriptor, built by line_input at the first beat of a used line
  typedef struct packed {
    logic [3:0] flow;
    logic       buffer;
    logic       first;
    logic       luma_use;
    logic       luma_close;
    logic [8:0] luma_w0;
    logic [8:0] luma_w1;
    logic       luma_slot;
    logic [5:0] luma_row;
    logic       chroma_use;
    logic       chroma_close;
    logic [8:0] chroma_w0;
    logic [8:0] chroma_w1;
    logic       chroma_slot;
    logic [4:0] chroma_row;
    logic       done;
  } line_desc_t;

  // STATUS register bits
  localparam int STATUS_BAD_FLOW = 0;
  localparam int STATUS_LONG_LINE = 1;
  localparam int STATUS_SHORT_LINE = 2;
  localparam int STATUS_FRAME_CUT = 3;
  localparam int STATUS_FRAME_DROP = 4;

endpackage
