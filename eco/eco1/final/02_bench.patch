diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -63,7 +63,7 @@
       "+test=widths +seed=1",
       "+test=random +seed=2",
       "+test=unzip +then=overlap",
-      "+test=illegal",
+      "+test=illegal +then=fault",
       "+test=reset_core",
       "+test=reset_axi",
       "+test=regs +then=reset_min",
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -572,6 +572,42 @@
     return ops
 
 
+# FAULT record
+
+def fault_cases():
+    """Illegal operations whose fault words all differ, and two legal ones that CONTROL can disable."""
+    rng = random.Random(77)
+    base = dict(grp_a=1, grp_b=1, grp_d=1, vs_a=0, vs_b=1, vd=2, cnt_a=20, cnt_b=12)
+
+    # no source beats first, so that several can be accepted at consecutive edges
+    examples = [
+        (NARROW, 16, 8, {"cnt_a": 0, "cnt_b": 0, "vd": 3}, 1 << 0),
+        (7, 8, 8, {"cnt_a": 0, "cnt_b": 0, "vd": 17}, (1 << 0) | (1 << 7)),
+        (WIDEN, 16, 16, {"cnt_a": 0, "cnt_b": 0, "vd": 0}, (1 << 0) | (1 << 5) | (1 << 6)),
+        (ZIP, 32, 32, {"cnt_a": 0, "cnt_b": 0, "grp_b": 9, "vs_b": 3, "vd": 25}, (1 << 0) | (1 << 2)),
+        (UNZIP_EVEN, 8, 8, {"cnt_a": 0, "cnt_b": 0, "vs_b": 31, "grp_b": 2, "vd": 30}, (1 << 0) | (1 << 3)),
+        (6, 32, 16, {"cnt_a": 0, "cnt_b": 0, "vd": 12}, (1 << 0) | (1 << 7)),
+        (NARROW, 16, 8, {"cnt_a": 300, "vd": 7}, 1 << 1),
+        (WIDEN, 32, 64, {"cnt_a": 60, "cnt_b": 20, "vd": 21}, 1 << 4),
+        (6, 64, 8, {"cnt_b": 3, "vd": 14}, 1 << 7),
+        (ZIP, 8, 16, {"vd": 11}, 1 << 0),
+        (UNZIP_ODD, 32, 16, {"vd": 19}, 1 << 6),
+        (ZIP, 16, 16, {"cnt_b": 20, "vd": 6}, 0),
+        (UNZIP_EVEN, 16, 32, {"vd": 27}, 0),
+    ]
+
+    ops = []
+    for kind, s, d, change, expect in examples:
+        op = new_op(rng, kind, s, d, **{**base, **change})
+        if reasons(op) != expect:
+            raise RuntimeError(f"{op.name()} gives reasons {reasons(op):#x}, not {expect:#x}")
+        ops.append(op)
+    words = {(op.kind, op.vd, reasons(op)) for op in ops}
+    if len(words) != len(ops):
+        raise RuntimeError("two fault cases give the same fault word")
+    return ops
+
+
 # Output
 
 def write_lines(path, lines, digits=64):
@@ -615,7 +651,7 @@
     for name, build in (("workload", workload_cases), ("widths", widths_cases), ("unzip", unzip_cases),
                         ("illegal", illegal_cases), ("overlap", overlap_cases), ("random", random_cases),
                         ("fxp_round", fxp_round_cases), ("fxp_sat", fxp_sat_cases), ("fxp_status", fxp_status_cases),
-                        ("fxp_workload", fxp_workload_cases), ("fxp_mixed", fxp_mixed_cases)):
+                        ("fxp_workload", fxp_workload_cases), ("fxp_mixed", fxp_mixed_cases), ("fault", fault_cases)):
         print(f"generating {name}.hex")
         write_cases(name, build())
     print("cases written")
diff -ruN a/tb/pzu_tb.sv b/tb/pzu_tb.sv
--- a/tb/pzu_tb.sv
+++ b/tb/pzu_tb.sv
@@ -11,6 +11,7 @@
   localparam int MAX_ERRORS = 10;
   localparam int CASE_LINES = 4096;
   localparam int DATA_LINES = 16384;
+  localparam int FAULT_RESET_CYCLES = 4;
 
   localparam int DST_HIGH = 0;
   localparam int DST_TOGGLE = 1;
@@ -981,6 +982,7 @@
   task automatic clear_status();
     write_expect(ADDR_STATUS, 32'h7, 4'hF, OKAY, "STATUS clear");
     expected_status = '0;
+    expected_fault[31] = 1'b0;
   endtask
 
   task automatic check_status_fault(string what);
@@ -1069,7 +1071,8 @@
     end else begin
       expected_status[0] = expected_status[0] | (op.reasons[7:0] != '0);
       expected_status[1] = expected_status[1] | op.reasons[8];
-      expected_fault = fault_word(op);
+      // FAULT keeps the first illegal operation since the last clear of VALID
+      if (!expected_fault[31]) expected_fault = fault_word(op);
     end
   endtask
 
@@ -1640,7 +1643,7 @@
     enqueue(op);
     tick(8);
     read_expect(ADDR_CONTROL, 32'h80, OKAY, "CONTROL in core reset");
-    read_expect(ADDR_REVISION, 32'h2, OKAY, "REVISION in core reset");
+    read_expect(ADDR_REVISION, REVISION_VALUE, OKAY, "REVISION in core reset");
     read_expect(ADDR_STATUS, 32'h0, SLVERR, "STATUS in core reset");
     read_expect(ADDR_FAULT, 32'h0, SLVERR, "FAULT in core reset");
     read_expect(ADDR_STALL_SRCA, 32'h0, SLVERR, "STALL_SRCA in core reset");
@@ -1799,6 +1802,7 @@
         fail($sformatf("STATUS clear of 5 with A = P - %0d: STATUS reads %h/%b, expected 2", lead, data, resp));
       end
       expected_status = 3'b010;
+      expected_fault[31] = 1'b0;
       control_shadow = '0;
     end
     clear_status();
@@ -1859,6 +1863,12 @@
         end else if (data !== 32'h2 && data !== 32'h3) begin
           fail($sformatf("AXI reset at phase %0d: STATUS %h, expected the old 3 or the new 2", phase, data));
         end
+
+        // FAULT.VALID falls with STATUS.ILLEGAL, and a core reset clears the whole record
+        expected_fault = fault_word(op);
+        expected_fault[31] = data[0];
+        if (hit_core) expected_fault = '0;
+        read_expect(ADDR_FAULT, expected_fault, OKAY, $sformatf("%s reset at phase %0d: FAULT", mode_name[mode], phase));
         read_expect(ADDR_CONTROL, hit_axi ? 32'h0 : 32'h80, OKAY, $sformatf("%s reset at phase %0d: CONTROL", mode_name[mode], phase));
         control_shadow = hit_axi ? 8'h00 : 8'h80;
         $display("pzu_tb: %s reset at phase %0d of a STATUS write: STATUS %h, write %s", mode_name[mode], phase, data,
@@ -1868,10 +1878,12 @@
         write_control(8'h80);
         op = make_op(7, 0, 0, 0, 1, 1, 1, 0, 1, 2, 4, 4, 32'h600 + phase);
         enqueue(op);
+        expected_fault = fault_word(op);
         op = random_legal_op(1, 4);
         enqueue(op);
         wait_idle(20);
         read_expect(ADDR_STATUS, {29'b0, expected_status}, OKAY, $sformatf("%s reset at phase %0d: STATUS after a new event", mode_name[mode], phase));
+        read_expect(ADDR_FAULT, expected_fault, OKAY, $sformatf("%s reset at phase %0d: FAULT after a new event", mode_name[mode], phase));
         clear_status();
       end
     end
@@ -1976,6 +1988,12 @@
       if (data[0] !== (actual >= 0)) begin
         fail($sformatf("W1C of STATUS with the event at W%0d: ILLEGAL reads %b", actual, data[0]));
       end
+
+      // The operation loads FAULT in every case, and only a write acting after its event clears VALID.
+      expected_status = {2'b00, actual >= 0};
+      expected_fault = fault_word(op);
+      expected_fault[31] = actual >= 0;
+      read_expect(ADDR_FAULT, expected_fault, OKAY, $sformatf("W1C of STATUS with the event at W%0d, FAULT", actual));
     end
     if (placed != 3'b111) fail($sformatf("W1C race did not place the event on both edges of the write (%b)", placed));
   endtask
@@ -1989,7 +2007,7 @@
 
     // reset values
     $display("pzu_tb: reset values");
-    read_expect(ADDR_REVISION, 32'h2, OKAY, "REVISION");
+    read_expect(ADDR_REVISION, REVISION_VALUE, OKAY, "REVISION");
     read_expect(ADDR_CONTROL, 32'h0, OKAY, "CONTROL reset value");
     read_expect(ADDR_STATUS, 32'h0, OKAY, "STATUS reset value");
     read_expect(ADDR_FAULT, 32'h0, OKAY, "FAULT reset value");
@@ -2001,7 +2019,7 @@
     // read-only registers and strobes
     $display("pzu_tb: CONTROL strobes and read-only registers");
     write_expect(ADDR_REVISION, 32'hFFFF_FFFF, 4'hF, OKAY, "REVISION write");
-    read_expect(ADDR_REVISION, 32'h2, OKAY, "REVISION after a write");
+    read_expect(ADDR_REVISION, REVISION_VALUE, OKAY, "REVISION after a write");
     write_expect(ADDR_FAULT, 32'hFFFF_FFFF, 4'hF, OKAY, "FAULT write");
     read_expect(ADDR_FAULT, 32'h0, OKAY, "FAULT after a write");
     write_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 4'hF, OKAY, "CONTROL all ones");
@@ -2068,6 +2086,7 @@
     check_status_fault("STATUS writes that clear nothing");
     write_expect(ADDR_STATUS, 32'h1, 4'h1, OKAY, "STATUS clear ILLEGAL");
     expected_status[0] = 1'b0;
+    expected_fault[31] = 1'b0;
     check_status_fault("ILLEGAL cleared");
     write_control(8'h00);
 
@@ -2148,6 +2167,7 @@
     if (result.ar_edge != result.aw_edge || result.ar_edge != result.w_edge) fail("same-edge STATUS handshakes did not meet");
     if (result.rdata !== 32'h0) fail($sformatf("STATUS read at the edge of its clear gave %h, expected the new 0", result.rdata));
     expected_status = '0;
+    expected_fault[31] = 1'b0;
     dst_mode = DST_TOGGLE;
     op = random_legal_op(2, 8);
     enqueue(op);
@@ -2316,6 +2336,7 @@
     wait_idle();
     check_status_fault("SATURATED set");
     write_expect(ADDR_STATUS, 32'h3, 4'hF, OKAY, "STATUS clear of ILLEGAL and DISABLED");
+    expected_fault[31] = 1'b0;
     write_expect(ADDR_STATUS, 32'h4, 4'hE, OKAY, "STATUS clear without strobe 0");
     check_status_fault("SATURATED after writes that leave it");
 
@@ -2430,13 +2451,288 @@
     check_regfile("fxp_mixed.hex with gaps");
   endtask
 
+  // Run a STATUS write whose handshakes fall at a planned edge A, with an operation accepted at A + accept_offset
+  // or a core reset whose pin is first sampled low at A + reset_offset, and hold the plan against the edges seen.
+  task automatic planned_status_write(input logic [31:0] data, input bit with_op, inout op_t op,
+                                      input int accept_offset, input bit with_reset, input int reset_offset,
+                                      output axi_result_t result, output longint write_a);
+    axi_request_t request;
+    int request_cycle, push_cycle, low_cycle, high_cycle, id, flushes;
+    longint later;
+
+    request = axi_plain();
+    request.do_write = 1'b1;
+    request.write_addr = ADDR_STATUS;
+    request.write_data = data;
+
+    // The request is pushed in a cycle whose next edge is an axi_clk edge, so the idle slave takes it one axi_clk
+    // edge later.
+    request_cycle = int'(cycle) + 16;
+    if (axi_clk == ((request_cycle - int'(cycle)) % 2 == 0)) request_cycle++;
+    write_a = longint'(request_cycle + 3);
+
+    // An operation pushed in cycle c is accepted at edge c + 2, and a pin driven in cycle c is sampled at edge c + 1.
+    push_cycle = int'(write_a) + accept_offset - 2;
+    low_cycle = int'(write_a) + reset_offset - 1;
+    high_cycle = low_cycle + FAULT_RESET_CYCLES;
+    flushes = core_flush_count;
+    id = -1;
+    while (id < 0 || (with_op && op.serial < 0) || (with_reset && int'(cycle) <= high_cycle)) begin
+      if (with_op && int'(cycle) == push_cycle) enqueue(op);
+      if (int'(cycle) == request_cycle) id = axi_submit(request);
+      if (with_reset && int'(cycle) == low_cycle) rst_n = 1'b0;
+      if (with_reset && int'(cycle) == high_cycle) rst_n = 1'b1;
+      tick();
+    end
+    axi_wait(id, result);
+    wait_idle();
+
+    // check the plan
+    later = result.aw_edge > result.w_edge ? result.aw_edge : result.w_edge;
+    if (later != write_a) begin
+      fail($sformatf("STATUS write planned for edge %0d, its handshakes fell at %0d and %0d", write_a,
+                     result.aw_edge, result.w_edge));
+    end
+    if (with_op && (!edge_accept.exists(op.serial) || edge_accept[op.serial] != write_a + accept_offset)) begin
+      fail($sformatf("operation planned for acceptance at edge A%s%0d was not accepted there (%s)",
+                     accept_offset < 0 ? "-" : "+", accept_offset < 0 ? -accept_offset : accept_offset, describe(op)));
+    end
+    if (with_reset && core_flush_count == flushes) fail("the bench saw no core reset flush");
+  endtask
+
+  // FAULT after a clear of VALID at edge W and an illegal operation's event edge at W + delta
+  function automatic logic [31:0] fault_after_race(logic [31:0] earlier, op_t op, int delta);
+    logic [31:0] word;
+    word = delta >= 0 || !earlier[31] ? fault_word(op) : earlier;
+    word[31] = delta >= 0;
+    return word;
+  endfunction
+
+  // Clear STATUS.ILLEGAL with a write that acts at core edge W = A + 1, while the event edge of an illegal
+  // operation, the third edge after its acceptance, falls at W + delta.
+  task automatic fault_race(bit valid_before, op_t old_op, op_t op, int delta);
+    axi_result_t result;
+    longint write_a;
+    logic [31:0] earlier;
+    string what;
+
+    clear_status();
+    if (valid_before) begin
+      decode(old_op, control_shadow);
+      enqueue(old_op);
+      wait_idle();
+    end
+    earlier = expected_fault;
+    decode(op, control_shadow);
+    planned_status_write(32'h1, 1'b1, op, delta - 2, 1'b0, 0, result, write_a);
+    what = $sformatf("ILLEGAL cleared at W with the event at W%s%0d and VALID %0d before", delta < 0 ? "-" : "+",
+                     delta < 0 ? -delta : delta, valid_before);
+    if (result.bresp !== OKAY) fail($sformatf("%s: the write answered %b", what, result.bresp));
+    if (edge_accept.exists(op.serial) && edge_accept[op.serial] + 3 - (write_a + 1) != longint'(delta)) begin
+      fail($sformatf("%s: the event edge fell at W%0d", what, edge_accept[op.serial] + 3 - (write_a + 1)));
+    end
+    expected_status[0] = delta >= 0 && op.reasons[7:0] != '0;
+    expected_fault = fault_after_race(earlier, op, delta);
+    $display("pzu_tb: %s: FAULT %h expected", what, expected_fault);
+    check_status_fault(what);
+  endtask
+
+  // FAULT keeps the first illegal operation, and a write of 1 to STATUS.ILLEGAL frees it for the next one
+  task automatic run_fault();
+    op_t ops[$];
+    op_t empty[$];
+    op_t busy[$];
+    op_t legal[$];
+    op_t op;
+    op_t unused;
+    axi_result_t result;
+    longint write_a;
+    int first, next;
+    logic [7:0] disable_kind;
+    int reset_offsets[6] = '{-6, -5, -2, -1, 0, 1};
+
+    ops = case_ops;
+    foreach (ops[i]) begin
+      if (ops[i].legal) legal.push_back(ops[i]);
+      else if (ops[i].beats_a == 0 && ops[i].beats_b == 0) empty.push_back(ops[i]);
+      else busy.push_back(ops[i]);
+      for (int j = 0; j < i; j++) begin
+        if (fault_word(ops[i]) == fault_word(ops[j])) fail($sformatf("fault.hex lines %0d and %0d give one fault word",
+                                                                     j + 1, i + 1));
+      end
+    end
+    if (empty.size() < 4 || busy.size() < 4 || legal.size() < 1) begin
+      fail($sformatf("fault.hex holds %0d illegal operations without source beats, %0d with them and %0d legal ones",
+                     empty.size(), busy.size(), legal.size()));
+      return;
+    end
+    disable_kind = 8'd1 << legal[0].kind;
+
+    // revision and metal level
+    read_expect(ADDR_REVISION, REVISION_VALUE, OKAY, "REVISION");
+    read_expect(12'h003, REVISION_VALUE, OKAY, "REVISION at 0x003");
+    check_status_fault("after reset");
+
+    // two illegal operations at consecutive event edges, then a third between legal ones
+    $display("pzu_tb: two illegal operations in a row");
+    first = serial_next;
+    op = empty[0];
+    decode(op, control_shadow);
+    enqueue(op);
+    op = empty[1];
+    decode(op, control_shadow);
+    enqueue(op);
+    wait_idle();
+    if (!edge_accept.exists(first + 1) || edge_accept[first + 1] != edge_accept[first] + 1) begin
+      fail("the two illegal operations without source beats were not accepted at consecutive edges");
+    end
+    check_status_fault("two illegal operations in a row");
+    op = random_legal_op(2, 4);
+    enqueue(op);
+    op = busy[0];
+    decode(op, control_shadow);
+    enqueue(op);
+    op = random_legal_op(2, 4);
+    enqueue(op);
+    wait_idle();
+    check_status_fault("a third illegal operation between legal ones");
+
+    // The clear drops VALID and keeps the fields, and the next illegal operation loads FAULT.
+    $display("pzu_tb: STATUS.ILLEGAL clear, then an illegal operation");
+    write_expect(ADDR_STATUS, 32'h1, 4'h1, OKAY, "STATUS clear of ILLEGAL");
+    expected_status[0] = 1'b0;
+    expected_fault[31] = 1'b0;
+    check_status_fault("ILLEGAL cleared");
+    op = busy[1];
+    decode(op, control_shadow);
+    enqueue(op);
+    wait_idle();
+    check_status_fault("an illegal operation after the clear");
+
+    // writes that leave FAULT
+    $display("pzu_tb: writes that leave FAULT");
+    write_control(disable_kind);
+    op = legal[0];
+    decode(op, control_shadow);
+    if (op.reasons != 9'h100) fail($sformatf("disabled operation derived with reasons %h", op.reasons));
+    enqueue(op);
+    wait_idle();
+    check_status_fault("a disabled operation after an illegal one");
+    write_expect(ADDR_STATUS, 32'h2, 4'hF, OKAY, "STATUS clear of DISABLED");
+    expected_status[1] = 1'b0;
+    check_status_fault("DISABLED cleared alone");
+    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'hE, OKAY, "STATUS write without strobe 0");
+    write_expect(ADDR_STATUS, 32'hFFFF_FFFE, 4'hF, OKAY, "STATUS write of 1 to every bit but ILLEGAL");
+    write_expect(ADDR_FAULT, 32'h0, 4'hF, OKAY, "FAULT write");
+    write_expect(ADDR_STALL_SRCA, 32'h1, 4'hF, OKAY, "STALL_SRCA clear");
+    write_control(8'h01);
+    write_control(8'h00);
+    check_status_fault("writes that leave FAULT");
+    op = busy[2];
+    decode(op, control_shadow);
+    enqueue(op);
+    wait_idle();
+    check_status_fault("a later illegal operation");
+
+    // a disabled operation loads FAULT like an illegal one
+    $display("pzu_tb: a disabled operation, then an illegal one");
+    clear_status();
+    write_control(disable_kind);
+    op = legal[0];
+    decode(op, control_shadow);
+    enqueue(op);
+    op = empty[2];
+    decode(op, control_shadow);
+    enqueue(op);
+    wait_idle();
+    check_status_fault("a disabled operation, then an illegal one");
+    write_expect(ADDR_STATUS, 32'h2, 4'hF, OKAY, "STATUS clear of DISABLED");
+    expected_status[1] = 1'b0;
+    op = empty[3];
+    decode(op, control_shadow);
+    enqueue(op);
+    wait_idle();
+    check_status_fault("an illegal operation after a clear of DISABLED alone");
+
+    // A write of 1 to ILLEGAL frees FAULT also when only DISABLED is set.
+    clear_status();
+    op = legal[0];
+    decode(op, control_shadow);
+    enqueue(op);
+    wait_idle();
+    check_status_fault("a disabled operation alone");
+    write_expect(ADDR_STATUS, 32'h1, 4'hF, OKAY, "STATUS clear of ILLEGAL");
+    expected_fault[31] = 1'b0;
+    check_status_fault("ILLEGAL cleared after a disabled operation alone");
+    op = busy[3];
+    decode(op, control_shadow);
+    enqueue(op);
+    wait_idle();
+    check_status_fault("an illegal operation after the clear of ILLEGAL");
+    write_control(8'h00);
+
+    // clear and event edge two edges apart, one edge apart and at the same edge, with VALID 1 and 0 before
+    $display("pzu_tb: STATUS.ILLEGAL clear against an illegal operation's event edge");
+    next = 0;
+    for (int valid_before = 1; valid_before >= 0; valid_before--) begin
+      for (int delta = -2; delta <= 2; delta++) begin
+        fault_race(valid_before, empty[next % empty.size()], empty[(next + 1) % empty.size()], delta);
+        next++;
+      end
+    end
+
+    // a disabled operation sets no ILLEGAL, but loads FAULT at the edge of the clear
+    write_control(disable_kind);
+    for (int delta = -1; delta <= 1; delta++) begin
+      fault_race(1'b1, empty[next % empty.size()], legal[0], delta);
+      next++;
+    end
+    write_control(8'h00);
+
+    // STATUS.ILLEGAL clear against a core reset of the minimum length. The write answers SLVERR when the cycle that
+    // ends at A is in reset, from edge P + 2 to Q + 1, and the reset leaves FAULT clear in every case.
+    $display("pzu_tb: STATUS.ILLEGAL clear against a core reset");
+    foreach (reset_offsets[i]) begin
+      bit in_reset;
+      string what;
+      op = busy[i % busy.size()];
+      decode(op, control_shadow);
+      enqueue(op);
+      wait_idle();
+      what = $sformatf("reset pin first sampled low at A%s%0d", reset_offsets[i] < 0 ? "-" : "+",
+                       reset_offsets[i] < 0 ? -reset_offsets[i] : reset_offsets[i]);
+      check_status_fault({what, ", before"});
+      planned_status_write(32'h1, 1'b0, unused, 0, 1'b1, reset_offsets[i], result, write_a);
+      in_reset = reset_offsets[i] <= -2 && reset_offsets[i] >= -(FAULT_RESET_CYCLES + 1);
+      $display("pzu_tb: STATUS.ILLEGAL clear with the %s: answered %b", what, result.bresp);
+      if (result.bresp !== (in_reset ? SLVERR : OKAY)) begin
+        fail($sformatf("STATUS clear with the %s answered %b, expected %b", what, result.bresp,
+                       in_reset ? SLVERR : OKAY));
+      end
+      check_status_fault({what, ", after"});
+
+      // the first illegal operation after the reset loads FAULT, the next one leaves it
+      op = empty[i % empty.size()];
+      decode(op, control_shadow);
+      enqueue(op);
+      op = empty[(i + 1) % empty.size()];
+      decode(op, control_shadow);
+      enqueue(op);
+      wait_idle();
+      check_status_fault({what, ", two illegal operations after the reset"});
+    end
+    clear_status();
+    check_status_fault("fault end");
+  endtask
+
   // test selection
   int seed = 0;
   op_t case_ops[$];
 
   // Each test waits in a process of its own, which keeps every compiled process of the bench small.
-  string test_names[15] = '{"workload", "widths", "random", "unzip", "overlap", "illegal", "reset_core", "reset_axi",
-                            "reset_min", "regs", "fxp_round", "fxp_sat", "fxp_status", "fxp_workload", "fxp_mixed"};
+  string test_names[16] = '{"workload", "widths", "random", "unzip", "overlap", "illegal", "reset_core", "reset_axi",
+                            "reset_min", "regs", "fxp_round", "fxp_sat", "fxp_status", "fxp_workload", "fxp_mixed",
+                            "fault"};
   int active_test = 0;
   bit test_done = 1'b0;
 
@@ -2475,6 +2771,7 @@
   initial begin wait (active_test == 13); run_fxp_status(); test_done = 1'b1; end
   initial begin wait (active_test == 14); run_fxp_workload(); test_done = 1'b1; end
   initial begin wait (active_test == 15); run_fxp_mixed(); test_done = 1'b1; end
+  initial begin wait (active_test == 16); run_fault(); test_done = 1'b1; end
 
   task automatic run_test(string name);
     test_name = name;
diff -ruN a/tb/pzu_tb_pkg.sv b/tb/pzu_tb_pkg.sv
--- a/tb/pzu_tb_pkg.sv
+++ b/tb/pzu_tb_pkg.sv
@@ -20,6 +20,9 @@
   localparam logic [11:0] ADDR_STALL_DST = 12'h018;
   localparam logic [11:0] ADDR_STALL_HALF = 12'h01C;
 
+  // revision 2 at metal level 1
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;
+
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -117,6 +117,10 @@
 fxp_mixed      54          54     1,437          every base kind and width pair with a non-zero op_shamt, then
                                                  NARROW_FXP and NARROW in turn, 8 of two 8-register groups and 16
                                                  of one register
+fault.hex      13          2      30             illegal operations whose fault words all differ, each reason bit
+                                                 0 to 7 among them, six without source beats to be taken at
+                                                 consecutive edges, and two legal operations that CONTROL
+                                                 disables for a fault of reason bit 8 alone
 =============  ==========  =====  =============  ==================================================================
 
 The fxp files end in ``.hex``, and those marked table have a ``_data.hex`` beside them.
diff -ruN a/tests/cases/fault.hex b/tests/cases/fault.hex
--- a/tests/cases/fault.hex
+++ b/tests/cases/fault.hex
@@ -0,0 +1,14 @@
+000000000000000000000000000000000000000000000000000000000000000d
+00000000000000000000000000000001000000019419883520000000c2011118
+000000000000000000000000000000810000000256ae7de1c000000442011107
+00000000000000000000000000000061000000023d516dd24000000002011151
+00000000000000000000000000000005000000031bc1c99ac0000006460191aa
+0000000000000000000000000000000900000000f03f531d20000007be01210b
+0000000000000000000000000000008100000001a3ca9a3f800000030201116e
+00000000000000000000000000000002000040509c428d81200c0961c2011110
+0000000000000000000000000000001000008026cc46be35401401e5420111e1
+000000000000000000000000000000800000401e9e6fd7bf600300a382011136
+0000000000000000000000000000000100004008f8ca86cc400c00a2c2011142
+00000000000000000000000000000040000040143f6c6016600c00a4c2011164
+0000000000000000000000001a231e000400400e6e4c3b37801400a182011152
+00000000000000000000000008611e00020040086af8e418800c00a6c2011193
