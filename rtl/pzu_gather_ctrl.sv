// Gather control

module pzu_gather_ctrl (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic gop_valid,
  output logic gop_ready,
  input  pzu_pkg::gather_op_t gop,

  input  logic [1:0][9:0] wr_count_a,
  input  logic [1:0][9:0] wr_count_b,
  output logic [1:0] half_release,

  output logic [pzu_pkg::BANKS-1:0] rd_en,
  output logic [pzu_pkg::BANKS-1:0][5:0] rd_row,
  output logic [pzu_pkg::GLANES:0][4:0] cand_bank,
  output logic [pzu_pkg::GLANES:0] cand_valid,
  output logic [pzu_pkg::GLANES-1:0][3:0] byte_code,

  output logic beat_valid,
  output logic [63:0] beat_be,
  output logic [7:0] beat_idx,
  input  logic credit_return
);

  localparam int BANKS = pzu_pkg::BANKS;
  localparam int GLANES = pzu_pkg::GLANES;
  localparam int CANDIDATES = GLANES + 1;
  localparam int CREDITS = pzu_pkg::OUT_ENTRIES;

  // one legal operation with its derived sizes
  typedef struct packed {
    logic half;
    logic [4:0] vd;
    logic [6:0] nd_beats;
    logic [6:0] a_end;
    logic [12:0] nab;
    logic [12:0] tb;
    logic [4:0] boff;
  } operation_t;

  // one destination beat ready to issue
  typedef struct packed {
    logic last;
    logic [5:0] beat;
    logic [7:0] idx;
    logic [9:0] need_a;
    logic [9:0] need_b;
    logic [6:0] a_bytes;
    logic [6:0] bytes;
    logic b_any;
    logic [3:0] b_row;
    logic [4:0] b_first_bank;
    logic [4:0] b_last_bank;
    logic [4:0] b_base;
  } beat_t;

  // per-bank reads of one beat
  typedef struct packed {
    logic [BANKS-1:0] enable;
    logic [BANKS-1:0][5:0] row;
  } read_t;

  // select information of an issued beat
  typedef struct packed {
    logic [1:0] group;
    logic [4:0] b_base;
    logic [2:0] tail;
    logic [6:0] a_bytes;
    logic [6:0] bytes;
    logic [7:0] idx;
  } issue_t;

  // Clamp a byte distance to one beat
  function automatic logic [6:0] clamp_bytes(input logic [14:0] distance);
    logic [6:0] clamped;
    if (distance[14]) begin
      clamped = 7'd0;
    end else if (distance[13:6] != 8'd0) begin
      clamped = 7'd64;
    end else begin
      clamped = {1'b0, distance[5:0]};
    end
    return clamped;
  endfunction

  // Derive the fields of beat j of an operation
  function automatic beat_t beat_fields(input operation_t operation, input logic [6:0] beat, input logic [6:0] stream_end);
    beat_t fields;
    logic [14:0] a_left;
    logic [14:0] left;
    logic [14:0] b_span;
    logic [14:0] b_offset;
    logic [8:0] b_first;
    logic [9:0] b_last;
    logic [4:0] lane_slot;

    a_left = {2'b00, operation.nab} - {2'b00, beat, 6'd0};
    left = {2'b00, operation.tb} - {2'b00, beat, 6'd0};
    fields.a_bytes = clamp_bytes(a_left);
    fields.bytes = clamp_bytes(left);

    // count slots that must be written
    if (fields.a_bytes != 7'd0) begin
      fields.need_a = {beat, 3'b000} + {6'd0, 4'((fields.a_bytes + 7'd7) >> 3)};
    end else begin
      fields.need_a = 10'd0;
    end
    b_span = {8'd0, fields.bytes} + 15'd7 - a_left;
    fields.need_b = b_span[14] ? 10'd0 : b_span[12:3];

    // place the B' window on the banks
    b_offset = 15'd0 - a_left;
    b_first = a_left[14] ? b_offset[11:3] : 9'd0;
    b_last = fields.need_b - 10'd1;
    fields.b_any = fields.need_b != 10'd0;
    fields.b_row = b_first[8:5];
    fields.b_first_bank = b_first[4:0] + operation.boff;
    fields.b_last_bank = b_last[4:0] + operation.boff;

    // find the B' slot of lane 0 when it is past A'
    lane_slot = {beat[1:0], 3'b000} - operation.nab[7:3] - {4'd0, operation.nab[2:0] != 3'd0};
    fields.b_base = lane_slot + operation.boff;

    fields.idx = {operation.vd + {2'b00, beat[5:3]}, beat[2:0]};
    fields.beat = beat[5:0];
    fields.last = (beat + 7'd1) == stream_end;
    return fields;
  endfunction

  // Expand a beat into per-bank enables and rows
  function automatic read_t read_plan(input operation_t operation, input beat_t fields);
    read_t plan;
    logic [4:0] bank;
    logic a_hit;
    logic window;
    logic upper;

    for (int b = 0; b < BANKS; b++) begin
      bank = 5'(b);
      a_hit = (bank[4:3] == fields.beat[1:0]) && ({1'b0, bank[2:0], 3'b000} < fields.a_bytes);

      // B' banks from the first slot to the last, with wrap
      if (fields.b_first_bank <= fields.b_last_bank) begin
        window = (bank >= fields.b_first_bank) && (bank <= fields.b_last_bank);
      end else begin
        window = (bank >= fields.b_first_bank) || (bank <= fields.b_last_bank);
      end

      // Banks from boff up to the first B' bank hold slots of the next row.
      // boff is 8 or 24, so a nine-bank window that starts at or above boff ends before it
      // wraps back to boff, and only the wrapped case is decoded.
      upper = (operation.boff > fields.b_first_bank) && ((bank >= operation.boff) || (bank < fields.b_first_bank));

      plan.enable[b] = a_hit || (fields.b_any && window);
      if (a_hit) begin
        plan.row[b] = {operation.half, 1'b0, fields.beat[5:2]};
      end else begin
        plan.row[b] = {operation.half, 1'b1, fields.b_row + {3'd0, upper}};
      end
    end
    return plan;
  endfunction

  logic [1:0] fifo_count;
  logic fifo_write_slot;
  logic fifo_read_slot;
  logic fifo_push;
  logic [1:0] fifo_clock;
  operation_t fifo_entry [2];
  operation_t gop_operation;
  operation_t fifo_head;

  logic next_valid;
  logic next_load;
  logic next_take;
  logic next_clock;
  operation_t next_operation;
  beat_t next_head_a;
  beat_t next_head_b;
  logic next_a_valid;
  logic next_b_valid;

  logic operation_clock;
  operation_t operation;
  logic a_valid;
  logic b_valid;
  logic a_clock;
  logic b_clock;
  beat_t head_a;
  beat_t head_b;
  logic [6:0] a_next;
  logic [6:0] b_next;

  logic [9:0] count_a;
  logic [9:0] count_b;
  logic ready_a;
  logic ready_b;
  logic credit_ok;
  logic [2:0] credit_count;
  logic last_b;
  logic issue;
  logic pick_b;
  logic issue_a;
  logic issue_b;
  logic operation_done;
  logic idle;

  read_t plan_a;
  read_t plan_b;
  issue_t info_a;
  issue_t info_b;

  logic issue_clock;
  logic e4_valid;
  issue_t e4_info;

  logic select_clock;
  logic e5_valid;
  logic [CANDIDATES-1:0] take_a;
  logic [CANDIDATES-1:0] take_b;
  logic [CANDIDATES-1:0][4:0] cand_bank_next;
  logic [6:0] e5_a_bytes;
  logic [6:0] e5_bytes;
  logic [2:0] e5_tail;
  logic [7:0] e5_idx;

  logic shuffle_clock;
  logic e6_valid;
  logic [6:0] e6_bytes;
  logic [7:0] e6_idx;

  logic beat_clock;

  // Extend the descriptor with its byte total and A stream length
  always_comb begin
    gop_operation.half = gop.half;
    gop_operation.vd = gop.vd;
    gop_operation.nd_beats = gop.nd_beats;
    gop_operation.a_end = 7'(({1'b0, gop.nab} + 14'd63) >> 6);
    gop_operation.nab = gop.nab;
    gop_operation.tb = gop.nab + gop.nbb;
    gop_operation.boff = gop.boff;
  end

  // Descriptor FIFO
  assign gop_ready = ~fifo_count[1];
  assign fifo_push = gop_valid & ~fifo_count[1];
  assign fifo_head = fifo_entry[fifo_read_slot];

  for (genvar i = 0; i < 2; i++) begin : g_fifo
    pzu_clock_gate u_gate (
      .clk(clk),
      .enable((fifo_push & (fifo_write_slot == 1'(i))) | rst),
      .test_enable(scan_en),
      .gated_clock(fifo_clock[i])
    );

    operation_t entry;

    always_ff @(posedge fifo_clock[i]) begin
      entry <= gop_operation;
    end

    assign fifo_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= 2'd0;
      fifo_write_slot <= 1'b0;
      fifo_read_slot <= 1'b0;
    end else begin
      fifo_count <= fifo_count + {1'b0, fifo_push} - {1'b0, next_load};
      fifo_write_slot <= fifo_write_slot ^ fifo_push;
      fifo_read_slot <= fifo_read_slot ^ next_load;
    end
  end

  // Preload the next operation's first beats
  assign next_load = (fifo_count != 2'd0) & (~next_valid | next_take);
  assign next_take = next_valid & (idle | operation_done);

  pzu_clock_gate u_next_gate (
    .clk(clk),
    .enable(next_load | rst),
    .test_enable(scan_en),
    .gated_clock(next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_operation <= fifo_head;
    next_head_a <= beat_fields(fifo_head, 7'd0, fifo_head.a_end);
    next_head_b <= beat_fields(fifo_head, fifo_head.a_end, fifo_head.nd_beats);
    next_a_valid <= fifo_head.a_end != 7'd0;
    next_b_valid <= fifo_head.a_end != fifo_head.nd_beats;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= next_load | (next_valid & ~next_take);
    end
  end

  // Hold the current operation
  pzu_clock_gate u_operation_gate (
    .clk(clk),
    .enable(next_take | rst),
    .test_enable(scan_en),
    .gated_clock(operation_clock)
  );

  always_ff @(posedge operation_clock) begin
    operation <= next_operation;
  end

  // Check the scoreboard of the operation's half
  assign count_a = wr_count_a[operation.half];
  assign count_b = wr_count_b[operation.half];
  assign ready_a = a_valid & (count_a >= head_a.need_a) & (count_b >= head_a.need_b);
  assign ready_b = b_valid & (count_b >= head_b.need_b);
  assign credit_ok = credit_count != 3'd0;

  // Pick a stream, alternating when both are ready
  assign issue = credit_ok & (ready_a | ready_b);
  assign pick_b = ready_b & (~ready_a | ~last_b);
  assign issue_a = issue & ~pick_b;
  assign issue_b = issue & pick_b;
  assign operation_done = (issue_a & head_a.last & ~b_valid) | (issue_b & head_b.last & ~a_valid);
  assign idle = ~a_valid & ~b_valid;

  // Advance the A stream
  pzu_clock_gate u_a_gate (
    .clk(clk),
    .enable(issue_a | next_take | rst),
    .test_enable(scan_en),
    .gated_clock(a_clock)
  );

  always_ff @(posedge a_clock) begin
    if (next_take) begin
      head_a <= next_head_a;
      a_next <= 7'd1;
    end else begin
      head_a <= beat_fields(operation, a_next, operation.a_end);
      a_next <= a_next + 7'd1;
    end
  end

  // Advance the B stream
  pzu_clock_gate u_b_gate (
    .clk(clk),
    .enable(issue_b | next_take | rst),
    .test_enable(scan_en),
    .gated_clock(b_clock)
  );

  always_ff @(posedge b_clock) begin
    if (next_take) begin
      head_b <= next_head_b;
      b_next <= next_operation.a_end + 7'd1;
    end else begin
      head_b <= beat_fields(operation, b_next, operation.nd_beats);
      b_next <= b_next + 7'd1;
    end
  end

  // Track streams, credits and the released half
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      last_b <= 1'b0;
      credit_count <= 3'(CREDITS);
      half_release <= 2'b00;
    end else begin
      if (next_take) begin
        a_valid <= next_a_valid;
        b_valid <= next_b_valid;
      end else begin
        a_valid <= a_valid & ~(issue_a & head_a.last);
        b_valid <= b_valid & ~(issue_b & head_b.last);
      end
      if (issue) begin
        last_b <= pick_b;
      end
      credit_count <= credit_count - {2'd0, issue} + {2'd0, credit_return};
      half_release[0] <= operation_done & ~operation.half;
      half_release[1] <= operation_done & operation.half;
    end
  end

  // Expand both heads while the pick settles
  assign plan_a = read_plan(operation, head_a);
  assign plan_b = read_plan(operation, head_b);

  assign info_a = {head_a.beat[1:0], head_a.b_base, operation.nab[2:0], head_a.a_bytes, head_a.bytes, head_a.idx};
  assign info_b = {head_b.beat[1:0], head_b.b_base, operation.nab[2:0], head_b.a_bytes, head_b.bytes, head_b.idx};

  // Register the bank reads (E4)
  pzu_clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue | rst),
    .test_enable(scan_en),
    .gated_clock(issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    rd_row <= pick_b ? plan_b.row : plan_a.row;
    e4_info <= pick_b ? info_b : info_a;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en <= '0;
      e4_valid <= 1'b0;
    end else begin
      rd_en <= issue_b ? plan_b.enable : (issue_a ? plan_a.enable : '0);
      e4_valid <= issue;
    end
  end

  // Find the candidates that read A' or B' slots
  // Candidate k is both lane k's first candidate and lane k-1's second one, which is the same
  // slot in every case, so the two lanes' needs are ORed. Candidate 8 only ever serves lane 7.
  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      logic first_b;
      logic second_b;
      first_b = (8'(8 * k) >= {1'b0, e4_info.a_bytes}) && (8'(8 * k) < {1'b0, e4_info.bytes});
      second_b = (e4_info.tail != 3'd0) && (8'(8 * k) > {1'b0, e4_info.a_bytes})
                 && ((8'(8 * k) + {5'd0, e4_info.tail}) < ({1'b0, e4_info.bytes} + 8'd8));
      take_a[k] = e4_valid && (8'(8 * k) < {1'b0, e4_info.a_bytes});
      take_b[k] = e4_valid && (first_b || second_b);
    end
  end

  // Number the candidate banks
  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      if (take_a[k]) begin
        cand_bank_next[k] = {e4_info.group, 3'(k)};
      end else begin
        cand_bank_next[k] = e4_info.b_base + 5'(k);
      end
    end
  end

  // Register the candidate selects (E5)
  // The selects load once more after the last beat, so that the valid bits return to zero.
  pzu_clock_gate u_select_gate (
    .clk(clk),
    .enable(e4_valid | e5_valid | rst),
    .test_enable(scan_en),
    .gated_clock(select_clock)
  );

  always_ff @(posedge select_clock) begin
    cand_bank <= cand_bank_next;
    e5_bytes <= e4_info.bytes;
    e5_idx <= e4_info.idx;
  end

  // Clear the valid bits and the byte-code sources, so that the idle channels shuffle known zeros after reset.
  always_ff @(posedge select_clock) begin
    if (rst) begin
      cand_valid <= '0;
      e5_a_bytes <= 7'd0;
      e5_tail <= 3'd0;
    end else begin
      cand_valid <= take_a | take_b;
      e5_a_bytes <= e4_info.a_bytes;
      e5_tail <= e4_info.tail;
    end
  end

  // Register the byte codes (E6)
  pzu_clock_gate u_shuffle_gate (
    .clk(clk),
    .enable(e5_valid | rst),
    .test_enable(scan_en),
    .gated_clock(shuffle_clock)
  );

  always_ff @(posedge shuffle_clock) begin
    for (int g = 0; g < GLANES; g++) begin
      if (7'(8 * g + 8) <= e5_a_bytes) begin
        byte_code[g] <= 4'd0;
      end else if (7'(8 * g) < e5_a_bytes) begin
        byte_code[g] <= {1'b1, e5_tail};
      end else begin
        byte_code[g] <= {1'b0, 3'd0 - e5_tail};
      end
    end
    e6_bytes <= e5_bytes;
    e6_idx <= e5_idx;
  end

  // Register the byte enables with the partial beats (E7)
  pzu_clock_gate u_beat_gate (
    .clk(clk),
    .enable(e6_valid | rst),
    .test_enable(scan_en),
    .gated_clock(beat_clock)
  );

  // Clear them in reset, because the output head copies them and dst_be and dst_idx must be known from reset on
  always_ff @(posedge beat_clock) begin
    if (rst) begin
      beat_be <= '0;
      beat_idx <= '0;
    end else begin
      for (int p = 0; p < 64; p++) begin
        beat_be[p] <= 7'(p) < e6_bytes;
      end
      beat_idx <= e6_idx;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e5_valid <= 1'b0;
      e6_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      e5_valid <= e4_valid;
      e6_valid <= e5_valid;
      beat_valid <= e6_valid;
    end
  end

endmodule
