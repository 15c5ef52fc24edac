// Write-side ingress

module pzu_ingress
  import pzu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic op_valid,
  output logic op_ready,
  input  logic [2:0] op_kind,
  input  logic op_signed,
  input  logic [1:0] op_sew_src,
  input  logic [1:0] op_sew_dst,
  input  logic [3:0] op_grp_a,
  input  logic [3:0] op_grp_b,
  input  logic [3:0] op_grp_d,
  input  logic [4:0] op_vs_a,
  input  logic [4:0] op_vs_b,
  input  logic [4:0] op_vd,
  input  logic [12:0] op_cnt_a,
  input  logic [12:0] op_cnt_b,
  input  logic [5:0] op_shamt,

  input  logic srca_valid,
  output logic srca_ready,
  input  logic [511:0] srca_data,
  input  logic srcb_valid,
  output logic srcb_ready,
  input  logic [511:0] srcb_data,

  input  logic [7:0] kind_disable,

  output logic [LANES-1:0] slot_valid,
  output logic [LANES-1:0][1:0] slot_sel,
  output logic [LANES-1:0][5:0] slot_row,
  output logic [LANES-1:0][7:0] slot_mask,
  output logic [LANES-1:0][63:0] slot_data,

  output logic [1:0][SLOT_COUNT_BITS-1:0] wr_count_a,
  output logic [1:0][SLOT_COUNT_BITS-1:0] wr_count_b,
  output logic gop_valid,
  input  logic gop_ready,
  output gather_op_t gop,
  input  logic [1:0] half_release,

  output logic ev_illegal,
  output logic ev_disabled,
  output logic [17:0] ev_fault,
  output logic stall_half
);

  op_t op;
  ingress_op_t [OP_QUEUE_DEPTH-1:0] queue_op;
  logic [OP_QUEUE_DEPTH-1:0] queue_valid;
  logic [OP_QUEUE_DEPTH-1:0] queue_wrap;
  logic [2:0] queue_head;
  logic queue_write;
  logic [1:0] queue_write_index;
  logic head_done;
  logic owe_valid;
  logic [BEAT_COUNT_BITS:0] owe_beats_a;
  logic [BEAT_COUNT_BITS:0] owe_beats_b;
  logic head_valid_a;
  logic head_valid_b;
  logic [511:0] head_data_a;
  logic [511:0] head_data_b;
  logic pop_a;
  logic pop_b;
  pass_t pass_a;
  pass_t pass_b;
  logic pass_go_a;
  logic pass_go_b;
  logic width_valid_a;
  logic width_valid_b;
  placement_t width_place_a;
  placement_t width_place_b;
  logic [LANES-1:0][63:0] width_data_a;
  logic [LANES-1:0][63:0] width_data_b;

  // Gather the operation fields
  assign op.kind = op_kind;
  assign op.sign = op_signed;
  assign op.sew_src = op_sew_src;
  assign op.sew_dst = op_sew_dst;
  assign op.grp_a = op_grp_a;
  assign op.grp_b = op_grp_b;
  assign op.grp_d = op_grp_d;
  assign op.vs_a = op_vs_a;
  assign op.vs_b = op_vs_b;
  assign op.vd = op_vd;
  assign op.cnt_a = op_cnt_a;
  assign op.cnt_b = op_cnt_b;
  assign op.shamt = op_shamt;

  pzu_op_decode u_op_decode (
    .clk(clk),
    .rst(rst),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op(op),
    .kind_disable(kind_disable),
    .queue_op(queue_op),
    .queue_valid(queue_valid),
    .queue_wrap(queue_wrap),
    .queue_head(queue_head),
    .queue_write(queue_write),
    .queue_write_index(queue_write_index),
    .head_done(head_done),
    .owe_valid(owe_valid),
    .owe_beats_a(owe_beats_a),
    .owe_beats_b(owe_beats_b),
    .gop_valid(gop_valid),
    .gop_ready(gop_ready),
    .gop(gop),
    .ev_illegal(ev_illegal),
    .ev_disabled(ev_disabled),
    .ev_fault(ev_fault)
  );

  pzu_landing_fifo u_landing_a (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(srca_valid),
    .in_ready(srca_ready),
    .in_data(srca_data),
    .owe_valid(owe_valid),
    .owe_beats(owe_beats_a),
    .pop(pop_a),
    .head_valid(head_valid_a),
    .head_data(head_data_a)
  );

  pzu_landing_fifo u_landing_b (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(srcb_valid),
    .in_ready(srcb_ready),
    .in_data(srcb_data),
    .owe_valid(owe_valid),
    .owe_beats(owe_beats_b),
    .pop(pop_b),
    .head_valid(head_valid_b),
    .head_data(head_data_b)
  );

  pzu_sequencer u_sequencer (
    .clk(clk),
    .rst(rst),
    .queue_op(queue_op),
    .queue_valid(queue_valid),
    .queue_wrap(queue_wrap),
    .queue_head(queue_head),
    .queue_write(queue_write),
    .queue_write_index(queue_write_index),
    .head_done(head_done),
    .head_valid_a(head_valid_a),
    .head_valid_b(head_valid_b),
    .pop_a(pop_a),
    .pop_b(pop_b),
    .pass_a(pass_a),
    .pass_b(pass_b),
    .pass_go_a(pass_go_a),
    .pass_go_b(pass_go_b),
    .half_release(half_release),
    .stall_half(stall_half)
  );

  pzu_width_stage u_width_stage (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .head_valid_a(head_valid_a),
    .head_valid_b(head_valid_b),
    .head_data_a(head_data_a),
    .head_data_b(head_data_b),
    .pass_a(pass_a),
    .pass_b(pass_b),
    .pass_go_a(pass_go_a),
    .pass_go_b(pass_go_b),
    .width_valid_a(width_valid_a),
    .width_valid_b(width_valid_b),
    .width_place_a(width_place_a),
    .width_place_b(width_place_b),
    .width_data_a(width_data_a),
    .width_data_b(width_data_b)
  );

  pzu_slot_stage u_slot_stage (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .width_valid_a(width_valid_a),
    .width_valid_b(width_valid_b),
    .width_place_a(width_place_a),
    .width_place_b(width_place_b),
    .width_data_a(width_data_a),
    .width_data_b(width_data_b),
    .slot_valid(slot_valid),
    .slot_sel(slot_sel),
    .slot_row(slot_row),
    .slot_mask(slot_mask),
    .slot_data(slot_data),
    .half_release(half_release),
    .wr_count_a(wr_count_a),
    .wr_count_b(wr_count_b)
  );

endmodule
