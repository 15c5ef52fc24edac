// Hornet-PZU top-level testbench

`timescale 1ns/1ps

module pzu_tb;

  import pzu_tb_pkg::*;

  localparam int LANES = pzu_pkg::LANES;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam int MAX_ERRORS = 10;
  localparam int CASE_LINES = 4096;

  localparam int DST_HIGH = 0;
  localparam int DST_TOGGLE = 1;
  localparam int DST_RANDOM = 2;
  localparam int DST_LOW = 3;

  // clocks, resets and ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic op_valid = 1'b0;
  logic op_ready;
  logic [2:0] op_kind = '0;
  logic op_signed = 1'b0;
  logic [1:0] op_sew_src = '0;
  logic [1:0] op_sew_dst = '0;
  logic [3:0] op_grp_a = '0;
  logic [3:0] op_grp_b = '0;
  logic [3:0] op_grp_d = '0;
  logic [4:0] op_vs_a = '0;
  logic [4:0] op_vs_b = '0;
  logic [4:0] op_vd = '0;
  logic [12:0] op_cnt_a = '0;
  logic [12:0] op_cnt_b = '0;
  logic [5:0] op_shamt = '0;

  logic [1:0] source_valid = '0;
  logic [1:0][511:0] source_data = '0;
  logic srca_ready;
  logic srcb_ready;
  logic [1:0] source_ready;

  logic dst_valid;
  logic dst_ready = 1'b0;
  logic [511:0] dst_data;
  logic [63:0] dst_be;
  logic [7:0] dst_idx;

  logic axi_awvalid = 1'b0;
  logic axi_wvalid = 1'b0;
  logic axi_bready = 1'b0;
  logic axi_arvalid = 1'b0;
  logic axi_rready = 1'b0;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic axi_arready;
  logic axi_rvalid;
  logic [11:0] axi_awaddr = '0;
  logic [11:0] axi_araddr = '0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic [1:0] axi_bresp;
  logic [1:0] axi_rresp;
  logic [31:0] axi_rdata;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  assign source_ready = {srcb_ready, srca_ready};

  pzu dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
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
    .srca_valid(source_valid[0]),
    .srcb_valid(source_valid[1]),
    .srca_ready(srca_ready),
    .srcb_ready(srcb_ready),
    .srca_data(source_data[0]),
    .srcb_data(source_data[1]),
    .dst_valid(dst_valid),
    .dst_ready(dst_ready),
    .dst_data(dst_data),
    .dst_be(dst_be),
    .dst_idx(dst_idx),
    .axi_awvalid(axi_awvalid),
    .axi_wvalid(axi_wvalid),
    .axi_bready(axi_bready),
    .axi_arvalid(axi_arvalid),
    .axi_rready(axi_rready),
    .axi_awready(axi_awready),
    .axi_wready(axi_wready),
    .axi_bvalid(axi_bvalid),
    .axi_arready(axi_arready),
    .axi_rvalid(axi_rvalid),
    .axi_awaddr(axi_awaddr),
    .axi_araddr(axi_araddr),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bresp(axi_bresp),
    .axi_rresp(axi_rresp),
    .axi_rdata(axi_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock generation
  real period_ns = 0.741;
  real high_ns = 0.370;
  real low_ns = 0.371;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // Count edges and sample the reset pins. The pins only move between edges, so sampling here is race free.
  longint cycle = 0;
  logic [7:0] core_pin_history = '0;
  logic [7:0] axi_pin_history = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_pin_history <= {core_pin_history[6:0], rst_n};
  end

  always @(posedge axi_clk) begin
    axi_pin_history <= {axi_pin_history[6:0], axi_rst_n};
  end

  // error reporting
  int error_count = 0;
  string test_name = "workload";

  task automatic fail(string message);
    error_count++;
    $display("BENCH FAIL: %s (cycle %0d, test %s)", message, cycle, test_name);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopping after %0d errors", error_count);
      $fatal(1, "pzu_tb failed");
    end
  endtask

  // bench random numbers, the same in every simulator
  logic [31:0] random_state = 32'h2545F491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // traffic state
  op_t op_queue[$];
  op_t a_queue[$];
  op_t b_queue[$];
  op_t check_queue[$];
  int serial_next = 0;

  bit op_hold = 1'b0;
  bit [1:0] source_hold = '0;
  int source_gap_percent[2] = '{0, 0};
  int op_gap_percent = 0;
  int dst_mode = DST_HIGH;
  bit reset_acted = 1'b0;
  bit watchdog_pause = 1'b0;

  bit op_accept_pending = 1'b0;
  bit drop_pins = 1'b0;
  bit [1:0] source_xfer_pending = '0;
  int source_beat[2] = '{0, 0};
  int owed[2] = '{0, 0};
  int idle_cycles = 0;
  int core_flush_count = 0;

  longint edge_accept[int];
  longint edge_first_source[int];
  longint edge_first_dst[int];
  longint edge_last_dst[int];
  int ops_completed = 0;

  // bench copies of the stall conditions
  longint stall_count[3] = '{0, 0, 0};

  // register expectations
  logic [7:0] control_shadow = '0;
  logic [1:0] expected_status = '0;
  logic [31:0] expected_fault = '0;

  // expected beats of the operation at the head of check_queue
  logic [511:0] expected_data[64];
  logic [63:0] expected_be[64];
  bit beat_seen[64];
  int beats_seen = 0;
  bit expected_loaded = 1'b0;

  // register file as the write port sees it, and as the operations say it should be
  logic [511:0] regfile_seen[256];
  logic [511:0] regfile_expected[256];
  bit regfile_valid = 1'b1;

  // last destination beat, for the hold check
  logic last_dst_stalled = 1'b0;
  logic [511:0] last_dst_data;
  logic [63:0] last_dst_be;
  logic [7:0] last_dst_idx;

  function automatic logic [511:0] byte_mask(logic [63:0] be);
    logic [511:0] mask;
    for (int k = 0; k < 64; k++) begin
      mask[8*k +: 8] = {8{be[k]}};
    end
    return mask;
  endfunction

  function automatic bit traffic_idle();
    return op_queue.size() == 0 && a_queue.size() == 0 && b_queue.size() == 0 && check_queue.size() == 0;
  endfunction

  // element conversion
  function automatic logic [63:0] convert(logic [63:0] x, int s, int d, bit sign);
    logic [63:0] source_mask;
    logic [63:0] dest_mask;
    source_mask = s == 64 ? '1 : (64'd1 << s) - 64'd1;
    dest_mask = d == 64 ? '1 : (64'd1 << d) - 64'd1;
    x = x & source_mask;
    if (d > s && sign && x[s-1]) begin
      x = x | ~source_mask;
    end
    return x & dest_mask;
  endfunction

  // Build the destination beats of a legal operation and check the case file's checksum against them.
  task automatic load_expected(op_t op);
    logic [511:0] beats[2][64];
    int s, d, per_beat, total_bytes, source, index, bit_position;
    logic [63:0] x;
    logic [63:0] value;
    logic [63:0] checksum;

    s = 8 << op.sew_src;
    d = 8 << op.sew_dst;
    per_beat = 512 / s;
    for (int i = 0; i < op.beats_a && i < 64; i++) begin
      beats[0][i] = generator_beat(op.seed, 0, i);
    end
    for (int i = 0; i < op.beats_b && i < 64; i++) begin
      beats[1][i] = generator_beat(op.seed, 1, i);
    end
    for (int j = 0; j < 64; j++) begin
      expected_data[j] = '0;
      expected_be[j] = '0;
      beat_seen[j] = 1'b0;
    end

    // place every destination element
    for (int e = 0; e < op.nd; e++) begin
      int c;
      case (int'(op.kind))
        ZIP: begin
          source = e % 2;
          index = e / 2;
        end
        default: begin
          c = int'(op.kind) == UNZIP_EVEN ? 2 * e : int'(op.kind) == UNZIP_ODD ? 2 * e + 1 : e;
          source = c < int'(op.cnt_a) ? 0 : 1;
          index = c < int'(op.cnt_a) ? c : c - int'(op.cnt_a);
        end
      endcase
      x = 64'(beats[source][index / per_beat] >> ((index % per_beat) * s));
      value = convert(x, s, d, op.sign);
      bit_position = e * d;
      for (int b = 0; b < d / 8; b++) begin
        expected_data[bit_position / 512][(bit_position % 512) + 8 * b +: 8] = value[8 * b +: 8];
      end
    end

    // byte enables and checksum
    total_bytes = op.nd * d / 8;
    checksum = '0;
    for (int j = 0; j < op.nd_beats; j++) begin
      for (int k = 0; k < 64; k++) begin
        if (64 * j + k < total_bytes) begin
          expected_be[j][k] = 1'b1;
          checksum = checksum + 64'(64 * j + k + 1) * 64'(expected_data[j][8 * k +: 8]);
        end
      end
    end
    if (op.from_case && checksum !== op.case_checksum) begin
      fail($sformatf("checksum of case line %0d is %h, the bench computes %h (%s)", op.case_line,
                     op.case_checksum, checksum, describe(op)));
    end
    beats_seen = 0;
    expected_loaded = 1'b1;
  endtask

  // check one destination beat
  task automatic check_destination_beat(longint edge_at);
    op_t op;
    int j;
    logic [511:0] mask;

    if (check_queue.size() == 0) begin
      fail($sformatf("destination beat to v%0d beat %0d with no legal operation outstanding", dst_idx[7:3],
                     dst_idx[2:0]));
      return;
    end
    op = check_queue[0];
    if (!expected_loaded) begin
      load_expected(op);
    end
    j = (int'(dst_idx[7:3]) - int'(op.vd)) * 8 + int'(dst_idx[2:0]);
    if ($isunknown(dst_idx) || j < 0 || j >= op.nd_beats) begin
      fail($sformatf("destination beat idx %h is not part of %s (nd_beats %0d)", dst_idx, describe(op),
                     op.nd_beats));
      return;
    end
    if (beat_seen[j]) begin
      fail($sformatf("destination beat %0d of %s left twice", j, describe(op)));
      return;
    end
    beat_seen[j] = 1'b1;
    beats_seen++;
    if (dst_be !== expected_be[j]) begin
      fail($sformatf("dst_be of beat %0d of %s is %h, expected %h", j, describe(op), dst_be, expected_be[j]));
    end
    mask = byte_mask(expected_be[j]);
    if ((dst_data & mask) !== (expected_data[j] & mask)) begin
      for (int k = 0; k < 64; k++) begin
        if (expected_be[j][k] && dst_data[8 * k +: 8] !== expected_data[j][8 * k +: 8]) begin
          fail($sformatf("data of beat %0d of %s: byte %0d is %h, expected %h", j, describe(op), k,
                         dst_data[8 * k +: 8], expected_data[j][8 * k +: 8]));
          break;
        end
      end
    end
    if (beats_seen == 1) begin
      edge_first_dst[op.serial] = edge_at;
    end
    regfile_seen[dst_idx] = (regfile_seen[dst_idx] & ~mask) | (dst_data & mask);

    // retire the operation
    if (beats_seen == op.nd_beats) begin
      edge_last_dst[op.serial] = edge_at;
      for (int b = 0; b < op.nd_beats; b++) begin
        int row;
        row = int'(op.vd) * 8 + b;
        mask = byte_mask(expected_be[b]);
        regfile_expected[row] = (regfile_expected[row] & ~mask) | (expected_data[b] & mask);
      end
      void'(check_queue.pop_front());
      expected_loaded = 1'b0;
      ops_completed++;
    end
  endtask

  // Drop all traffic of the bench side, as the issue queue and register file do on a core reset.
  task automatic drop_traffic();
    op_queue.delete();
    a_queue.delete();
    b_queue.delete();
    check_queue.delete();
    op_accept_pending = 1'b0;
    source_xfer_pending = '0;
    source_beat = '{0, 0};
    owed = '{0, 0};
    expected_loaded = 1'b0;
    regfile_valid = 1'b0;
    drop_pins = 1'b1;
  endtask

  // core side of the bench, once per cycle between the edges
  task automatic core_tick();
    longint next_edge;
    bit progress;
    bit core_quiet;
    bit core_settled;

    next_edge = cycle + 1;
    progress = 1'b0;
    core_quiet = !core_pin_history[2];
    core_settled = &core_pin_history[3:0];

    // release the pins after a flush
    if (drop_pins) begin
      op_valid = 1'b0;
      source_valid = '0;
      drop_pins = 1'b0;
    end

    // finish the transfers of the last edge
    if (op_accept_pending) begin
      void'(op_queue.pop_front());
      op_accept_pending = 1'b0;
      op_valid = 1'b0;
    end
    for (int x = 0; x < 2; x++) begin
      if (source_xfer_pending[x]) begin
        source_xfer_pending[x] = 1'b0;
        source_valid[x] = 1'b0;
        source_beat[x]++;
        if (x == 0 && source_beat[x] >= a_queue[0].beats_a) begin
          void'(a_queue.pop_front());
          source_beat[x] = 0;
        end
        if (x == 1 && source_beat[x] >= b_queue[0].beats_b) begin
          void'(b_queue.pop_front());
          source_beat[x] = 0;
        end
      end
    end

    // drive the operation port, holding a presented operation until it is taken
    if (!op_valid) begin
      {op_kind, op_signed, op_sew_src, op_sew_dst, op_grp_a, op_grp_b, op_grp_d} = 19'(random_word());
      {op_vs_a, op_vs_b, op_vd, op_cnt_a, op_cnt_b, op_shamt} = {random_word(), random_word()};
      if (op_queue.size() > 0 && !op_hold && !chance(op_gap_percent)) begin
        op_valid = 1'b1;
        op_kind = op_queue[0].kind;
        op_signed = op_queue[0].sign;
        op_sew_src = op_queue[0].sew_src;
        op_sew_dst = op_queue[0].sew_dst;
        op_grp_a = op_queue[0].grp_a;
        op_grp_b = op_queue[0].grp_b;
        op_grp_d = op_queue[0].grp_d;
        op_vs_a = op_queue[0].vs_a;
        op_vs_b = op_queue[0].vs_b;
        op_vd = op_queue[0].vd;
        op_cnt_a = op_queue[0].cnt_a;
        op_cnt_b = op_queue[0].cnt_b;
        op_shamt = op_queue[0].shamt;
      end
    end

    // drive the source streams
    for (int x = 0; x < 2; x++) begin
      if (!source_valid[x]) begin
        int size;
        for (int w = 0; w < 16; w++) source_data[x][32 * w +: 32] = random_word();
        size = x == 0 ? a_queue.size() : b_queue.size();
        if (size > 0 && !source_hold[x] && !chance(source_gap_percent[x])) begin
          source_valid[x] = 1'b1;
          source_data[x] = generator_beat(x == 0 ? a_queue[0].seed : b_queue[0].seed, x, source_beat[x]);
        end
      end
    end

    // drive the destination ready
    case (dst_mode)
      DST_HIGH: dst_ready = 1'b1;
      DST_TOGGLE: dst_ready = !dst_ready;
      DST_RANDOM: dst_ready = chance(50);
      default: dst_ready = 1'b0;
    endcase

    // outputs in and after reset
    if (reset_acted) begin
      if ($isunknown({op_ready, srca_ready, srcb_ready, dst_valid})) begin
        fail($sformatf("unknown core control output: op_ready %b srca_ready %b srcb_ready %b dst_valid %b",
                       op_ready, srca_ready, srcb_ready, dst_valid));
      end
      if (dst_valid === 1'b1 && $isunknown({dst_be, dst_idx})) begin
        fail("dst_be or dst_idx unknown while dst_valid is high");
      end
      if (core_quiet && {op_ready, srca_ready, srcb_ready, dst_valid} !== 4'b0000) begin
        fail($sformatf("core port active in reset: op_ready %b srca_ready %b srcb_ready %b dst_valid %b",
                       op_ready, srca_ready, srcb_ready, dst_valid));
      end
    end

    // destination beat held until taken
    if (last_dst_stalled && core_settled && reset_acted) begin
      if (dst_valid !== 1'b1 || dst_data !== last_dst_data || dst_be !== last_dst_be || dst_idx !== last_dst_idx) begin
        fail("destination beat changed or dropped before dst_ready took it");
      end
    end
    last_dst_stalled = dst_valid === 1'b1 && !dst_ready;
    last_dst_data = dst_data;
    last_dst_be = dst_be;
    last_dst_idx = dst_idx;

    // stall conditions as the counters should see them
    if (core_settled) begin
      if (source_valid[0] && srca_ready === 1'b0) stall_count[0]++;
      if (source_valid[1] && srcb_ready === 1'b0) stall_count[1]++;
      if (dst_valid === 1'b1 && !dst_ready) stall_count[2]++;
    end

    // source transfers at the next edge
    for (int x = 0; x < 2; x++) begin
      if (source_valid[x] && source_ready[x] === 1'b1) begin
        op_t op;
        if (x == 0) op = a_queue[0];
        else op = b_queue[0];
        if (owed[x] <= 0) begin
          fail($sformatf("source %s beat %0d of op %0d taken before its operation was accepted",
                         x == 0 ? "A" : "B", source_beat[x], op.serial));
        end
        owed[x]--;
        if (source_beat[x] == 0 && !edge_first_source.exists(op.serial)) begin
          edge_first_source[op.serial] = next_edge;
        end
        source_xfer_pending[x] = 1'b1;
        progress = 1'b1;
      end
    end

    // operation transfer at the next edge
    if (op_valid && op_ready === 1'b1) begin
      edge_accept[op_queue[0].serial] = next_edge;
      owed[0] += op_queue[0].beats_a;
      owed[1] += op_queue[0].beats_b;
      op_accept_pending = 1'b1;
      progress = 1'b1;
    end

    // destination transfer at the next edge
    if (reset_acted && dst_valid === 1'b1 && dst_ready) begin
      check_destination_beat(next_edge);
      progress = 1'b1;
    end

    // drop everything once the core reset has acted
    if (!core_pin_history[1] && core_pin_history[2]) begin
      drop_traffic();
      core_flush_count++;
      expected_status = '0;
      expected_fault = '0;
    end

    // watchdog
    if (traffic_idle() || progress || watchdog_pause) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
      if (idle_cycles == WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: no transfer for %0d cycles with %0d operations, %0d/%0d source entries and %0d checks pending",
                       WATCHDOG_CYCLES, op_queue.size(), a_queue.size(), b_queue.size(), check_queue.size()));
        $fatal(1, "pzu_tb watchdog");
      end
    end
  endtask

  // The operation and source drive values only change here, so valid is held by construction.
  // The just-sampled drive values stay on the pins for the cycle that follows.
  always @(negedge clk) begin
    core_tick();
    if (axi_clk) begin
      axi_tick();
    end
  end

  // Check that no output moves between edges, where only the bench's inputs change.
  logic [700:0] output_snapshot;

  always @(posedge clk) begin
    #(period_ns * 0.25);
    output_snapshot = {op_ready, srca_ready, srcb_ready, dst_valid, dst_data, dst_be, dst_idx, axi_awready,
                       axi_wready, axi_bvalid, axi_arready, axi_rvalid, axi_bresp, axi_rresp, axi_rdata};
    @(negedge clk);
    #(period_ns * 0.4);
    if (reset_acted && output_snapshot !== {op_ready, srca_ready, srcb_ready, dst_valid, dst_data, dst_be, dst_idx,
                                            axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, axi_bresp,
                                            axi_rresp, axi_rdata}) begin
      fail("an output changed between clock edges after the bench drove its inputs");
    end
  end

  // AXI4-Lite master
  typedef struct {
    bit do_write;
    bit do_read;
    logic [11:0] write_addr;
    logic [31:0] write_data;
    logic [3:0] write_strobe;
    logic [11:0] read_addr;
    int aw_delay;
    int w_delay;
    int ar_delay;
    int b_delay;
    int r_delay;
  } axi_request_t;

  typedef struct {
    bit aborted;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    longint start_edge;
    longint aw_edge;
    longint w_edge;
    longint ar_edge;
    longint b_edge;
    longint r_edge;
  } axi_result_t;

  axi_request_t axi_queue[$];
  axi_result_t axi_results[int];
  int axi_submitted = 0;
  int axi_started = 0;
  int axi_completed = 0;

  bit axi_active = 1'b0;
  axi_request_t axi_request;
  axi_result_t axi_result;
  int axi_age = 0;
  int axi_idle_ticks = 0;
  bit aw_done, w_done, ar_done, b_done, r_done;
  int write_wait, read_wait;
  bit axi_in_flight_reset = 1'b0;

  logic last_b_stalled = 1'b0;
  logic [1:0] last_bresp;
  logic last_r_stalled = 1'b0;
  logic [1:0] last_rresp;
  logic [31:0] last_rdata;

  function automatic axi_request_t axi_plain();
    axi_request_t request;
    request.do_write = 1'b0;
    request.do_read = 1'b0;
    request.write_addr = '0;
    request.write_data = '0;
    request.write_strobe = 4'hF;
    request.read_addr = '0;
    request.aw_delay = 0;
    request.w_delay = 0;
    request.ar_delay = 0;
    request.b_delay = 0;
    request.r_delay = 0;
    return request;
  endfunction

  task automatic axi_finish();
    axi_results[axi_completed] = axi_result;
    axi_completed++;
    axi_active = 1'b0;
    axi_idle_ticks = 0;
  endtask

  // AXI side of the bench, once per axi_clk cycle
  task automatic axi_tick();
    longint next_edge;
    bit axi_quiet;
    bit axi_settled;

    next_edge = cycle + 2;
    axi_quiet = !axi_pin_history[2];
    axi_settled = &axi_pin_history[3:0];

    // outputs in and after reset
    if (reset_acted) begin
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid})) begin
        fail("unknown AXI control output");
      end
      if (axi_bvalid === 1'b1 && $isunknown(axi_bresp)) fail("axi_bresp unknown while axi_bvalid is high");
      if (axi_rvalid === 1'b1 && $isunknown({axi_rresp, axi_rdata})) fail("axi_rdata unknown while axi_rvalid is high");
      if (axi_quiet && {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} !== 5'b00000) begin
        fail($sformatf("AXI port active in reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                       axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid));
      end
    end

    // responses held until taken
    if (last_b_stalled && axi_settled && (axi_bvalid !== 1'b1 || axi_bresp !== last_bresp)) begin
      fail("write response changed or dropped before axi_bready took it");
    end
    if (last_r_stalled && axi_settled && (axi_rvalid !== 1'b1 || axi_rresp !== last_rresp || axi_rdata !== last_rdata)) begin
      fail("read response changed or dropped before axi_rready took it");
    end

    // abort on the first sample of an AXI reset
    if (axi_active && !axi_pin_history[0] && axi_pin_history[1]) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      axi_result.aborted = 1'b1;
      axi_finish();
    end

    // ready outputs of an idle slave
    if (!axi_active) begin
      axi_idle_ticks++;
      if (reset_acted && axi_idle_ticks > 2 && &axi_pin_history[5:0] && axi_queue.size() == 0
          && {axi_awready, axi_wready, axi_arready} !== 3'b111) begin
        fail($sformatf("idle AXI slave not ready: awready %b wready %b arready %b", axi_awready, axi_wready,
                       axi_arready));
      end
    end

    // start the next request
    if (!axi_active && axi_queue.size() > 0) begin
      axi_request = axi_queue.pop_front();
      axi_result.aborted = 1'b0;
      axi_result.bresp = 'x;
      axi_result.rresp = 'x;
      axi_result.rdata = 'x;
      axi_result.start_edge = cycle;
      axi_result.aw_edge = -1;
      axi_result.w_edge = -1;
      axi_result.ar_edge = -1;
      axi_result.b_edge = -1;
      axi_result.r_edge = -1;
      aw_done = !axi_request.do_write;
      w_done = !axi_request.do_write;
      ar_done = !axi_request.do_read;
      b_done = !axi_request.do_write;
      r_done = !axi_request.do_read;
      axi_age = 0;
      write_wait = 0;
      read_wait = 0;
      axi_active = 1'b1;
      axi_started++;
    end

    if (axi_active) begin
      longint later;

      // timing of the slave's ready and response outputs
      later = axi_result.aw_edge > axi_result.w_edge ? axi_result.aw_edge : axi_result.w_edge;
      if (axi_request.do_write && aw_done && w_done && axi_settled) begin
        if (cycle == later && axi_bvalid !== 1'b0) fail("axi_bvalid rose at the edge of the write handshake");
        if (cycle == later + 2 && axi_bvalid !== 1'b1) fail("axi_bvalid did not rise one axi_clk cycle after the write handshake");
      end
      if (axi_request.do_read && ar_done && axi_settled) begin
        if (cycle == axi_result.ar_edge && axi_rvalid !== 1'b0) fail("axi_rvalid rose at the edge of the read handshake");
        if (cycle == axi_result.ar_edge + 2 && axi_rvalid !== 1'b1) fail("axi_rvalid did not rise one axi_clk cycle after the read handshake");
      end
      if (axi_request.do_write && aw_done && !b_done && axi_settled && axi_awready !== 1'b0) fail("axi_awready high before the write response was taken");
      if (axi_request.do_write && w_done && !b_done && axi_settled && axi_wready !== 1'b0) fail("axi_wready high before the write response was taken");
      if (axi_request.do_read && ar_done && !r_done && axi_settled && axi_arready !== 1'b0) fail("axi_arready high before the read response was taken");

      // present the channels, with noise on the idle ones
      axi_age++;
      axi_awaddr = 12'(random_word());
      axi_wdata = random_word();
      axi_wstrb = 4'(random_word());
      axi_araddr = 12'(random_word());
      axi_awvalid = !aw_done && axi_age > axi_request.aw_delay;
      if (axi_awvalid) axi_awaddr = axi_request.write_addr;
      axi_wvalid = !w_done && axi_age > axi_request.w_delay;
      if (axi_wvalid) begin
        axi_wdata = axi_request.write_data;
        axi_wstrb = axi_request.write_strobe;
      end
      axi_arvalid = !ar_done && axi_age > axi_request.ar_delay;
      if (axi_arvalid) axi_araddr = axi_request.read_addr;
      if (aw_done && w_done && !b_done) write_wait++;
      if (ar_done && !r_done) read_wait++;
      axi_bready = !b_done && aw_done && w_done && write_wait > axi_request.b_delay;
      axi_rready = !r_done && ar_done && read_wait > axi_request.r_delay;

      // handshakes at the next axi_clk edge
      if (axi_awvalid && axi_awready === 1'b1) begin
        aw_done = 1'b1;
        axi_result.aw_edge = next_edge;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        w_done = 1'b1;
        axi_result.w_edge = next_edge;
      end
      if (axi_arvalid && axi_arready === 1'b1) begin
        ar_done = 1'b1;
        axi_result.ar_edge = next_edge;
      end
      if (axi_bready && axi_bvalid === 1'b1) begin
        b_done = 1'b1;
        axi_result.bresp = axi_bresp;
        axi_result.b_edge = next_edge;
      end
      if (axi_rready && axi_rvalid === 1'b1) begin
        r_done = 1'b1;
        axi_result.rresp = axi_rresp;
        axi_result.rdata = axi_rdata;
        axi_result.r_edge = next_edge;
      end
      if (b_done && r_done) begin
        axi_finish();
      end
    end else begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      axi_awaddr = 12'(random_word());
      axi_wdata = random_word();
      axi_wstrb = 4'(random_word());
      axi_araddr = 12'(random_word());
    end

    last_b_stalled = axi_bvalid === 1'b1 && !axi_bready;
    last_bresp = axi_bresp;
    last_r_stalled = axi_rvalid === 1'b1 && !axi_rready;
    last_rresp = axi_rresp;
    last_rdata = axi_rdata;
  endtask

  // Test steps run a quarter period after the falling edge, after the bench's own drive of that edge.
  task automatic tick(int count = 1);
    repeat (count) begin
      @(negedge clk);
      #(period_ns * 0.25);
    end
  endtask

  // AXI requests from the test
  function automatic int axi_submit(axi_request_t request);
    axi_queue.push_back(request);
    axi_submitted++;
    return axi_submitted - 1;
  endfunction

  task automatic axi_wait(int id, output axi_result_t result);
    int limit;
    limit = 0;
    while (axi_completed <= id) begin
      tick();
      limit++;
      if (limit > 2000) begin
        fail("AXI request did not complete");
        $fatal(1, "pzu_tb AXI watchdog");
      end
    end
    result = axi_results[id];
  endtask

  task automatic axi_run(axi_request_t request, output axi_result_t result);
    int id;
    id = axi_submit(request);
    axi_wait(id, result);
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe, output logic [1:0] resp);
    axi_request_t request;
    axi_result_t result;
    request = axi_plain();
    request.do_write = 1'b1;
    request.write_addr = addr;
    request.write_data = data;
    request.write_strobe = strobe;
    axi_run(request, result);
    resp = result.bresp;
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    axi_request_t request;
    axi_result_t result;
    request = axi_plain();
    request.do_read = 1'b1;
    request.read_addr = addr;
    axi_run(request, result);
    data = result.rdata;
    resp = result.rresp;
  endtask

  task automatic write_expect(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected_resp,
                              string what);
    logic [1:0] resp;
    axi_write(addr, data, strobe, resp);
    if (resp !== expected_resp) begin
      fail($sformatf("%s: write to %h answered %b, expected %b", what, addr, resp, expected_resp));
    end
  endtask

  task automatic read_expect(logic [11:0] addr, logic [31:0] expected_data, logic [1:0] expected_resp, string what);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== expected_resp || data !== expected_data) begin
      fail($sformatf("%s: read of %h gave %h/%b, expected %h/%b", what, addr, data, resp, expected_data,
                     expected_resp));
    end
  endtask

  task automatic write_control(logic [7:0] value);
    write_expect(ADDR_CONTROL, {24'b0, value}, 4'hF, OKAY, "CONTROL write");
    control_shadow = value;
  endtask

  task automatic clear_status();
    write_expect(ADDR_STATUS, 32'h3, 4'hF, OKAY, "STATUS clear");
    expected_status = '0;
  endtask

  task automatic check_status_fault(string what);
    read_expect(ADDR_STATUS, {30'b0, expected_status}, OKAY, {what, ", STATUS"});
    read_expect(ADDR_FAULT, expected_fault, OKAY, {what, ", FAULT"});
  endtask

  // operations from the test
  function automatic op_t make_op(int kind, bit sign, int sew_src, int sew_dst, int grp_a, int grp_b, int grp_d,
                                  int vs_a, int vs_b, int vd, int cnt_a, int cnt_b, logic [31:0] seed);
    op_t op;
    op.serial = -1;
    op.kind = 3'(kind);
    op.sign = sign;
    op.sew_src = 2'(sew_src);
    op.sew_dst = 2'(sew_dst);
    op.grp_a = 4'(grp_a);
    op.grp_b = 4'(grp_b);
    op.grp_d = 4'(grp_d);
    op.vs_a = 5'(vs_a);
    op.vs_b = 5'(vs_b);
    op.vd = 5'(vd);
    op.cnt_a = 13'(cnt_a);
    op.cnt_b = 13'(cnt_b);
    op.shamt = '0;
    op.seed = seed;
    op.from_case = 1'b0;
    op.case_line = 0;
    op.case_checksum = '0;
    decode(op, control_shadow);
    return op;
  endfunction

  function automatic op_t random_legal_op(int max_group, int max_beats);
    op_t op;
    int kind, ss, sd, s, d, ga, gb, gd, va, vb, vd, na, nb, nd, limit_a, limit_b;
    forever begin
      kind = random_below(5);
      ss = random_below(4);
      sd = random_below(4);
      s = 8 << ss;
      d = 8 << sd;
      if (!widths_allowed(kind, s, d) || control_shadow[kind]) continue;
      ga = 1 + random_below(max_group);
      gb = 1 + random_below(max_group);
      limit_a = ga * 4096 / s < max_beats * 512 / s ? ga * 4096 / s : max_beats * 512 / s;
      limit_b = gb * 4096 / s < max_beats * 512 / s ? gb * 4096 / s : max_beats * 512 / s;
      na = 1 + random_below(limit_a);
      nb = kind == ZIP ? na : 1 + random_below(limit_b);
      if (kind == ZIP && nb > limit_b) continue;
      nd = kind == UNZIP_EVEN ? (na + nb + 1) / 2 : kind == UNZIP_ODD ? (na + nb) / 2 : na + nb;
      if (nd == 0) continue;
      gd = (nd * d + 4095) / 4096;
      if (gd > 8) continue;
      va = random_below(33 - ga);
      vb = random_below(33 - gb);
      vd = random_below(33 - gd);
      op = make_op(kind, random_below(2), ss, sd, ga, gb, gd, va, vb, vd, na, nb, random_word());
      op.shamt = 6'(random_word());
      if (op.legal) return op;
    end
  endfunction

  // Any field values, with counts held small so that the run stays short.
  function automatic op_t random_any_op();
    op_t op;
    logic [31:0] fields;
    fields = random_word();
    op = make_op(int'(fields[2:0]), fields[3], int'(fields[5:4]), int'(fields[7:6]), random_below(10),
                 random_below(10), random_below(10), random_below(32), random_below(32), random_below(32),
                 random_below(600), random_below(600), random_word());
    op.shamt = 6'(random_word());
    return op;
  endfunction

  task automatic enqueue(inout op_t op);
    op.serial = serial_next;
    serial_next++;
    op_queue.push_back(op);
    if (op.beats_a > 0) a_queue.push_back(op);
    if (op.beats_b > 0) b_queue.push_back(op);
    if (op.legal) begin
      check_queue.push_back(op);
    end else begin
      expected_status[0] = expected_status[0] | (op.reasons[7:0] != '0);
      expected_status[1] = expected_status[1] | op.reasons[8];
      expected_fault = fault_word(op);
    end
  endtask

  task automatic wait_idle(int settle = 8);
    int waited;
    waited = 0;
    while (!traffic_idle() || source_valid != '0 || op_valid) begin
      tick();
      waited++;
    end
    tick(settle);
  endtask

  // Read a case file and hold each line against the bench's own decode.
  task automatic load_case(string name, output op_t ops[$]);
    logic [255:0] lines[CASE_LINES];
    string path;
    int handle, count;
    path = {"tests/cases/", name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open ", path});
      $fatal(1, "pzu_tb missing case file");
    end
    $fclose(handle);
    for (int i = 0; i < CASE_LINES; i++) lines[i] = '0;
    $readmemh(path, lines);
    count = int'(lines[0][15:0]);
    if (count == 0 || count >= CASE_LINES) begin
      fail($sformatf("%s holds %0d operations", path, count));
      $fatal(1, "pzu_tb bad case file");
    end
    ops.delete();
    for (int i = 1; i <= count; i++) begin
      op_t op;
      logic [255:0] line;
      line = lines[i];
      op.serial = -1;
      op.kind = line[2:0];
      op.sign = line[3];
      op.sew_src = line[5:4];
      op.sew_dst = line[7:6];
      op.grp_a = line[11:8];
      op.grp_b = line[15:12];
      op.grp_d = line[19:16];
      op.vs_a = line[24:20];
      op.vs_b = line[29:25];
      op.vd = line[34:30];
      op.cnt_a = line[47:35];
      op.cnt_b = line[60:48];
      op.shamt = line[66:61];
      op.seed = line[98:67];
      op.from_case = 1'b1;
      op.case_line = i;
      op.case_checksum = line[201:138];
      decode(op, 8'h00);
      if (op.beats_a != int'(line[109:99]) || op.beats_b != int'(line[120:110]) || op.nd_beats != int'(line[127:121])
          || op.reasons !== line[136:128] || op.legal !== line[137]) begin
        fail($sformatf("%s line %0d: file has beats %0d/%0d nd_beats %0d reasons %h legal %b, the bench derives %0d/%0d %0d %h %b",
                       path, i, line[109:99], line[120:110], line[127:121], line[136:128], line[137], op.beats_a,
                       op.beats_b, op.nd_beats, op.reasons, op.legal));
      end
      decode(op, control_shadow);
      ops.push_back(op);
    end
    $display("pzu_tb: %s holds %0d operations", path, count);
  endtask

  task automatic stream(inout op_t ops[$]);
    foreach (ops[i]) begin
      enqueue(ops[i]);
    end
    wait_idle();
  endtask

  task automatic check_regfile(string what);
    int wrong;
    wrong = 0;
    if (!regfile_valid) return;
    for (int i = 0; i < 256; i++) begin
      if (regfile_seen[i] !== regfile_expected[i]) begin
        if (wrong == 0) fail($sformatf("%s: register v%0d beat %0d differs from the operations in order", what,
                                       i / 8, i % 8));
        wrong++;
      end
    end
    if (wrong == 0) $display("pzu_tb: %s: register file matches the operations in order", what);
  endtask

  // resets from the test
  task automatic core_reset(int length);
    int flushes;
    flushes = core_flush_count;
    rst_n = 1'b0;
    tick(length);
    rst_n = 1'b1;
    if (core_flush_count == flushes) begin
      fail("the bench saw no core reset flush");
    end
  endtask

  task automatic axi_reset(int axi_cycles);
    axi_rst_n = 1'b0;
    tick(2 * axi_cycles);
    axi_rst_n = 1'b1;
  endtask

  // one operation of the latency sweep, sources in v0 and v8
  function automatic op_t latency_op(int kind, int ss, int sd, int na, int nb);
    op_t op;
    int nd, gd;
    nd = kind == UNZIP_EVEN ? (na + nb + 1) / 2 : kind == UNZIP_ODD ? (na + nb) / 2 : na + nb;
    gd = (nd * (8 << sd) + 4095) / 4096;
    op = make_op(kind, kind % 2, ss, sd, 1, 1, gd, 0, 8, 16, na, nb, random_word());
    return op;
  endfunction

  // Stream operations from idle or after a core reset, and time the first beat of the last one.
  task automatic measure_first_beat(inout op_t ops[$], input bit after_reset, output longint measured);
    op_t op;
    if (after_reset) begin
      core_reset(4);
    end else begin
      tick(8);
    end
    stream(ops);
    op = ops[ops.size() - 1];
    if (!edge_first_source.exists(op.serial) || !edge_first_dst.exists(op.serial)) begin
      fail($sformatf("no first beat recorded for %s", describe(op)));
      measured = 0;
    end else begin
      measured = edge_first_dst[op.serial] - edge_first_source[op.serial];
    end
  endtask

  task automatic check_first_beat(op_t op, longint measured, string when, inout longint worst);
    if (!op.legal) fail($sformatf("latency operation is illegal: %s", describe(op)));
    if (measured > worst) worst = measured;
    if (measured != longint'(first_beat_cycles(op))) begin
      fail($sformatf("first destination beat %s after %0d cycles, the pipeline gives %0d: %s", when, measured,
                     first_beat_cycles(op), describe(op)));
    end
  endtask

  // workload: throughput and first-beat latency
  task automatic run_workload();
    op_t ops[$];
    op_t op;
    int narrow_count;
    real narrow_cycles;
    longint worst;
    int first, last;

    load_case("workload", ops);
    narrow_count = 0;
    while (narrow_count < ops.size() && ops[narrow_count].kind == 3'(NARROW) && ops[narrow_count].grp_a == 8
           && ops[narrow_count].grp_b == 8 && ops[narrow_count].cnt_a == 2048 && ops[narrow_count].cnt_b == 2048) begin
      narrow_count++;
    end
    if (narrow_count < 2) begin
      fail("workload.hex does not open with back-to-back NARROW operations of two 8-register groups");
    end
    $display("pzu_tb: streaming %0d operations, the first %0d of them NARROW of two 8-register groups", ops.size(),
             narrow_count);
    first = serial_next;
    stream(ops);
    last = first + narrow_count - 1;
    if (!edge_last_dst.exists(first) || !edge_last_dst.exists(last)) begin
      fail("the NARROW operations did not complete");
      narrow_cycles = 0.0;
    end else begin
      narrow_cycles = real'(edge_last_dst[last] - edge_last_dst[first]) / real'(narrow_count - 1);
    end
    $display("FIGURE narrow_cycles %0.2f", narrow_cycles);
    check_status_fault("after the workload");

    // first destination beat after the first source beat, from idle and after a core reset
    worst = 0;
    for (int kind = 0; kind < 5; kind++) begin
      for (int ss = 0; ss < 4; ss++) begin
        for (int sd = 0; sd < 4; sd++) begin
          int s, d, n, na, nb;
          longint measured[2];
          s = 8 << ss;
          d = 8 << sd;
          if (!widths_allowed(kind, s, d)) continue;
          n = 4096 / s;

          // full sources, then A' or B' down to one element
          for (int shape = 0; shape < 3; shape++) begin
            na = shape == 0 ? n : shape == 1 ? n - 1 : 1;
            nb = kind == ZIP ? na : shape == 0 ? n : shape == 1 ? 1 : n - 1;
            op = latency_op(kind, ss, sd, na, nb);
            for (int after_reset = 0; after_reset < 2; after_reset++) begin
              ops.delete();
              ops.push_back(op);
              measure_first_beat(ops, after_reset, measured[after_reset]);
              check_first_beat(ops[0], measured[after_reset], after_reset ? "after reset" : "from idle", worst);
            end
            $display("pzu_tb: first beat kind %0d S%0d D%0d counts %0d/%0d: %0d cycles from idle, %0d after reset, rule %0d",
                     kind, s, d, op.cnt_a, op.cnt_b, measured[0], measured[1], first_beat_cycles(op));
          end

          // Precede the operation by an illegal one that owes one source no beats, and owes the other a single
          // beat so that the sources still start together.
          for (int empty = 0; empty < 2; empty++) begin
            op_t illegal;
            op = latency_op(kind, ss, sd, n, n);
            illegal = latency_op(kind, ss, sd, empty == 0 ? 0 : 512 / s, empty == 0 ? 512 / s : 0);
            if (illegal.reasons != 9'h001) fail($sformatf("operation without %s beats is not a count fault: %s",
                                                          empty == 0 ? "A" : "B", describe(illegal)));
            ops.delete();
            ops.push_back(illegal);
            ops.push_back(op);
            measure_first_beat(ops, 1'b0, measured[empty]);
            check_first_beat(ops[1], measured[empty], empty == 0 ? "after an operation without A beats" :
                             "after an operation without B beats", worst);
          end
          $display("pzu_tb: first beat kind %0d S%0d D%0d after an illegal operation: %0d cycles with na = 0, %0d with nb = 0",
                   kind, s, d, measured[0], measured[1]);
        end
      end
    end
    $display("pzu_tb: latency sweep done");
    check_status_fault("after the latency sweep");
    $display("FIGURE first_beat_cycles %0d", worst);
    $display("FIGURE lanes %0d", LANES);
    if (narrow_cycles * LANES / 16.0 > 64.0) begin
      fail($sformatf("NARROW takes %0.2f cycles per operation at %0d lanes", narrow_cycles, LANES));
    end
    if (worst > 12) begin
      fail($sformatf("first destination beat after %0d cycles", worst));
    end
  endtask

  // case files with the scoreboard
  task automatic run_case(string name);
    op_t ops[$];
    load_case(name, ops);
    stream(ops);
    $display("pzu_tb: %s: %0d operations done", name, ops.size());
    check_status_fault({name, " end"});
    check_regfile(name);
  endtask

  // Largest legal counts for every kind and width pair, with odd counts for UNZIP.
  task automatic run_largest_ops();
    op_t op;
    int count;
    count = 0;
    for (int kind = 0; kind < 5; kind++) begin
      for (int ss = 0; ss < 4; ss++) begin
        for (int sd = 0; sd < 4; sd++) begin
          int s, d, most_source, most_dest, na, nb, nd;
          s = 8 << ss;
          d = 8 << sd;
          if (!widths_allowed(kind, s, d)) continue;
          most_source = 32768 / s;
          most_dest = 32768 / d;
          case (kind)
            ZIP: begin
              na = most_source < most_dest / 2 ? most_source : most_dest / 2;
              nb = na;
            end
            UNZIP_EVEN, UNZIP_ODD: begin
              na = (most_source < 2 * most_dest ? most_source : 2 * most_dest) - 1;
              nb = most_source < 2 * most_dest - na ? most_source : 2 * most_dest - na;
            end
            default: begin
              na = most_source < most_dest * 3 / 4 ? most_source : most_dest * 3 / 4;
              nb = most_source < most_dest - na ? most_source : most_dest - na;
            end
          endcase
          nd = kind == UNZIP_EVEN ? (na + nb + 1) / 2 : kind == UNZIP_ODD ? (na + nb) / 2 : na + nb;
          op = make_op(kind, ss % 2, ss, sd, (na * s + 4095) / 4096, (nb * s + 4095) / 4096, (nd * d + 4095) / 4096,
                       0, 8, 16, na, nb, random_word());
          if (!op.legal) fail($sformatf("largest operation is illegal: %s", describe(op)));
          enqueue(op);
          count++;
        end
      end
    end
    wait_idle();
    $display("pzu_tb: %0d operations with the largest counts done", count);
    check_regfile("largest counts");
  endtask

  // bench-made operations, a fifth of them with any field values
  task automatic run_random_ops(int count);
    op_t op;
    int illegal_count;
    illegal_count = 0;
    for (int i = 0; i < count; i++) begin
      if (chance(20)) op = random_any_op();
      else op = random_legal_op(8, 24);
      if (!op.legal) illegal_count++;
      enqueue(op);
    end
    wait_idle();
    $display("pzu_tb: %0d random operations done, %0d of them illegal", count, illegal_count);
    check_status_fault("random operations");
    check_regfile("random operations");
  endtask

  // illegal and disabled operations
  task automatic run_illegal();
    op_t ops[$];
    op_t op;
    op_t filler;
    int illegal_count;

    load_case("illegal", ops);
    stream(ops);
    check_status_fault("illegal.hex streamed");
    check_regfile("illegal.hex");

    // each illegal operation alone, followed by a legal one on the same streams
    illegal_count = 0;
    foreach (ops[i]) begin
      if (ops[i].legal) continue;
      clear_status();
      op = ops[i];
      enqueue(op);
      filler = random_legal_op(2, 4);
      enqueue(filler);
      wait_idle();
      check_status_fault($sformatf("after case line %0d", ops[i].case_line));
      illegal_count++;
    end
    $display("pzu_tb: %0d illegal operations checked one by one", illegal_count);

    // disabled ZIP between NARROW operations
    clear_status();
    write_control(8'h04);
    op = make_op(NARROW, 0, 1, 0, 2, 2, 2, 0, 2, 4, 500, 300, 32'h11);
    enqueue(op);
    op = make_op(ZIP, 1, 1, 1, 1, 1, 2, 6, 7, 8, 200, 200, 32'h12);
    if (op.legal || op.reasons != 9'h100) fail("disabled ZIP not derived as disabled");
    enqueue(op);
    op = make_op(NARROW, 1, 2, 1, 2, 2, 2, 10, 12, 14, 100, 128, 32'h13);
    enqueue(op);
    op = make_op(NARROW, 0, 3, 2, 4, 4, 4, 16, 20, 24, 64, 60, 32'h14);
    enqueue(op);
    wait_idle();
    check_status_fault("disabled ZIP between NARROW operations");

    // several kinds disabled, one operation of every kind
    clear_status();
    write_control(8'h1B);
    for (int kind = 0; kind < 5; kind++) begin
      op = make_op(kind, 1, 1, kind == NARROW ? 0 : 1 + (kind == WIDEN ? 1 : 0), 1, 1, 4, 0, 1, 8, 100, 100,
                   32'h20 + kind);
      enqueue(op);
    end
    wait_idle();
    check_status_fault("four kinds disabled");

    // disabled and illegal together, then every kind enabled again
    clear_status();
    op = make_op(NARROW, 0, 0, 0, 1, 1, 1, 0, 1, 2, 20, 12, 32'h31);
    if (op.reasons != 9'h140) fail("disabled NARROW with bad widths not derived as such");
    enqueue(op);
    write_control(8'h80);
    op = make_op(7, 0, 0, 0, 1, 1, 1, 0, 1, 2, 20, 12, 32'h32);
    enqueue(op);
    wait_idle();
    check_status_fault("disabled and illegal together");
    clear_status();
    write_control(8'h00);
    for (int i = 0; i < 3; i++) begin
      op = random_legal_op(2, 6);
      enqueue(op);
    end
    wait_idle();
    check_status_fault("every kind enabled again");
  endtask

  // core reset in mid-traffic
  task automatic run_reset_core();
    op_t op;
    int points[5] = '{3, 12, 27, 45, 80};
    longint release_edge;

    write_control(8'h80);
    source_gap_percent = '{20, 20};
    dst_mode = DST_RANDOM;
    foreach (points[p]) begin
      $display("pzu_tb: core reset %0d cycles into traffic", points[p]);
      for (int i = 0; i < 4; i++) begin
        op = random_legal_op(2, 8);
        enqueue(op);
      end
      tick(points[p]);
      core_reset(6);
      release_edge = cycle;
      op = random_legal_op(2, 8);
      enqueue(op);
      wait_idle();
      if (!edge_last_dst.exists(op.serial) || edge_accept[op.serial] <= release_edge) begin
        fail("operation after the core reset did not complete");
      end
    end

    // reset with dst_ready low and the landing FIFOs full
    $display("pzu_tb: core reset with the destination stalled");
    source_gap_percent = '{0, 0};
    dst_mode = DST_LOW;
    watchdog_pause = 1'b1;
    for (int i = 0; i < 3; i++) begin
      op = make_op(NARROW, 0, 1, 0, 2, 2, 2, 0, 2, 4 + 2 * i, 512, 512, 32'h100 + i);
      enqueue(op);
    end
    begin
      int blocked;
      int waited;
      blocked = 0;
      waited = 0;
      while (blocked < 20 && waited < 500) begin
        tick();
        waited++;
        if (source_valid == 2'b11 && source_ready == 2'b00 && dst_valid === 1'b1) blocked++;
        else blocked = 0;
      end
      if (blocked < 20) fail("the sources never stalled behind a full staging buffer");
    end
    core_reset(6);
    watchdog_pause = 1'b0;
    dst_mode = DST_HIGH;
    op = make_op(WIDEN, 1, 0, 1, 1, 1, 2, 0, 1, 2, 64, 64, 32'h200);
    enqueue(op);
    wait_idle();
    if (!edge_last_dst.exists(op.serial)) fail("operation after the stalled reset did not complete");

    // AXI side while the core is in reset
    $display("pzu_tb: register access during a long core reset");
    op_hold = 1'b1;
    op = make_op(NARROW, 0, 1, 0, 1, 1, 1, 0, 1, 2, 64, 64, 32'h300);
    rst_n = 1'b0;
    tick(4);
    enqueue(op);
    tick(8);
    read_expect(ADDR_CONTROL, 32'h80, OKAY, "CONTROL in core reset");
    read_expect(ADDR_REVISION, 32'h1, OKAY, "REVISION in core reset");
    read_expect(ADDR_STATUS, 32'h0, SLVERR, "STATUS in core reset");
    read_expect(ADDR_FAULT, 32'h0, SLVERR, "FAULT in core reset");
    read_expect(ADDR_STALL_SRCA, 32'h0, SLVERR, "STALL_SRCA in core reset");
    read_expect(ADDR_STALL_HALF, 32'h0, SLVERR, "STALL_HALF in core reset");
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, SLVERR, "STATUS in core reset");
    write_expect(ADDR_STALL_DST, 32'h0, 4'hF, SLVERR, "STALL_DST in core reset");
    write_control(8'h40);
    read_expect(ADDR_CONTROL, 32'h40, OKAY, "CONTROL written in core reset");
    drop_traffic();
    op_hold = 1'b0;
    tick(2);
    rst_n = 1'b1;
    tick(12);
    stall_count = '{0, 0, 0};
    read_expect(ADDR_CONTROL, 32'h40, OKAY, "CONTROL after core reset");
    read_expect(ADDR_STATUS, 32'h0, OKAY, "STATUS after core reset");
    read_expect(ADDR_FAULT, 32'h0, OKAY, "FAULT after core reset");
    read_expect(ADDR_STALL_SRCA, 32'h0, OKAY, "STALL_SRCA after a reset with source A valid");
    read_expect(ADDR_STALL_SRCB, 32'h0, OKAY, "STALL_SRCB after a reset with source B valid");
    expected_status = '0;
    expected_fault = '0;
    op = make_op(7, 0, 0, 0, 1, 1, 1, 0, 1, 2, 8, 8, 32'h301);
    enqueue(op);
    op = random_legal_op(2, 8);
    enqueue(op);
    wait_idle();
    check_status_fault("after the long core reset");
    write_control(8'h00);
  endtask

  // AXI reset in mid-transaction and mid-traffic
  task automatic run_reset_axi();
    op_t op;
    axi_request_t request;
    axi_result_t result;
    int id, id_after;
    longint release_edge;

    write_control(8'h40);
    source_gap_percent = '{10, 10};
    dst_mode = DST_RANDOM;
    op = make_op(6, 0, 0, 0, 1, 1, 1, 0, 1, 2, 8, 8, 32'h400);
    enqueue(op);
    for (int i = 0; i < 24; i++) begin
      op = random_legal_op(3, 16);
      enqueue(op);
    end

    // write with only the address taken
    $display("pzu_tb: AXI reset between the address and data of a write");
    request = axi_plain();
    request.do_write = 1'b1;
    request.write_addr = ADDR_CONTROL;
    request.write_data = 32'h55;
    request.w_delay = 40;
    id = axi_submit(request);
    while (!(axi_active && aw_done)) tick();
    tick(2);
    axi_rst_n = 1'b0;
    tick(6);
    request = axi_plain();
    request.do_read = 1'b1;
    request.read_addr = ADDR_CONTROL;
    id_after = axi_submit(request);
    tick(2);
    axi_rst_n = 1'b1;
    release_edge = cycle;
    axi_wait(id_after, result);
    if (!axi_results[id].aborted) fail("write was not cut by the AXI reset");
    if (result.rresp !== OKAY || result.rdata !== 32'h0) fail($sformatf("CONTROL after AXI reset reads %h/%b", result.rdata, result.rresp));
    if (result.ar_edge > release_edge + 12) fail($sformatf("first read after AXI reset taken %0d cycles after release", result.ar_edge - release_edge));
    control_shadow = '0;

    // write waiting for its response
    $display("pzu_tb: AXI reset with a write response waiting");
    request = axi_plain();
    request.do_write = 1'b1;
    request.write_addr = ADDR_CONTROL;
    request.write_data = 32'h22;
    request.b_delay = 40;
    id = axi_submit(request);
    while (!(axi_active && aw_done && w_done && axi_bvalid === 1'b1)) tick();
    tick(3);
    axi_reset(4);
    request = axi_plain();
    request.do_write = 1'b1;
    request.write_addr = ADDR_CONTROL;
    request.write_data = 32'h40;
    axi_run(request, result);
    if (!axi_results[id].aborted) fail("write response was not cut by the AXI reset");
    if (result.bresp !== OKAY) fail("first write after AXI reset not answered OKAY");
    control_shadow = 8'h40;
    read_expect(ADDR_CONTROL, 32'h40, OKAY, "CONTROL written after AXI reset");

    // read waiting for its response
    $display("pzu_tb: AXI reset with a read response waiting");
    request = axi_plain();
    request.do_read = 1'b1;
    request.read_addr = ADDR_STATUS;
    request.r_delay = 40;
    id = axi_submit(request);
    while (!(axi_active && ar_done && axi_rvalid === 1'b1)) tick();
    tick(1);
    axi_reset(5);
    read_expect(ADDR_CONTROL, 32'h0, OKAY, "CONTROL after the third AXI reset");
    control_shadow = '0;
    if (!axi_results[id].aborted) fail("read response was not cut by the AXI reset");

    // the core has kept going
    if (traffic_idle()) fail("traffic ended before the AXI resets; the test no longer overlaps them");
    wait_idle();
    if (ops_completed < 24) fail("operations lost across the AXI resets");
    check_status_fault("core registers across AXI resets");
  endtask

  // both resets at their minimum length, at every cycle of a STATUS write
  task automatic run_reset_min();
    op_t op;
    axi_request_t request;
    axi_result_t result;
    int id;
    longint start, assert_edge, later;
    logic [31:0] data;
    logic [1:0] resp;
    string mode_name[3] = '{"core", "AXI", "both"};

    for (int mode = 0; mode < 3; mode++) begin
      for (int phase = 0; phase < 12; phase++) begin
        bit hit_core, hit_axi;
        hit_core = mode != 1;
        hit_axi = mode != 0;

        // STATUS with both bits set
        write_control(8'h80);
        op = make_op(7, 0, 0, 0, 1, 1, 1, 0, 1, 2, 4, 4, 32'h500 + phase);
        enqueue(op);
        wait_idle();
        read_expect(ADDR_STATUS, 32'h3, OKAY, "STATUS before the reset");

        // clear ILLEGAL and reset at the chosen phase
        request = axi_plain();
        request.do_write = 1'b1;
        request.write_addr = ADDR_STATUS;
        request.write_data = 32'h1;
        id = axi_submit(request);
        while (axi_started <= id) tick();
        start = cycle;
        while (cycle < start + phase) tick();
        assert_edge = cycle + 1;
        if (hit_core) rst_n = 1'b0;
        if (hit_axi) axi_rst_n = 1'b0;
        for (int t = 0; t < 8; t++) begin
          tick();
          if (t == 3) rst_n = 1'b1;
        end
        axi_rst_n = 1'b1;
        axi_wait(id, result);
        tick(12);

        // old or new value, never a partial or repeated action
        later = result.aw_edge > result.w_edge ? result.aw_edge : result.w_edge;
        axi_read(ADDR_STATUS, data, resp);
        if (resp !== OKAY) fail($sformatf("%s reset at phase %0d: STATUS read answered %b", mode_name[mode], phase, resp));
        if (hit_core) begin
          if (data !== 32'h0) fail($sformatf("core reset at phase %0d: STATUS %h, expected 0", phase, data));
        end else if (!result.aborted || (result.aw_edge >= 0 && result.w_edge >= 0 && later < assert_edge)) begin
          if (data !== 32'h2) fail($sformatf("AXI reset at phase %0d after the write was taken: STATUS %h, expected 2", phase, data));
        end else if (data !== 32'h2 && data !== 32'h3) begin
          fail($sformatf("AXI reset at phase %0d: STATUS %h, expected the old 3 or the new 2", phase, data));
        end
        read_expect(ADDR_CONTROL, hit_axi ? 32'h0 : 32'h80, OKAY, $sformatf("%s reset at phase %0d: CONTROL", mode_name[mode], phase));
        control_shadow = hit_axi ? 8'h00 : 8'h80;
        $display("pzu_tb: %s reset at phase %0d of a STATUS write: STATUS %h, write %s", mode_name[mode], phase, data,
                 result.aborted ? "cut" : $sformatf("answered %b", result.bresp));

        // ports work again and no stale write acts later
        write_control(8'h80);
        op = make_op(7, 0, 0, 0, 1, 1, 1, 0, 1, 2, 4, 4, 32'h600 + phase);
        enqueue(op);
        op = random_legal_op(1, 4);
        enqueue(op);
        wait_idle(20);
        read_expect(ADDR_STATUS, 32'h3, OKAY, $sformatf("%s reset at phase %0d: STATUS after a new event", mode_name[mode], phase));
        clear_status();
      end
    end
    write_control(8'h00);
  endtask

  // counters against the bench's own count
  task automatic check_counters(string what);
    $display("pzu_tb: %s: stalls A %0d, B %0d, destination %0d", what, stall_count[0], stall_count[1], stall_count[2]);
    read_expect(ADDR_STALL_SRCA, 32'(stall_count[0]), OKAY, {what, ", STALL_SRCA"});
    read_expect(ADDR_STALL_SRCB, 32'(stall_count[1]), OKAY, {what, ", STALL_SRCB"});
    read_expect(ADDR_STALL_DST, 32'(stall_count[2]), OKAY, {what, ", STALL_DST"});
  endtask

  task automatic clear_counters();
    write_expect(ADDR_STALL_SRCA, 32'h0, 4'h0, OKAY, "STALL_SRCA clear");
    write_expect(ADDR_STALL_SRCB, 32'h1234, 4'h1, OKAY, "STALL_SRCB clear");
    write_expect(ADDR_STALL_DST, 32'hFFFF_FFFF, 4'hF, OKAY, "STALL_DST clear");
    write_expect(ADDR_STALL_HALF, 32'h0, 4'h8, OKAY, "STALL_HALF clear");
    stall_count = '{0, 0, 0};
  endtask

  // Push an operation and an AXI request at cycles a fixed distance apart. The request is pushed in a cycle whose
  // next edge is an axi_clk edge, so its channels are presented at that edge and sampled one axi_clk edge later.
  task automatic schedule_pair(inout op_t op, input axi_request_t request, input int op_offset,
                               output axi_result_t result);
    int request_cycle, op_cycle, id;
    request_cycle = int'(cycle) + 40;
    if (axi_clk == ((request_cycle - int'(cycle)) % 2 == 0)) request_cycle++;
    op_cycle = request_cycle + op_offset;
    id = -1;
    while (id < 0 || op.serial < 0) begin
      if (int'(cycle) == op_cycle) enqueue(op);
      if (int'(cycle) == request_cycle) id = axi_submit(request);
      tick();
    end
    axi_wait(id, result);
    wait_idle();
  endtask

  // Find how many edges after its acceptance an illegal operation sets STATUS, as a read sees it.
  task automatic measure_status_latency(output int latency);
    int lowest_set, highest_clear;
    lowest_set = 1000;
    highest_clear = -1000;
    for (int offset = -12; offset <= 4; offset++) begin
      op_t op;
      axi_request_t request;
      axi_result_t result;
      longint distance;
      clear_status();
      wait_idle();
      op = make_op(7, 0, 0, 0, 1, 1, 1, 0, 1, 2, 8, 8, 32'h700 + offset);
      request = axi_plain();
      request.do_read = 1'b1;
      request.read_addr = ADDR_STATUS;
      schedule_pair(op, request, offset, result);
      distance = result.ar_edge + 2 - edge_accept[op.serial];
      if (result.rdata[0]) begin
        if (distance < lowest_set) lowest_set = int'(distance);
      end else begin
        if (distance > highest_clear) highest_clear = int'(distance);
      end
    end
    if (lowest_set != highest_clear + 1) begin
      fail($sformatf("STATUS set by an illegal operation is not seen at a fixed distance (set from %0d, clear up to %0d)",
                     lowest_set, highest_clear));
    end
    latency = lowest_set - 1;
    $display("pzu_tb: an illegal operation accepted at edge A sets STATUS at edge A+%0d", latency);
  endtask

  // A write-1-to-clear of STATUS against an illegal operation near the edge the write acts on.
  task automatic run_w1c_race();
    int latency;
    bit [2:0] placed;
    measure_status_latency(latency);
    placed = '0;
    for (int delta = -2; delta <= 2; delta++) begin
      op_t op;
      axi_request_t request;
      axi_result_t result;
      longint write_edge, actual;
      logic [31:0] data;
      logic [1:0] resp;

      // The write acts at request cycle + 4 and the operation is accepted two edges after its push.
      clear_status();
      wait_idle();
      op = make_op(7, 0, 0, 0, 1, 1, 1, 0, 1, 2, 8, 8, 32'h800 + delta + 2);
      request = axi_plain();
      request.do_write = 1'b1;
      request.write_addr = ADDR_STATUS;
      request.write_data = 32'h1;
      schedule_pair(op, request, 2 + delta - latency, result);
      write_edge = (result.aw_edge > result.w_edge ? result.aw_edge : result.w_edge) + 1;
      actual = edge_accept[op.serial] + latency - write_edge;
      axi_read(ADDR_STATUS, data, resp);
      if (actual >= -1 && actual <= 1) placed[actual + 1] = 1'b1;
      $display("pzu_tb: W1C of STATUS acting at edge W with the event at W%s%0d: STATUS %h",
               actual < 0 ? "-" : "+", actual < 0 ? -actual : actual, data);
      if (data[0] !== (actual >= 0)) begin
        fail($sformatf("W1C of STATUS with the event at W%0d: ILLEGAL reads %b", actual, data[0]));
      end
    end
    if (placed != 3'b111) fail($sformatf("W1C race did not place the event on both edges of the write (%b)", placed));
  endtask

  // register map
  task automatic run_regs();
    op_t op;
    axi_request_t request;
    axi_result_t result;
    logic [11:0] unmapped[8] = '{12'h020, 12'h024, 12'h03C, 12'h100, 12'h104, 12'h800, 12'h808, 12'hFFC};

    // reset values
    $display("pzu_tb: reset values");
    read_expect(ADDR_REVISION, 32'h1, OKAY, "REVISION");
    read_expect(ADDR_CONTROL, 32'h0, OKAY, "CONTROL reset value");
    read_expect(ADDR_STATUS, 32'h0, OKAY, "STATUS reset value");
    read_expect(ADDR_FAULT, 32'h0, OKAY, "FAULT reset value");
    read_expect(ADDR_STALL_SRCA, 32'h0, OKAY, "STALL_SRCA reset value");
    read_expect(ADDR_STALL_SRCB, 32'h0, OKAY, "STALL_SRCB reset value");
    read_expect(ADDR_STALL_DST, 32'h0, OKAY, "STALL_DST reset value");
    read_expect(ADDR_STALL_HALF, 32'h0, OKAY, "STALL_HALF reset value");

    // read-only registers and strobes
    $display("pzu_tb: CONTROL strobes and read-only registers");
    write_expect(ADDR_REVISION, 32'hFFFF_FFFF, 4'hF, OKAY, "REVISION write");
    read_expect(ADDR_REVISION, 32'h1, OKAY, "REVISION after a write");
    write_expect(ADDR_FAULT, 32'hFFFF_FFFF, 4'hF, OKAY, "FAULT write");
    read_expect(ADDR_FAULT, 32'h0, OKAY, "FAULT after a write");
    write_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 4'hF, OKAY, "CONTROL all ones");
    read_expect(ADDR_CONTROL, 32'hFF, OKAY, "CONTROL all ones");
    write_expect(ADDR_CONTROL, 32'h0, 4'hE, OKAY, "CONTROL without strobe 0");
    read_expect(ADDR_CONTROL, 32'hFF, OKAY, "CONTROL without strobe 0");
    write_expect(ADDR_CONTROL, 32'hFF00_00A5, 4'h1, OKAY, "CONTROL strobe 0 only");
    read_expect(ADDR_CONTROL, 32'hA5, OKAY, "CONTROL strobe 0 only");
    write_expect(12'h007, 32'h3C, 4'hF, OKAY, "CONTROL at 0x007");
    read_expect(12'h006, 32'h3C, OKAY, "CONTROL at 0x006");
    read_expect(ADDR_CONTROL, 32'h3C, OKAY, "CONTROL after the write to 0x007");
    write_control(8'h00);

    // unmapped addresses
    $display("pzu_tb: unmapped addresses");
    foreach (unmapped[i]) begin
      write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR, "unmapped write");
      read_expect(unmapped[i], 32'h0, SLVERR, "unmapped read");
    end
    read_expect(ADDR_CONTROL, 32'h0, OKAY, "CONTROL after unmapped writes");
    read_expect(ADDR_STATUS, 32'h0, OKAY, "STATUS after unmapped writes");

    // channel order and back-pressure on the responses
    $display("pzu_tb: address and data in either order");
    request = axi_plain();
    request.do_write = 1'b1;
    request.write_addr = ADDR_CONTROL;
    request.write_data = 32'h11;
    request.w_delay = 3;
    request.b_delay = 2;
    axi_run(request, result);
    if (result.bresp !== OKAY) fail("write with W after AW not answered OKAY");
    read_expect(ADDR_CONTROL, 32'h11, OKAY, "CONTROL written AW before W");
    request.write_data = 32'h22;
    request.w_delay = 0;
    request.aw_delay = 3;
    request.b_delay = 0;
    axi_run(request, result);
    if (result.bresp !== OKAY) fail("write with AW after W not answered OKAY");
    request = axi_plain();
    request.do_read = 1'b1;
    request.read_addr = ADDR_CONTROL;
    request.r_delay = 3;
    axi_run(request, result);
    if (result.rdata !== 32'h22 || result.rresp !== OKAY) fail("CONTROL written W before AW, read with rready late");
    write_control(8'h00);

    // STATUS and FAULT
    $display("pzu_tb: STATUS and FAULT");
    op = make_op(6, 1, 1, 0, 1, 1, 1, 3, 4, 5, 20, 12, 32'h900);
    enqueue(op);
    wait_idle();
    check_status_fault("reserved kind");
    write_control(8'h01);
    op = make_op(NARROW, 0, 1, 0, 1, 1, 1, 7, 8, 9, 64, 64, 32'h901);
    enqueue(op);
    wait_idle();
    check_status_fault("disabled NARROW");
    write_expect(ADDR_STATUS, 32'h2, 4'hF, OKAY, "STATUS clear DISABLED");
    expected_status[1] = 1'b0;
    check_status_fault("DISABLED cleared");
    write_expect(ADDR_STATUS, 32'h3, 4'hE, OKAY, "STATUS clear without strobe 0");
    write_expect(ADDR_STATUS, 32'hFFFF_FFFC, 4'hF, OKAY, "STATUS upper bits");
    check_status_fault("STATUS writes that clear nothing");
    write_expect(ADDR_STATUS, 32'h1, 4'h1, OKAY, "STATUS clear ILLEGAL");
    expected_status[0] = 1'b0;
    check_status_fault("ILLEGAL cleared");
    write_control(8'h00);

    // stall counters
    $display("pzu_tb: stall counters");
    clear_counters();
    check_counters("after clear");
    read_expect(ADDR_STALL_HALF, 32'h0, OKAY, "STALL_HALF after clear");
    op_hold = 1'b1;
    op = make_op(NARROW, 1, 2, 1, 1, 1, 1, 0, 1, 2, 40, 40, 32'h902);
    enqueue(op);
    tick(37);
    op_hold = 1'b0;
    wait_idle();
    check_counters("sources presented before their operation");
    dst_mode = DST_RANDOM;
    source_gap_percent = '{30, 30};
    for (int i = 0; i < 4; i++) begin
      op = random_legal_op(2, 8);
      enqueue(op);
    end
    wait_idle();
    dst_mode = DST_HIGH;
    source_gap_percent = '{0, 0};
    check_counters("random traffic");
    if (stall_count[2] == 0) fail("random traffic never stalled the destination");

    // each counter clears on its own write
    write_expect(ADDR_STALL_DST, 32'h0, 4'h0, OKAY, "STALL_DST clear without strobes");
    stall_count[2] = 0;
    check_counters("STALL_DST cleared");
    clear_counters();
    check_counters("all cleared");

    // STALL_HALF with and without contention
    op = make_op(NARROW, 0, 1, 0, 1, 1, 1, 0, 1, 2, 256, 256, 32'h903);
    enqueue(op);
    wait_idle();
    read_expect(ADDR_STALL_HALF, 32'h0, OKAY, "STALL_HALF with one operation");
    dst_mode = DST_LOW;
    for (int i = 0; i < 3; i++) begin
      op = make_op(NARROW, 0, 1, 0, 1, 1, 1, 0, 1, 2 + i, 256, 256, 32'h904 + i);
      enqueue(op);
    end
    tick(200);
    dst_mode = DST_HIGH;
    wait_idle();
    begin
      logic [31:0] data;
      logic [1:0] resp;
      axi_read(ADDR_STALL_HALF, data, resp);
      $display("pzu_tb: STALL_HALF %0d after 200 cycles with the destination stalled", data);
      if (resp !== OKAY || data < 120 || data > 230) fail($sformatf("STALL_HALF %0d, expected about 180", data));
    end
    clear_counters();

    // read and write of one register at the same edge
    $display("pzu_tb: read and write of one register at the same edge");
    write_control(8'h12);
    request = axi_plain();
    request.do_write = 1'b1;
    request.do_read = 1'b1;
    request.write_addr = ADDR_CONTROL;
    request.read_addr = ADDR_CONTROL;
    request.write_data = 32'h34;
    axi_run(request, result);
    if (result.ar_edge != result.aw_edge || result.ar_edge != result.w_edge) fail("same-edge CONTROL handshakes did not meet");
    if (result.rdata !== 32'h12) fail($sformatf("CONTROL read at the edge of its write gave %h, expected the old 12", result.rdata));
    read_expect(ADDR_CONTROL, 32'h34, OKAY, "CONTROL after the same-edge write");
    write_control(8'h00);
    op = make_op(7, 0, 0, 0, 1, 1, 1, 0, 1, 2, 8, 8, 32'h905);
    enqueue(op);
    wait_idle();
    request.write_addr = ADDR_STATUS;
    request.read_addr = ADDR_STATUS;
    request.write_data = 32'h1;
    axi_run(request, result);
    if (result.ar_edge != result.aw_edge || result.ar_edge != result.w_edge) fail("same-edge STATUS handshakes did not meet");
    if (result.rdata !== 32'h0) fail($sformatf("STATUS read at the edge of its clear gave %h, expected the new 0", result.rdata));
    expected_status = '0;
    dst_mode = DST_TOGGLE;
    op = random_legal_op(2, 8);
    enqueue(op);
    wait_idle();
    dst_mode = DST_HIGH;
    request.write_addr = ADDR_STALL_DST;
    request.read_addr = ADDR_STALL_DST;
    axi_run(request, result);
    if (result.rdata !== 32'h0) fail($sformatf("STALL_DST read at the edge of its clear gave %h, expected 0", result.rdata));
    stall_count = '{0, 0, 0};
    clear_counters();

    // R9
    $display("pzu_tb: W1C of STATUS against status events");
    run_w1c_race();
  endtask

  // test selection
  int seed = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B1);
    if (random_state == 0) random_state = 32'h1;
    for (int i = 0; i < 256; i++) begin
      regfile_seen[i] = '0;
      regfile_expected[i] = '0;
    end
    $display("pzu_tb: test %s seed %0d, clk period %0.3f ns, %0d lanes", test_name, seed, period_ns, LANES);

    // both resets at power-up
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    tick(6);
    reset_acted = 1'b1;
    tick(4);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    tick(10);
    regfile_valid = 1'b1;

    case (test_name)
      "workload": run_workload();
      "widths": begin
        source_gap_percent = '{25, 25};
        dst_mode = DST_TOGGLE;
        run_case("widths");
        run_largest_ops();
      end
      "random": begin
        source_gap_percent = '{30, 20};
        op_gap_percent = 20;
        dst_mode = DST_RANDOM;
        run_case("random");
        run_random_ops(200);
      end
      "unzip": begin
        source_gap_percent = '{15, 15};
        run_case("unzip");
      end
      "overlap": run_case("overlap");
      "illegal": run_illegal();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "reset_min": run_reset_min();
      "regs": run_regs();
      default: fail({"unknown test ", test_name});
    endcase

    wait_idle();
    if (error_count == 0) begin
      $display("pzu_tb: %s done at cycle %0d, %0d operations completed", test_name, cycle, ops_completed);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $fatal(1, "pzu_tb failed");
    end
  end

  // overall time limit
  initial begin
    #(2_000_000.0);
    fail("time limit reached");
    $fatal(1, "pzu_tb time limit");
  end

endmodule
