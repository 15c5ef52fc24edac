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

  // write side sizing
  localparam int LANES_LOG2 = $clog2(LANES);
  localparam int BEAT_COUNT_BITS = 10;
  localparam int SLOT_COUNT_BITS = 10;

  // operation as the write side keeps it in its queue
  typedef struct packed {
    logic legal;
    logic half;
    logic zip;
    logic unzip;
    logic sign;
    logic [1:0] sew_src;
    logic [1:0] sew_dst;
    logic parity_a;
    logic parity_b;
    logic boff_high;
    logic [2:0] beat_slots_log2;
    logic [1:0] passes_log2;
    logic has_a;
    logic has_b;
    logic [BEAT_COUNT_BITS-1:0] last_beat_a;
    logic [BEAT_COUNT_BITS-1:0] last_beat_b;
    logic [2:0] last_passes_a;
    logic [2:0] last_passes_b;
  } ingress_op_t;

  // where one pass of a source beat lands
  typedef struct packed {
    logic zip;
    logic [3:0] spread;
    logic [5:0] row;
    logic [4:0] start;
    logic [LANES-1:0] lanes;
    logic [SLOT_COUNT_BITS-1:0] base;
    logic [2:0] slots_log2;
  } placement_t;

  // one pass of a source beat through the width stage
  typedef struct packed {
    logic [7:0] pick;
    logic [6:0] convert;
    logic [1:0] window;
    logic sign;
    placement_t place;
  } pass_t;

endpackage
