Bench of the speed grade at 1,500 MHz. One stage is added in the ingress, so the
testbench expects every first destination beat one cycle later, at 11 cycles, or 12
where beat 0 needs a second beat of a source or both first WIDEN passes at 16 lanes.
REVISION is expected to read 0x0000_0103. The model, the cases, their notes and every other
check are those of final_lp.

diff --git a/tb/pzu_tb_pkg.sv b/tb/pzu_tb_pkg.sv
--- a/tb/pzu_tb_pkg.sv
+++ b/tb/pzu_tb_pkg.sv
@@ -20,8 +20,8 @@ package pzu_tb_pkg;
   localparam logic [11:0] ADDR_STALL_DST = 12'h018;
   localparam logic [11:0] ADDR_STALL_HALF = 12'h01C;
 
-  // revision 2 at metal level 1
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;
+  // revision 3 at metal level 1
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0103;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -180,7 +180,7 @@ package pzu_tb_pkg;
     need_b = last_byte >= nab ? (last_byte - nab) / 8 + 1 : 0;
   endfunction
 
-  // Cycles from E0 to the first destination beat without contention, with the ingress stage. A beat 0
+  // Cycles from E0 to the first destination beat without contention, with both ingress stages. A beat 0
   // that waits for a second beat of either source leaves one cycle later. So does a WIDEN beat 0 that
   // needs both sources at 16 lanes, because each WIDEN pass takes every lane and the two first passes
   // are written one after the other.
@@ -188,9 +188,9 @@ package pzu_tb_pkg;
     int need_a, need_b, per_beat;
     beat_needs(op, 0, need_a, need_b);
     per_beat = slots_per_beat(op);
-    if (need_a > per_beat || need_b > per_beat) return 11;
-    if (op.kind == 3'd1 && per_beat >= pzu_pkg::LANES && need_a > 0 && need_b > 0) return 11;
-    return 10;
+    if (need_a > per_beat || need_b > per_beat) return 12;
+    if (op.kind == 3'd1 && per_beat >= pzu_pkg::LANES && need_a > 0 && need_b > 0) return 12;
+    return 11;
   endfunction
 
   // NARROW_FXP element: x / 2^shamt rounded half to even, then saturated to D bits
