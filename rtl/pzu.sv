// Hornet-PZU pack-and-zip unit

module pzu (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,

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
  input  logic srcb_valid,
  output logic srca_ready,
  output logic srcb_ready,
  input  logic [511:0] srca_data,
  input  logic [511:0] srcb_data,

  output logic dst_valid,
  input  logic dst_ready,
  output logic [511:0] dst_data,
  output logic [63:0] dst_be,
  output logic [7:0] dst_idx,

  input  logic axi_awvalid,
  input  logic axi_wvalid,
  input  logic axi_bready,
  input  logic axi_arvalid,
  input  logic axi_rready,
  output logic axi_awready,
  output logic axi_wready,
  output logic axi_bvalid,
  output logic axi_arready,
  output logic axi_rvalid,
  input  logic [11:0] axi_awaddr,
  input  logic [11:0] axi_araddr,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic [1:0] axi_bresp,
  output logic [1:0] axi_rresp,
  output logic [31:0] axi_rdata,

  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int LANES = pzu_pkg::LANES;
  localparam int BANKS = pzu_pkg::BANKS;
  localparam int GLANES = pzu_pkg::GLANES;
  localparam int CHANNEL_BANKS = pzu_pkg::CHANNEL_BANKS;

  logic core_rst;
  logic axi_rst;

  logic [LANES-1:0] slot_valid;
  logic [LANES-1:0][1:0] slot_sel;
  logic [LANES-1:0][5:0] slot_row;
  logic [LANES-1:0][7:0] slot_mask;
  logic [LANES-1:0][63:0] slot_data;
  logic [1:0][9:0] wr_count_a;
  logic [1:0][9:0] wr_count_b;
  logic gop_valid;
  logic gop_ready;
  pzu_pkg::gather_op_t gop;
  logic [1:0] half_release;

  logic [BANKS-1:0] rd_en;
  logic [BANKS-1:0][5:0] rd_row;
  logic [GLANES:0][4:0] cand_bank;
  logic [GLANES:0] cand_valid;
  logic [GLANES-1:0][3:0] byte_code;
  logic [511:0] part_data_b;
  logic [511:0] part_data;
  logic beat_valid;
  logic [63:0] beat_be;
  logic [7:0] beat_idx;
  logic credit_return;

  logic ev_illegal;
  logic ev_disabled;
  logic [17:0] ev_fault;
  logic stall_half;
  logic [7:0] kind_disable;
  logic axi_phase;
  logic core_write;
  logic [2:0] write_index;
  logic [7:0] write_data;
  logic write_strobe;
  logic [2:0] read_index;
  logic [31:0] read_data;

  // Scan chains are stitched in layout.
  assign scan_out = 16'd0;

  // Synchronize the resets
  pzu_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst(core_rst)
  );

  pzu_reset_sync u_axi_reset (
    .clk(axi_clk),
    .rst_n_in(axi_rst_n),
    .rst(axi_rst)
  );

  // Write side
  pzu_ingress u_ingress (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_kind(op_kind),
    .op_signed(op_signed),
    .op_sew_src(op_sew_src),
    .op_sew_dst(op_sew_dst),
    .op_grp_a(op_grp_a),
    .op_grp_b(op_grp_b),
    .op_grp_d(op_grp_d),
    .op_vs_a(op_vs_a),
    .op_vs_b(op_vs_b),
    .op_vd(op_vd),
    .op_cnt_a(op_cnt_a),
    .op_cnt_b(op_cnt_b),
    .op_shamt(op_shamt),
    .srca_valid(srca_valid),
    .srca_ready(srca_ready),
    .srca_data(srca_data),
    .srcb_valid(srcb_valid),
    .srcb_ready(srcb_ready),
    .srcb_data(srcb_data),
    .kind_disable(kind_disable),
    .slot_valid(slot_valid),
    .slot_sel(slot_sel),
    .slot_row(slot_row),
    .slot_mask(slot_mask),
    .slot_data(slot_data),
    .wr_count_a(wr_count_a),
    .wr_count_b(wr_count_b),
    .gop_valid(gop_valid),
    .gop_ready(gop_ready),
    .gop(gop),
    .half_release(half_release),
    .ev_illegal(ev_illegal),
    .ev_disabled(ev_disabled),
    .ev_fault(ev_fault),
    .stall_half(stall_half)
  );

  // Bank channels
  pzu_channel #(
    .CHANNEL(0)
  ) u_channel_a (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .slot_valid(slot_valid),
    .slot_sel(slot_sel),
    .slot_row(slot_row),
    .slot_mask(slot_mask),
    .slot_data(slot_data),
    .rd_en(rd_en[CHANNEL_BANKS-1:0]),
    .rd_row(rd_row[CHANNEL_BANKS-1:0]),
    .cand_bank(cand_bank),
    .cand_valid(cand_valid),
    .byte_code(byte_code),
    .part_chain(part_data_b),
    .part_data(part_data)
  );

  pzu_channel #(
    .CHANNEL(1)
  ) u_channel_b (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .slot_valid(slot_valid),
    .slot_sel(slot_sel),
    .slot_row(slot_row),
    .slot_mask(slot_mask),
    .slot_data(slot_data),
    .rd_en(rd_en[BANKS-1:CHANNEL_BANKS]),
    .rd_row(rd_row[BANKS-1:CHANNEL_BANKS]),
    .cand_bank(cand_bank),
    .cand_valid(cand_valid),
    .byte_code(byte_code),
    .part_chain('0),
    .part_data(part_data_b)
  );

  // Read side
  pzu_gather_ctrl u_gather_ctrl (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .gop_valid(gop_valid),
    .gop_ready(gop_ready),
    .gop(gop),
    .wr_count_a(wr_count_a),
    .wr_count_b(wr_count_b),
    .half_release(half_release),
    .rd_en(rd_en),
    .rd_row(rd_row),
    .cand_bank(cand_bank),
    .cand_valid(cand_valid),
    .byte_code(byte_code),
    .beat_valid(beat_valid),
    .beat_be(beat_be),
    .beat_idx(beat_idx),
    .credit_return(credit_return)
  );

  pzu_egress u_egress (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .part_data(part_data),
    .beat_valid(beat_valid),
    .beat_be(beat_be),
    .beat_idx(beat_idx),
    .dst_valid(dst_valid),
    .dst_ready(dst_ready),
    .dst_data(dst_data),
    .dst_be(dst_be),
    .dst_idx(dst_idx),
    .credit_return(credit_return)
  );

  // Register block
  pzu_axi_regs u_axi_regs (
    .axi_clk(axi_clk),
    .rst(axi_rst),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .kind_disable(kind_disable),
    .axi_phase(axi_phase),
    .core_write(core_write),
    .write_index(write_index),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .read_index(read_index),
    .read_data(read_data)
  );

  pzu_core_regs u_core_regs (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .axi_phase(axi_phase),
    .core_write(core_write),
    .write_index(write_index),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .read_index(read_index),
    .read_data(read_data),
    .ev_illegal(ev_illegal),
    .ev_disabled(ev_disabled),
    .ev_fault(ev_fault),
    .stall_half(stall_half),
    .srca_valid(srca_valid),
    .srca_ready(srca_ready),
    .srcb_valid(srcb_valid),
    .srcb_ready(srcb_ready),
    .dst_valid(dst_valid),
    .dst_ready(dst_ready)
  );

endmodule
