diff -ruN a/tb/pzu_macro_clock_check.sv b/tb/pzu_macro_clock_check.sv
--- a/tb/pzu_macro_clock_check.sv
+++ b/tb/pzu_macro_clock_check.sv
@@ -0,0 +1,98 @@
+// Staging macro clock check
+
+`timescale 1ns/1ps
+
+package pzu_macro_clock_phase;
+  realtime first_edge = -1.0;
+  string first_pin;
+endpackage
+
+module pzu_macro_clock_check (
+  input logic wclk,
+  input logic wen_in,
+  input logic rclk,
+  input logic ren_in
+);
+
+  localparam int ARMING_CYCLES = 8;
+  localparam real PHASE_TOLERANCE = 0.01;
+  localparam int REPORTS = 4;
+
+  real period_ns = 0.0;
+  string place;
+  realtime write_last = -1.0;
+  logic wen_last = 1'b0;
+  int reports = 0;
+
+  initial place = $sformatf("%m");
+
+  function automatic void report(string message);
+    if (reports < REPORTS) begin
+      $display("BENCH FAIL: %s: %s at %0.3f ns", place, message, $realtime);
+      $error("macro clock check failed");
+    end
+    reports++;
+  endfunction
+
+  // Take the core clock period from the run
+  // The macro sees no core clock, so the period and the phase of the first edge stand in for it.
+  initial begin
+    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
+      report("no +period_ns for the macro clock check");
+    end
+  end
+
+  // Judge edges from the eighth core cycle on
+  // Every run resets the core from time 0, and until the reset clears the enables the gates may pass any edge.
+  function automatic bit armed();
+    return period_ns > 0.0 && $realtime >= ARMING_CYCLES * period_ns;
+  endfunction
+
+  // Check that an edge comes a whole number of cycles after the first judged edge
+  // The first edge after arming, of any macro pin, sets the phase for all of them, so the message names both.
+  function automatic void check_phase(string pin);
+    real cycles;
+    if (pzu_macro_clock_phase::first_edge < 0.0) begin
+      pzu_macro_clock_phase::first_edge = $realtime;
+      pzu_macro_clock_phase::first_pin = {place, " ", pin};
+    end
+    cycles = ($realtime - pzu_macro_clock_phase::first_edge) / period_ns;
+    if (cycles - $floor(cycles + 0.5) > PHASE_TOLERANCE || $floor(cycles + 0.5) - cycles > PHASE_TOLERANCE) begin
+      report($sformatf("%s edge off the phase of the first judged edge (%s at %0.3f ns)", pin,
+                       pzu_macro_clock_phase::first_pin, pzu_macro_clock_phase::first_edge));
+    end
+  endfunction
+
+  // Pass write edges in write cycles and the cycle after each
+  always @(posedge wclk) begin
+    if (armed()) begin
+      check_phase("write clock");
+      if (wen_last && $realtime - write_last > 1.5 * period_ns) begin
+        report("no write clock edge in the cycle after a write");
+      end
+      if (wen_in !== 1'b1 && !(wen_last && $realtime - write_last < 1.5 * period_ns)) begin
+        report("write clock edge without a write in this cycle or the last");
+      end
+    end
+    write_last = $realtime;
+    wen_last = wen_in === 1'b1;
+  end
+
+  // Pass read edges in read cycles only
+  always @(posedge rclk) begin
+    if (armed()) begin
+      check_phase("read clock");
+      if (ren_in !== 1'b1) begin
+        report("read clock edge without a read");
+      end
+    end
+  end
+
+endmodule
+
+bind fakeregfile_64x64 pzu_macro_clock_check u_clock_check (
+  .wclk(wclk),
+  .wen_in(wen_in),
+  .rclk(rclk),
+  .ren_in(ren_in)
+);
