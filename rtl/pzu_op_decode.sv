// Operation decode and queue

module pzu_op_decode
  import pzu_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic op_valid,
  output logic op_ready,
  input  op_t op,
  input  logic [7:0] kind_disable,

  output ingress_op_t [OP_QUEUE_DEPTH-1:0] queue_op,
  output logic [OP_QUEUE_DEPTH-1:0] queue_valid,
  output logic [OP_QUEUE_DEPTH-1:0] queue_wrap,
  output logic [2:0] queue_head,
  output logic queue_write,
  output logic [1:0] queue_write_index,
  input  logic head_done,

  output logic owe_valid,
  output logic [BEAT_COUNT_BITS:0] owe_beats_a,
  output logic [BEAT_COUNT_BITS:0] owe_beats_b,

  output logic gop_valid,
  input  logic gop_ready,
  output gather_op_t gop,

  output logic ev_illegal,
  output logic ev_disabled,
  output logic [17:0] ev_fault
);

  localparam int BEATS_BITS = BEAT_COUNT_BITS + 1;

  // fields after the first decode stage
  typedef struct packed {
    logic [2:0] kind;
    logic sign;
    logic [1:0] sew_src;
    logic [1:0] sew_dst;
    logic [3:0] grp_d;
    logic [4:0] vd;
    logic [REASON_BITS-1:0] reason;
    logic [BEATS_BITS-1:0] whole_beats_a;
    logic [BEATS_BITS-1:0] whole_beats_b;
    logic part_beat_a;
    logic part_beat_b;
    logic [13:0] nd;
    logic [12:0] count_a;
    logic [12:0] count_b;
    logic [6:0] tail_a;
    logic [6:0] tail_b;
    logic parity_a;
    logic parity_b;
  } early_t;

  logic op_ready_q;
  logic accept;
  logic [2:0] reserved;
  logic [2:0] reserved_next;
  logic retire;

  op_t raw;
  logic raw_valid;
  early_t early;
  early_t early_next;
  logic early_valid;

  ingress_op_t entry_next;
  gather_op_t gather_next;
  logic [REASON_BITS-1:0] reason;
  logic [BEATS_BITS-1:0] beats_a;
  logic [BEATS_BITS-1:0] beats_b;
  logic late_valid;
  ingress_op_t late_entry;
  gather_op_t late_gather;
  logic [BEATS_BITS-1:0] late_beats_a;
  logic [BEATS_BITS-1:0] late_beats_b;

  gather_op_t [OP_QUEUE_DEPTH-1:0] queue_gather;
  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic [2:0] push_ptr;
  logic next_half;
  logic push_valid;
  logic push_step;

  // Accept into the decode pipe
  assign op_ready = op_ready_q & ~rst;
  assign accept = op_valid & op_ready;

  // Count operations from accept to retire
  assign reserved_next = reserved + {2'd0, accept} - {2'd0, retire};

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 3'd0;
      op_ready_q <= 1'b0;
    end else begin
      reserved <= reserved_next;
      op_ready_q <= reserved_next < 3'(OP_QUEUE_DEPTH);
    end
  end

  // Register the port fields
  always_ff @(posedge clk) begin
    if (rst) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    raw <= op;
  end

  // Check counts, groups and widths
  always_comb begin
    logic [5:0] elements_mask;
    logic [13:0] sum;
    logic unzip;
    logic zip;
    logic [5:0] end_a;
    logic [5:0] end_b;
    logic [5:0] end_d;
    logic [6:0] rest_a;
    logic [6:0] rest_b;
    logic [12:0] room_a;
    logic [12:0] room_b;

    early_next.kind = raw.kind;
    early_next.sign = raw.sign;
    early_next.sew_src = raw.sew_src;
    early_next.sew_dst = raw.sew_dst;
    early_next.grp_d = raw.grp_d;
    early_next.vd = raw.vd;

    unzip = (raw.kind == KIND_UNZIP_EVEN) || (raw.kind == KIND_UNZIP_ODD);
    zip = raw.kind == KIND_ZIP;

    // Count beats per source
    elements_mask = 6'h3f >> raw.sew_src;
    early_next.whole_beats_a = BEATS_BITS'(raw.cnt_a >> (3'd6 - {1'b0, raw.sew_src}));
    early_next.whole_beats_b = BEATS_BITS'(raw.cnt_b >> (3'd6 - {1'b0, raw.sew_src}));
    early_next.part_beat_a = (raw.cnt_a[5:0] & elements_mask) != '0;
    early_next.part_beat_b = (raw.cnt_b[5:0] & elements_mask) != '0;

    // Count destination elements, rounding up for the even unzip
    sum = {1'b0, raw.cnt_a} + {1'b0, raw.cnt_b} + {13'd0, raw.kind == KIND_UNZIP_EVEN};
    early_next.nd = unzip ? {1'b0, sum[13:1]} : sum;

    // Count kept elements per source
    early_next.parity_a = raw.kind == KIND_UNZIP_ODD;
    early_next.parity_b = raw.cnt_a[0] ^ early_next.parity_a;
    if (unzip) begin
      early_next.count_a = 13'(({1'b0, raw.cnt_a} + {13'd0, ~early_next.parity_a}) >> 1);
      early_next.count_b = 13'(({1'b0, raw.cnt_b} + {13'd0, ~early_next.parity_b}) >> 1);
    end else begin
      early_next.count_a = raw.cnt_a;
      early_next.count_b = raw.cnt_b;
    end

    // Count elements in the last beat
    rest_a = {1'b0, (raw.cnt_a[5:0] - 6'd1) & elements_mask} + 7'd1;
    rest_b = {1'b0, (raw.cnt_b[5:0] - 6'd1) & elements_mask} + 7'd1;
    if (unzip) begin
      early_next.tail_a = (rest_a + {6'd0, ~early_next.parity_a}) >> 1;
      early_next.tail_b = (rest_b + {6'd0, ~early_next.parity_b}) >> 1;
    end else begin
      early_next.tail_a = rest_a;
      early_next.tail_b = rest_b;
    end

    // Set the reasons known from the fields alone
    room_a = {raw.grp_a, 9'd0} >> raw.sew_src;
    room_b = {raw.grp_b, 9'd0} >> raw.sew_src;
    end_a = {2'd0, raw.grp_a} + {1'b0, raw.vs_a};
    end_b = {2'd0, raw.grp_b} + {1'b0, raw.vs_b};
    end_d = {2'd0, raw.grp_d} + {1'b0, raw.vd};

    early_next.reason = '0;
    early_next.reason[REASON_COUNT] = (raw.cnt_a == '0) || (raw.cnt_b == '0) || (zip && (raw.cnt_a != raw.cnt_b));
    early_next.reason[REASON_SOURCE_SIZE] =
      ((raw.grp_a != '0) && (raw.grp_a <= 4'd8) && (raw.cnt_a > room_a)) ||
      ((raw.grp_b != '0) && (raw.grp_b <= 4'd8) && (raw.cnt_b > room_b));
    early_next.reason[REASON_GROUP_SIZE] =
      (raw.grp_a == '0) || (raw.grp_a > 4'd8) ||
      (raw.grp_b == '0) || (raw.grp_b > 4'd8) ||
      (raw.grp_d == '0) || (raw.grp_d > 4'd8);
    early_next.reason[REASON_PAST_END] = (end_a > 6'd32) || (end_b > 6'd32) || (end_d > 6'd32);
    early_next.reason[REASON_OVERLAP] =
      ((raw.grp_d != '0) && (raw.grp_a != '0) && ({1'b0, raw.vd} < end_a) && ({1'b0, raw.vs_a} < end_d)) ||
      ((raw.grp_d != '0) && (raw.grp_b != '0) && ({1'b0, raw.vd} < end_b) && ({1'b0, raw.vs_b} < end_d));
    case (raw.kind)
      KIND_NARROW: early_next.reason[REASON_WIDTHS] = {1'b0, raw.sew_dst} + 3'd1 != {1'b0, raw.sew_src};
      KIND_WIDEN: early_next.reason[REASON_WIDTHS] = {1'b0, raw.sew_dst} != {1'b0, raw.sew_src} + 3'd1;
      KIND_ZIP: early_next.reason[REASON_WIDTHS] = ({1'b0, raw.sew_dst} + 3'd1 < {1'b0, raw.sew_src}) ||
                                                   ({1'b0, raw.sew_dst} > {1'b0, raw.sew_src} + 3'd1);
      KIND_UNZIP_EVEN, KIND_UNZIP_ODD: early_next.reason[REASON_WIDTHS] = (raw.sew_dst != raw.sew_src) &&
                                                                         ({1'b0, raw.sew_dst} != {1'b0, raw.sew_src} + 3'd1);
      default: early_next.reason[REASON_WIDTHS] = 1'b0;
    endcase
    early_next.reason[REASON_RESERVED] = raw.kind >= KIND_NARROW_FXP;
    early_next.reason[REASON_DISABLED] = kind_disable[raw.kind];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      early_valid <= 1'b0;
    end else begin
      early_valid <= raw_valid;
    end
  end

  always_ff @(posedge clk) begin
    early <= early_next;
  end

  // Finish legality and the layout
  always_comb begin
    logic [13:0] room_d;
    logic [14:0] rounded_d;
    logic [12:0] nab;
    logic [2:0] slots_log2;
    logic [2:0] passes_log2;
    logic [2:0] items_log2;
    logic [7:0] items_mask;
    logic zip;
    logic unzip;

    zip = early.kind == KIND_ZIP;
    unzip = (early.kind == KIND_UNZIP_EVEN) || (early.kind == KIND_UNZIP_ODD);

    room_d = {1'b0, early.grp_d, 9'd0} >> early.sew_dst;
    reason = early.reason;
    reason[REASON_DEST_SIZE] = early.nd > room_d;

    // Size the staged regions
    nab = early.count_a << ({1'b0, early.sew_dst} + {2'd0, zip});
    gather_next.half = next_half;
    gather_next.zip = zip;
    gather_next.vd = early.vd;
    rounded_d = {1'b0, early.nd} + {9'd0, 6'h3f >> early.sew_dst};
    gather_next.nd_beats = 7'(rounded_d >> (3'd6 - {1'b0, early.sew_dst}));
    gather_next.nab = nab;
    gather_next.nbb = zip ? '0 : early.count_b << early.sew_dst;
    gather_next.boff = (nab[7] ^ nab[6]) ? 5'd24 : 5'd8;

    // Find slots and passes per source beat
    if (zip) begin
      slots_log2 = 3'd4 + {1'b0, early.sew_dst} - {1'b0, early.sew_src};
    end else if (unzip) begin
      slots_log2 = 3'd2 + {1'b0, early.sew_dst} - {1'b0, early.sew_src};
    end else if (early.kind == KIND_WIDEN) begin
      slots_log2 = 3'd4;
    end else begin
      slots_log2 = 3'd2;
    end
    if (slots_log2 > 3'(LANES_LOG2)) begin
      passes_log2 = slots_log2 - 3'(LANES_LOG2);
    end else begin
      passes_log2 = 3'd0;
    end

    // Count the passes of the last beat that hold elements
    items_log2 = 3'd6 - {1'b0, early.sew_src} - passes_log2 - {2'd0, unzip};
    items_mask = (8'd1 << items_log2) - 8'd1;
    entry_next.last_passes_a = 3'(({1'b0, early.tail_a} + items_mask) >> items_log2);
    entry_next.last_passes_b = 3'(({1'b0, early.tail_b} + items_mask) >> items_log2);

    entry_next.legal = reason == '0;
    entry_next.half = next_half;
    entry_next.zip = zip;
    entry_next.unzip = unzip;
    entry_next.sign = early.sign;
    entry_next.sew_src = early.sew_src;
    entry_next.sew_dst = early.sew_dst;
    entry_next.parity_a = early.parity_a;
    entry_next.parity_b = early.parity_b;
    entry_next.boff_high = nab[7] ^ nab[6];
    entry_next.beat_slots_log2 = slots_log2;
    entry_next.passes_log2 = passes_log2[1:0];
    beats_a = early.whole_beats_a + BEATS_BITS'(early.part_beat_a);
    beats_b = early.whole_beats_b + BEATS_BITS'(early.part_beat_b);
    entry_next.has_a = (early.whole_beats_a != '0) || early.part_beat_a;
    entry_next.has_b = (early.whole_beats_b != '0) || early.part_beat_b;
    entry_next.last_beat_a = BEAT_COUNT_BITS'(early.whole_beats_a - BEATS_BITS'(!early.part_beat_a));
    entry_next.last_beat_b = BEAT_COUNT_BITS'(early.whole_beats_b - BEATS_BITS'(!early.part_beat_b));
  end

  // Register the decoded operation
  always_ff @(posedge clk) begin
    if (rst) begin
      late_valid <= 1'b0;
      next_half <= 1'b0;
    end else begin
      late_valid <= early_valid;
      if (early_valid) begin
        next_half <= next_half ^ entry_next.legal;
      end
    end
  end

  always_ff @(posedge clk) begin
    late_entry <= entry_next;
    late_gather <= gather_next;
    late_beats_a <= beats_a;
    late_beats_b <= beats_b;
  end

  // Write the queue entry
  assign queue_write = late_valid;
  assign queue_write_index = write_ptr[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 3'd0;
      queue_valid <= '0;
    end else begin
      if (late_valid) begin
        write_ptr <= write_ptr + 3'd1;
      end
      for (int i = 0; i < OP_QUEUE_DEPTH; i++) begin
        if (late_valid && (write_ptr[1:0] == 2'(i))) begin
          queue_valid[i] <= 1'b1;
        end else if (retire && (read_ptr[1:0] == 2'(i))) begin
          queue_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OP_QUEUE_DEPTH; i++) begin
      if (late_valid && (write_ptr[1:0] == 2'(i))) begin
        queue_op[i] <= late_entry;
        queue_gather[i] <= late_gather;
        queue_wrap[i] <= write_ptr[2];
      end
    end
  end

  // Hand new beats to the landing buffers
  assign owe_valid = late_valid;
  assign owe_beats_a = late_beats_a;
  assign owe_beats_b = late_beats_b;

  // Report illegal operations
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_illegal <= 1'b0;
      ev_disabled <= 1'b0;
    end else begin
      ev_illegal <= early_valid && (reason[REASON_DISABLED-1:0] != '0);
      ev_disabled <= early_valid && reason[REASON_DISABLED];
    end
  end

  always_ff @(posedge clk) begin
    if (early_valid && (reason != '0)) begin
      ev_fault[16:0] <= {reason, early.vd, early.kind};
    end
  end

  assign ev_fault[17] = 1'b0;

  // Push legal operations to gather control in order
  assign push_valid = queue_valid[push_ptr[1:0]] && (queue_wrap[push_ptr[1:0]] == push_ptr[2]);
  assign gop_valid = push_valid && queue_op[push_ptr[1:0]].legal;
  assign gop = queue_gather[push_ptr[1:0]];
  assign push_step = push_valid && (!queue_op[push_ptr[1:0]].legal || gop_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      push_ptr <= 3'd0;
    end else if (push_step) begin
      push_ptr <= push_ptr + 3'd1;
    end
  end

  // Retire the head once every user has passed it
  assign queue_head = read_ptr;
  assign retire = queue_valid[read_ptr[1:0]] && head_done && (push_ptr != read_ptr);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= 3'd0;
    end else if (retire) begin
      read_ptr <= read_ptr + 3'd1;
    end
  end

endmodule
