// Hornet-PZU shared definitions

package pzu_pkg;

  // sizing
  localparam int LANES = 16;
  localparam int GLANES = LANES / 2;
  localparam int BANKS = 32;
  localparam int CHANNEL_BANKS = BANKS / 2;
  localparam int OP_QUEUE_DEPTH = 4;
  localparam int OUT_ENTRIES = 6;
  localparam logic [31:0] REVISION = 32'd1;

  // operation kinds
  localparam logic [2:0] KIND_NARROW = 3'd0;
  localparam logic [2:0] KIND_WIDEN = 3'd1;
  localparam logic [2:0] KIND_ZIP = 3'd2;
  localparam logic [2:0] KIND_UNZIP_EVEN = 3'd3;
  localparam logic [2:0] KIND_UNZIP_ODD = 3'd4;
  localparam logic [2:0] KIND_NARROW_FXP = 3'd5;

  // fault reason bits
  localparam int REASON_COUNT = 0;
  localparam int REASON_SOURCE_SIZE = 1;
  localparam int REASON_GROUP_SIZE = 2;
  localparam int REASON_PAST_END = 3;
  localparam int REASON_DEST_SIZE = 4;
  localparam int REASON_OVERLAP = 5;
  localparam int REASON_WIDTHS = 6;
  localparam int REASON_RESERVED = 7;
  localparam int REASON_DISABLED = 8;
  localparam int REASON_BITS = 9;

  // decoded operation as it enters the port
  typedef struct packed {
    logic [2:0] kind;
    logic sign;
    logic [1:0] sew_src;
    logic [1:0] sew_dst;
    logic [3:0] grp_a;
    logic [3:0] grp_b;
    logic [3:0] grp_d;
    logic [4:0] vs_a;
    logic [4:0] vs_b;
    logic [4:0] vd;
    logic [12:0] cnt_a;
    logic [12:0] cnt_b;
    logic [5:0] shamt;
  } op_t;

  // one legal operation as gather control sees it
  typedef struct packed {
    logic half;
    logic zip;
    logic [4:0] vd;
    logic [6:0] nd_beats;
    logic [12:0] nab;
    logic [12:0] nbb;
    logic [4:0] boff;
  } gather_op_t;

endpackage
