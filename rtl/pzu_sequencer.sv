// Source pass sequencer

module pzu_sequencer
  import pzu_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  ingress_op_t [OP_QUEUE_DEPTH-1:0] queue_op,
  input  logic [OP_QUEUE_DEPTH-1:0] queue_valid,
  input  logic [OP_QUEUE_DEPTH-1:0] queue_wrap,
  input  logic [2:0] queue_head,
  input  logic queue_write,
  input  logic [1:0] queue_write_index,
  output logic head_done,

  input  logic head_valid_a,
  input  logic head_valid_b,
  output logic pop_a,
  output logic pop_b,

  output pass_t pass_a,
  output pass_t pass_b,
  output logic pass_go_a,
  output logic pass_go_b,

  input  logic [1:0] half_release,
  output logic stall_half
);

  localparam int PROGRESS_BITS = BEAT_COUNT_BITS + 2;
  localparam int QUADS = LANES / 4;
  localparam int QUAD_BITS = LANES_LOG2 - 2;

  // position of a source in its operation
  typedef struct packed {
    logic [2:0] ptr;
    logic [BEAT_COUNT_BITS-1:0] beat;
    logic [1:0] pass;
  } place_t;

  // everything the decision needs about one pass
  typedef struct packed {
    logic present;
    logic skip;
    logic ok;
    logic write;
    logic pop;
    logic done;
    logic last_pass;
    logic [PROGRESS_BITS-1:0] progress;
    pass_t pass;
  } step_t;

  function automatic step_t describe(
    input ingress_op_t op,
    input logic present,
    input logic owned,
    input logic source_b,
    input place_t at
  );
    step_t step;
    logic has;
    logic [BEAT_COUNT_BITS-1:0] last_beat;
    logic [2:0] last_passes;
    logic parity;
    logic [1:0] passes_log2;
    logic [2:0] slots_log2;
    logic [SLOT_COUNT_BITS-1:0] base;
    logic region_b;
    logic [4:0] offset;
    logic [QUADS-1:0] quads;
    logic [QUAD_BITS-1:0] distance;

    has = source_b ? op.has_b : op.has_a;
    last_beat = source_b ? op.last_beat_b : op.last_beat_a;
    last_passes = source_b ? op.last_passes_b : op.last_passes_a;
    parity = source_b ? op.parity_b : op.parity_a;

    // Illegal operations take one pass per beat.
    passes_log2 = op.legal ? op.passes_log2 : 2'd0;
    slots_log2 = op.beat_slots_log2 - {1'b0, passes_log2};

    // Set the flow flags
    step.present = present;
    step.skip = !has;
    step.ok = !op.legal || owned;
    step.last_pass = at.pass == 2'((3'd1 << passes_log2) - 3'd1);
    // A pass past the last element is popped without a write. Gather control may already have
    // released the half, and a late write would corrupt the next operation's counters.
    step.write = op.legal && has && ((at.beat != last_beat) || ({1'b0, at.pass} < last_passes));
    step.pop = has && step.last_pass;
    step.done = !has || ((at.beat == last_beat) && step.last_pass);
    step.progress = (PROGRESS_BITS'(at.beat) << passes_log2) | PROGRESS_BITS'(at.pass);

    // Place the pass
    base = (SLOT_COUNT_BITS'(at.beat) << op.beat_slots_log2) | (SLOT_COUNT_BITS'(at.pass) << slots_log2);
    region_b = source_b && !op.zip;
    offset = region_b ? (op.boff_high ? 5'd24 : 5'd8) : 5'd0;
    step.pass.place.start = base[4:0] + offset;
    step.pass.place.row = {op.half, region_b, base[8:5]};
    step.pass.place.base = base;
    step.pass.place.slots_log2 = slots_log2;
    for (int quad = 0; quad < QUADS; quad++) begin
      distance = QUAD_BITS'(quad) - step.pass.place.start[LANES_LOG2-1:2];
      quads[quad] = ((SLOT_COUNT_BITS'(distance) << 2) >> slots_log2) == '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      step.pass.place.lanes[lane] = step.write && quads[lane / 4];
    end

    // Choose the width stage selects
    step.pass.pick = '0;
    step.pass.pick[{op.sew_src, parity}] = op.unzip;
    step.pass.convert = '0;
    if (op.sew_dst < op.sew_src) begin
      step.pass.convert[{1'b0, op.sew_dst}] = 1'b1;
    end else if (op.sew_dst == op.sew_src) begin
      step.pass.convert[3] = 1'b1;
    end else begin
      step.pass.convert[3'd4 + {1'b0, op.sew_src}] = 1'b1;
    end
    step.pass.place.spread = '0;
    step.pass.place.spread[op.sew_dst] = op.zip;
    step.pass.window = at.pass;
    step.pass.sign = op.sign;
    step.pass.place.zip = op.zip;
    return step;
  endfunction

  function automatic place_t advance_in_op(input place_t at, input step_t step);
    place_t next;
    next = at;
    if (step.last_pass) begin
      next.beat = at.beat + 1'b1;
      next.pass = '0;
    end else begin
      next.pass = at.pass + 2'd1;
    end
    return next;
  endfunction

  function automatic place_t advance_to_next_op(input place_t at);
    place_t next;
    next.ptr = at.ptr + 3'd1;
    next.beat = '0;
    next.pass = '0;
    return next;
  endfunction

  function automatic logic present(
    input logic [OP_QUEUE_DEPTH-1:0] valid,
    input logic [OP_QUEUE_DEPTH-1:0] wrap,
    input logic [2:0] ptr
  );
    return valid[ptr[1:0]] && (wrap[ptr[1:0]] == ptr[2]);
  endfunction

  function automatic logic lagging_a(
    input place_t at_a,
    input step_t step_a,
    input place_t at_b,
    input step_t step_b,
    input logic [2:0] head
  );
    logic [2:0] age_a;
    logic [2:0] age_b;
    age_a = at_a.ptr - head;
    age_b = at_b.ptr - head;
    if (age_a != age_b) begin
      return age_a < age_b;
    end
    return step_a.progress <= step_b.progress;
  endfunction

  logic [2:0] take_ptr;
  logic [OP_QUEUE_DEPTH-1:0] owned;
  logic [OP_QUEUE_DEPTH-1:0] owned_look;
  logic [1:0] busy;
  logic [1:0] half_free;
  logic take_present;
  logic take_own;
  logic take_step;
  ingress_op_t take_op;

  place_t at_a;
  place_t at_b;
  place_t onward_a;
  place_t onward_b;
  place_t next_op_a;
  place_t next_op_b;
  place_t after_a;
  place_t after_b;
  step_t current_a;
  step_t current_b;
  step_t stay_a;
  step_t stay_b;
  step_t onward_step_a;
  step_t onward_step_b;
  step_t next_op_step_a;
  step_t next_op_step_b;
  step_t move_a;
  step_t move_b;
  logic want_a;
  logic want_b;
  logic merge;
  logic conflict;
  logic a_first;
  logic go_a;
  logic go_b;
  logic [3:0] a_first_choice;

  // Take halves in operation order
  assign take_op = queue_op[take_ptr[1:0]];
  assign take_present = present(queue_valid, queue_wrap, take_ptr);
  assign half_free = ~busy | half_release;
  assign take_own = take_present && take_op.legal && half_free[take_op.half];
  assign take_step = take_present && (!take_op.legal || half_free[take_op.half]);

  always_comb begin
    owned_look = owned;
    owned_look[take_ptr[1:0]] = owned[take_ptr[1:0]] | take_own;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      take_ptr <= 3'd0;
      owned <= '0;
      busy <= 2'd0;
    end else begin
      if (take_step) begin
        take_ptr <= take_ptr + 3'd1;
      end
      for (int i = 0; i < OP_QUEUE_DEPTH; i++) begin
        if (queue_write && (queue_write_index == 2'(i))) begin
          owned[i] <= 1'b0;
        end else begin
          owned[i] <= owned_look[i];
        end
      end
      for (int h = 0; h < 2; h++) begin
        busy[h] <= (busy[h] && !half_release[h]) || (take_own && (take_op.half == 1'(h)));
      end
    end
  end

  // Describe the current pass and the one after it
  // The next pass is described both within the operation and at the start of the next one, and the registered
  // done flag picks, so the queue read does not wait for the pointer to advance.
  assign onward_a = advance_in_op(at_a, current_a);
  assign onward_b = advance_in_op(at_b, current_b);
  assign next_op_a = advance_to_next_op(at_a);
  assign next_op_b = advance_to_next_op(at_b);

  assign stay_a = describe(queue_op[at_a.ptr[1:0]], present(queue_valid, queue_wrap, at_a.ptr),
                           owned_look[at_a.ptr[1:0]], 1'b0, at_a);
  assign onward_step_a = describe(queue_op[at_a.ptr[1:0]], present(queue_valid, queue_wrap, at_a.ptr),
                                  owned_look[at_a.ptr[1:0]], 1'b0, onward_a);
  assign next_op_step_a = describe(queue_op[next_op_a.ptr[1:0]], present(queue_valid, queue_wrap, next_op_a.ptr),
                                     owned_look[next_op_a.ptr[1:0]], 1'b0, next_op_a);
  assign stay_b = describe(queue_op[at_b.ptr[1:0]], present(queue_valid, queue_wrap, at_b.ptr),
                           owned_look[at_b.ptr[1:0]], 1'b1, at_b);
  assign onward_step_b = describe(queue_op[at_b.ptr[1:0]], present(queue_valid, queue_wrap, at_b.ptr),
                                  owned_look[at_b.ptr[1:0]], 1'b1, onward_b);
  assign next_op_step_b = describe(queue_op[next_op_b.ptr[1:0]], present(queue_valid, queue_wrap, next_op_b.ptr),
                                     owned_look[next_op_b.ptr[1:0]], 1'b1, next_op_b);

  assign after_a = current_a.done ? next_op_a : onward_a;
  assign after_b = current_b.done ? next_op_b : onward_b;
  assign move_a = current_a.done ? next_op_step_a : onward_step_a;
  assign move_b = current_b.done ? next_op_step_b : onward_step_b;

  // Decide which sources go
  assign want_a = current_a.present && current_a.ok && (current_a.skip || head_valid_a);
  assign want_b = current_b.present && current_b.ok && (current_b.skip || head_valid_b);
  assign merge = current_a.pass.place.zip && (at_a == at_b);
  assign conflict = ((current_a.pass.place.lanes & current_b.pass.place.lanes) != '0) && !merge;
  assign go_a = want_a && (!want_b || !conflict || a_first);
  assign go_b = want_b && (!want_a || !conflict || !a_first);

  assign pop_a = go_a && current_a.pop;
  assign pop_b = go_b && current_b.pop;
  assign pass_go_a = go_a && current_a.write;
  assign pass_go_b = go_b && current_b.write;
  assign pass_a = current_a.pass;
  assign pass_b = current_b.pass;

  // Rank the sources for the next cycle
  // Every outcome of this cycle's decision is ranked in parallel, so the decision only selects.
  assign a_first_choice[0] = lagging_a(at_a, stay_a, at_b, stay_b, queue_head);
  assign a_first_choice[1] = lagging_a(after_a, move_a, at_b, stay_b, queue_head);
  assign a_first_choice[2] = lagging_a(at_a, stay_a, after_b, move_b, queue_head);
  assign a_first_choice[3] = lagging_a(after_a, move_a, after_b, move_b, queue_head);

  always_ff @(posedge clk) begin
    if (rst) begin
      at_a <= '0;
      at_b <= '0;
      current_a <= '0;
      current_b <= '0;
      a_first <= 1'b1;
    end else begin
      at_a <= go_a ? after_a : at_a;
      at_b <= go_b ? after_b : at_b;
      current_a <= go_a ? move_a : stay_a;
      current_b <= go_b ? move_b : stay_b;
      a_first <= a_first_choice[{go_b, go_a}];
    end
  end

  // Free the queue head
  assign head_done = (at_a.ptr != queue_head) && (at_b.ptr != queue_head) && (take_ptr != queue_head);

  // Count a beat held up by a draining half
  assign stall_half = (head_valid_a && current_a.present && !current_a.skip && !current_a.ok) ||
                      (head_valid_b && current_b.present && !current_b.skip && !current_b.ok);

endmodule
