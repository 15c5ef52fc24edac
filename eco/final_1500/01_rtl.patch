RTL of the speed grade at 1,500 MHz (REVISION 0x0000_0103), on the power-recovery sources.
The ingress stage is split in two ahead of the landing FIFO: the port registers with the lane shift and the
limit tests, then the increment, saturation and unzip parity pick into a hold register, which the registered
ready counts as a fourth place. The first destination beat leaves one cycle later, and the clamp flags and
STATUS.SATURATED keep their cycles. Other long paths are retimed within their stages in the sequencer, operation
decoder, gather control, egress and core registers, and the design file's clocks are 666 and 1,332 ps.

diff --git a/design.json b/design.json
index efec817..bb1934b 100644
--- a/design.json
+++ b/design.json
@@ -27,13 +27,13 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 0.741,
-      "target_ns": 0.741
+      "period_ns": 0.666,
+      "target_ns": 0.666
     },
     {
       "port": "axi_clk",
-      "period_ns": 1.482,
-      "target_ns": 1.482
+      "period_ns": 1.332,
+      "target_ns": 1.332
     }
   ],
   "reset": {
diff --git a/rtl/pzu.sv b/rtl/pzu.sv
index 7abb0b5..617400e 100644
--- a/rtl/pzu.sv
+++ b/rtl/pzu.sv
@@ -89,6 +89,7 @@ module pzu (
   logic [63:0] beat_be;
   logic [7:0] beat_idx;
   logic credit_return;
+  logic dst_stall;
 
   logic ev_illegal;
   logic ev_disabled;
@@ -241,7 +242,8 @@ module pzu (
     .dst_data(dst_data),
     .dst_be(dst_be),
     .dst_idx(dst_idx),
-    .credit_return(credit_return)
+    .credit_return(credit_return),
+    .dst_stall(dst_stall)
   );
 
   // Register block
@@ -297,8 +299,7 @@ module pzu (
     .srca_ready(srca_ready),
     .srcb_valid(srcb_valid),
     .srcb_ready(srcb_ready),
-    .dst_valid(dst_valid),
-    .dst_ready(dst_ready)
+    .dst_stall(dst_stall)
   );
 
 endmodule
diff --git a/rtl/pzu_core_regs.sv b/rtl/pzu_core_regs.sv
index e4e35b5..24ceb0f 100644
--- a/rtl/pzu_core_regs.sv
+++ b/rtl/pzu_core_regs.sv
@@ -22,8 +22,7 @@ module pzu_core_regs (
   input  logic srca_ready,
   input  logic srcb_valid,
   input  logic srcb_ready,
-  input  logic dst_valid,
-  input  logic dst_ready
+  input  logic dst_stall
 );
 
   localparam logic [2:0] INDEX_STATUS = 3'd2;
@@ -39,7 +38,8 @@ module pzu_core_regs (
   logic fault_clock;
   logic fault_valid;
   logic [16:0] fault_record;
-  logic [COUNTERS-1:0] stall;
+  logic [1:0] source_stall;
+  logic half_stall;
   logic [COUNTERS-1:0] stall_seen;
   logic [COUNTERS-1:0] counter_clear;
   logic [COUNTERS-1:0] counter_clock;
@@ -98,22 +98,24 @@ module pzu_core_regs (
   end
 
   // Count stall cycles
-  assign stall[0] = srca_valid & ~srca_ready;
-  assign stall[1] = srcb_valid & ~srcb_ready;
-  assign stall[2] = dst_valid & ~dst_ready;
-  assign stall[3] = stall_half;
-
-  // The valid and ready ports land here first, so every counter runs one edge behind its stall.
+  // The valid and ready ports land in a register first, so every counter runs one edge behind its stall. The
+  // destination stall is registered in the egress beside its port, because dst_ready has too little of the cycle
+  // left to reach this block.
   always_ff @(posedge clk) begin
     if (rst) begin
-      stall_seen <= '0;
+      source_stall <= 2'b00;
+      half_stall <= 1'b0;
     end else begin
-      stall_seen <= stall;
+      source_stall <= {srcb_valid & ~srcb_ready, srca_valid & ~srca_ready};
+      half_stall <= stall_half;
     end
   end
 
+  assign stall_seen = {half_stall, dst_stall, source_stall};
+
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
     logic [31:0] count;
+    logic [23:0] upper_next;
 
     assign counter_clear[i] = write_edge & (write_index == 3'(4 + i));
 
@@ -124,16 +126,26 @@ module pzu_core_regs (
       .gated_clock(counter_clock[i])
     );
 
+    // Count in two parts, with the upper part's increment ready an edge ahead
+    // The upper 24 bits change at most once in 256 counting edges, so an increment taken at the edge before the
+    // carry is always current, also after a clear.
     always_ff @(posedge counter_clock[i]) begin
       if (rst) begin
         count <= 32'd0;
       end else if (counter_clear[i]) begin
         count <= 32'd0;
       end else begin
-        count <= count + 32'd1;
+        count[7:0] <= count[7:0] + 8'd1;
+        if (count[7:0] == 8'hff) begin
+          count[31:8] <= upper_next;
+        end
       end
     end
 
+    always_ff @(posedge counter_clock[i]) begin
+      upper_next <= count[31:8] + 24'd1;
+    end
+
     assign counter_value[i] = count;
   end
 
diff --git a/rtl/pzu_egress.sv b/rtl/pzu_egress.sv
index c65a443..fbeb7bf 100644
--- a/rtl/pzu_egress.sv
+++ b/rtl/pzu_egress.sv
@@ -16,7 +16,8 @@ module pzu_egress (
   output logic [63:0] dst_be,
   output logic [7:0] dst_idx,
 
-  output logic credit_return
+  output logic credit_return,
+  output logic dst_stall
 );
 
   localparam int STORE_ENTRIES = pzu_pkg::OUT_ENTRIES - 1;
@@ -31,13 +32,25 @@ module pzu_egress (
   beat_t store [STORE_ENTRIES];
   logic [STORE_ENTRIES-1:0] store_clock;
   logic [2:0] store_count;
+  logic [2:0] count_base;
+  logic store_any;
   logic [2:0] write_slot;
-  logic [2:0] read_slot;
+  logic [2:0] write_base;
+  logic [STORE_ENTRIES-1:0] read_hot;
+  logic [STORE_ENTRIES-1:0] read_base;
+  logic [STORE_ENTRIES-1:0] read_after;
+  logic [STORE_ENTRIES:0] head_pick;
+  logic [STORE_ENTRIES:0] pick_advance;
+  logic [STORE_ENTRIES:0] pick_wait;
+  logic any_advance;
+  logic any_wait;
+  logic took;
+  logic kept;
   logic head_valid;
   logic head_clock;
   logic advance;
-  logic take_store;
   logic keep_incoming;
+  beat_t head_next;
 
   // Take the merged beat from the channels
   assign incoming.data = part_data;
@@ -48,10 +61,24 @@ module pzu_egress (
   assign dst_valid = head_valid & ~rst;
   assign credit_return = dst_valid & dst_ready;
 
-  // dst_ready frees the head in the same cycle; everything it steers is a load enable or a pointer.
+  // Apply the last cycle's moves to the pointers
+  // dst_ready arrives late, so the pointers and the count take each move one cycle later from two flags, and
+  // only the head, the head valid, the store's fill and those flags depend on the port in the same cycle.
+  assign read_hot = took ? {read_base[STORE_ENTRIES-2:0], read_base[STORE_ENTRIES-1]} : read_base;
+  assign write_slot = !kept ? write_base : (write_base == 3'(STORE_ENTRIES - 1)) ? 3'd0 : write_base + 3'd1;
+  assign store_count = count_base + {2'd0, kept} - {2'd0, took};
+
+  // dst_ready frees the head in the same cycle; everything it steers is a load enable or a flag.
   assign advance = ~head_valid | dst_ready;
-  assign take_store = store_count != 3'd0;
-  assign keep_incoming = beat_valid & (take_store | ~advance);
+  assign keep_incoming = beat_valid & (store_any | ~advance);
+
+  // Choose the next head's source for both outcomes of dst_ready
+  // Bit STORE_ENTRIES picks the incoming beat, the others a store entry.
+  assign read_after = {read_hot[STORE_ENTRIES-2:0], read_hot[STORE_ENTRIES-1]};
+  assign any_advance = store_any & (beat_valid | (store_count != 3'd1));
+  assign any_wait = store_any | beat_valid;
+  assign pick_advance = any_advance ? {1'b0, store_any ? read_after : read_hot} : {1'b1, STORE_ENTRIES'(0)};
+  assign pick_wait = any_wait ? {1'b0, read_hot} : {1'b1, STORE_ENTRIES'(0)};
 
   // Write every arriving beat into the next free entry
   // The entry counts only when the beat does not go straight to the head.
@@ -80,32 +107,45 @@ module pzu_egress (
     .gated_clock(head_clock)
   );
 
-  always_ff @(posedge head_clock) begin
-    if (take_store) begin
-      {dst_data, dst_be, dst_idx} <= store[read_slot];
-    end else begin
-      {dst_data, dst_be, dst_idx} <= incoming;
+  // The head select is a registered one-hot choice, so that it needs no decode.
+  always_comb begin
+    head_next = incoming & {$bits(beat_t){head_pick[STORE_ENTRIES]}};
+    for (int i = 0; i < STORE_ENTRIES; i++) begin
+      head_next = head_next | (store[i] & {$bits(beat_t){head_pick[i]}});
     end
   end
 
-  // Advance the pointers
+  always_ff @(posedge head_clock) begin
+    {dst_data, dst_be, dst_idx} <= head_next;
+  end
+
+  // Record the moves and advance the pointers
   always_ff @(posedge clk) begin
     if (rst) begin
       head_valid <= 1'b0;
-      store_count <= 3'd0;
-      write_slot <= 3'd0;
-      read_slot <= 3'd0;
+      dst_stall <= 1'b0;
+      store_any <= 1'b0;
+      head_pick <= {1'b1, STORE_ENTRIES'(0)};
+      took <= 1'b0;
+      kept <= 1'b0;
+      count_base <= 3'd0;
+      write_base <= 3'd0;
+      read_base <= STORE_ENTRIES'(1);
     end else begin
       if (advance) begin
-        head_valid <= take_store | beat_valid;
-      end
-      if (keep_incoming) begin
-        write_slot <= (write_slot == 3'(STORE_ENTRIES - 1)) ? 3'd0 : write_slot + 3'd1;
-      end
-      if (advance & take_store) begin
-        read_slot <= (read_slot == 3'(STORE_ENTRIES - 1)) ? 3'd0 : read_slot + 3'd1;
+        head_valid <= store_any | beat_valid;
+        store_any <= any_advance;
+        head_pick <= pick_advance;
+      end else begin
+        store_any <= any_wait;
+        head_pick <= pick_wait;
       end
-      store_count <= store_count + {2'd0, keep_incoming} - {2'd0, advance & take_store};
+      dst_stall <= dst_valid & ~dst_ready;
+      took <= advance & store_any;
+      kept <= keep_incoming;
+      count_base <= store_count;
+      write_base <= write_slot;
+      read_base <= read_hot;
     end
   end
 
diff --git a/rtl/pzu_fxp_lane.sv b/rtl/pzu_fxp_lane.sv
index d7779e5..659d23e 100644
--- a/rtl/pzu_fxp_lane.sv
+++ b/rtl/pzu_fxp_lane.sv
@@ -3,6 +3,8 @@
 module pzu_fxp_lane #(
   parameter int LANE = 0
 ) (
+  input  logic hold_clock,
+
   input  logic [63:0] x,
   input  logic [5:0] shift,
   input  logic sign,
@@ -11,8 +13,9 @@ module pzu_fxp_lane #(
   input  logic sel64,
   input  logic [63:0] fill_mask,
   input  logic [63:0] sticky_mask,
-  input  logic round_enable,
+
   input  logic [31:0] element_valid,
+  output logic [63:0] passed,
   output logic [63:0] data,
   output logic clamp
 );
@@ -47,18 +50,33 @@ module pzu_fxp_lane #(
   logic [64:0] widened;
   logic [64:0] shifted;
   logic [3:0] fill;
-  logic [63:0] q;
+  logic [63:0] q_next;
   logic [3:0] chunk_sticky;
+  logic any_shift;
   logic [7:0] low7_ones;
   logic [7:0] low7_zero;
-  logic [7:0] ones;
+  logic [7:0] ones_next;
   logic [7:0] zeros;
+  logic [3:0] round16_next;
+  logic [1:0] round32_next;
+  logic round64_next;
+  logic [3:0][2:0] flags16_next;
+  logic [1:0][2:0] flags32_next;
+  logic [2:0] flags64_next;
+
+  logic [63:0] q;
+  logic [7:0] top;
+  logic sign_held;
+  logic sel16_held;
+  logic sel32_held;
+  logic sel64_held;
   logic [3:0] round16;
   logic [1:0] round32;
   logic round64;
-  logic [3:0][2:0] flags16;
-  logic [1:0][2:0] flags32;
-  logic [2:0] flags64;
+  logic [3:0][1:0] flags16;
+  logic [1:0][1:0] flags32;
+  logic [1:0] flags64;
+  logic [6:0] ones;
   logic [6:0] carry_in;
   logic [55:0] sum;
   logic [6:0] max_byte;
@@ -70,13 +88,14 @@ module pzu_fxp_lane #(
   // guard, and the bit that the shift brings from beyond the element's top is replaced by the element's fill.
   assign widened = {x, 1'b0};
   assign shifted = widened >> shift;
+  assign any_shift = |shift;
 
   for (genvar c = 0; c < 4; c++) begin : g_fill
     assign fill[c] = sign & (sel64 ? x[63] : sel32 ? x[32*(c/2) + 31] : x[16*c + 15]);
   end
 
   for (genvar p = 0; p < 64; p++) begin : g_q
-    assign q[p] = fill_mask[p] ? fill[p/16] : shifted[p];
+    assign q_next[p] = fill_mask[p] ? fill[p/16] : shifted[p];
   end
 
   // Collect the bits below each guard, chunk by chunk
@@ -86,13 +105,13 @@ module pzu_fxp_lane #(
 
   // Find all-ones and all-zero bytes of the result positions (q[8b+1] to q[8b+8])
   for (genvar b = 0; b < 8; b++) begin : g_byte
-    assign low7_ones[b] = &q[8*b + 1 +: 7];
-    assign low7_zero[b] = ~|q[8*b + 1 +: 7];
+    assign low7_ones[b] = &q_next[8*b + 1 +: 7];
+    assign low7_zero[b] = ~|q_next[8*b + 1 +: 7];
     if (b < 7) begin : g_full
-      assign ones[b] = low7_ones[b] & q[8*b + 8];
-      assign zeros[b] = low7_zero[b] & ~q[8*b + 8];
+      assign ones_next[b] = low7_ones[b] & q_next[8*b + 8];
+      assign zeros[b] = low7_zero[b] & ~q_next[8*b + 8];
     end else begin : g_top
-      assign ones[b] = low7_ones[b];
+      assign ones_next[b] = low7_ones[b];
       assign zeros[b] = low7_zero[b];
     end
   end
@@ -101,34 +120,70 @@ module pzu_fxp_lane #(
   // Result bits q[16e+1] to q[16e+8], upper bits q[16e+9] to q[16e+15]; the element's own top bit is its fill
   // once shifted, and unshifted it only matters to an unsigned element.
   for (genvar e = 0; e < 4; e++) begin : g_element16
-    assign round16[e] = round_enable & q[16*e] & (chunk_sticky[e] | q[16*e + 1]);
-    assign flags16[e] = limit(sign, fill[e], low7_ones[2*e + 1], low7_zero[2*e + 1], q[16*e + 8],
-                              low7_ones[2*e], |shift | ~x[16*e + 15], round16[e]);
+    assign round16_next[e] = any_shift & q_next[16*e] & (chunk_sticky[e] | q_next[16*e + 1]);
+    assign flags16_next[e] = limit(sign, fill[e], low7_ones[2*e + 1], low7_zero[2*e + 1], q_next[16*e + 8],
+                                   low7_ones[2*e], any_shift | ~x[16*e + 15], round16_next[e]);
   end
 
   // Round and limit the 32-bit elements
   for (genvar e = 0; e < 2; e++) begin : g_element32
-    assign round32[e] = round_enable & q[32*e] & (chunk_sticky[2*e] | chunk_sticky[2*e + 1] | q[32*e + 1]);
-    assign flags32[e] = limit(sign, fill[2*e], ones[4*e + 2] & low7_ones[4*e + 3],
-                              zeros[4*e + 2] & low7_zero[4*e + 3], q[32*e + 16], ones[4*e] & low7_ones[4*e + 1],
-                              |shift | ~x[32*e + 31], round32[e]);
+    assign round32_next[e] = any_shift & q_next[32*e] &
+                             (chunk_sticky[2*e] | chunk_sticky[2*e + 1] | q_next[32*e + 1]);
+    assign flags32_next[e] = limit(sign, fill[2*e], ones_next[4*e + 2] & low7_ones[4*e + 3],
+                                   zeros[4*e + 2] & low7_zero[4*e + 3], q_next[32*e + 16],
+                                   ones_next[4*e] & low7_ones[4*e + 1], any_shift | ~x[32*e + 31], round32_next[e]);
   end
 
   // Round and limit the 64-bit element
-  assign round64 = round_enable & q[0] & ((|chunk_sticky) | q[1]);
-  assign flags64 = limit(sign, fill[0], (&ones[6:4]) & low7_ones[7], (&zeros[6:4]) & low7_zero[7], q[32],
-                         (&ones[2:0]) & low7_ones[3], |shift | ~x[63], round64);
+  assign round64_next = any_shift & q_next[0] & ((|chunk_sticky) | q_next[1]);
+  assign flags64_next = limit(sign, fill[0], (&ones_next[6:4]) & low7_ones[7], (&zeros[6:4]) & low7_zero[7],
+                              q_next[32], (&ones_next[2:0]) & low7_ones[3], any_shift | ~x[63], round64_next);
+
+  // Flag a clamped element of the operation
+  assign clamp = (sel16 && ((({flags16_next[3][2], flags16_next[2][2], flags16_next[1][2], flags16_next[0][2]}) &
+                             element_valid[4*LANE +: 4]) != '0)) ||
+                 (sel32 && ((({flags32_next[1][2], flags32_next[0][2]}) & element_valid[2*LANE +: 2]) != '0)) ||
+                 (sel64 && flags64_next[2] && element_valid[LANE]);
+
+  // Register the shifted lane with its rounding and limit decisions
+  // The increment and the saturation take the next cycle, because the shift and the rounding together do not
+  // fit one.
+  always_ff @(posedge hold_clock) begin
+    q <= q_next;
+    top <= x[63:56];
+    sign_held <= sign;
+    sel16_held <= sel16;
+    sel32_held <= sel32;
+    sel64_held <= sel64;
+    round16 <= round16_next;
+    round32 <= round32_next;
+    round64 <= round64_next;
+    for (int e = 0; e < 4; e++) begin
+      flags16[e] <= flags16_next[e][1:0];
+    end
+    for (int e = 0; e < 2; e++) begin
+      flags32[e] <= flags32_next[e][1:0];
+    end
+    flags64 <= flags64_next[1:0];
+  end
+
+  // Pass the unshifted lane on for the unzip pick
+  assign passed = {top, q[56:1]};
 
   // Increment the results, one carry chain per byte
   // Bytes outside the active results carry any value, since the width stage drops them; other kinds have no
   // carry, so their beats pass unchanged.
-  assign carry_in[0] = (sel16 & round16[0]) | (sel32 & round32[0]) | (sel64 & round64);
-  assign carry_in[1] = (sel32 & round32[0] & ones[0]) | (sel64 & round64 & ones[0]);
-  assign carry_in[2] = (sel16 & round16[1]) | (sel64 & round64 & ones[0] & ones[1]);
-  assign carry_in[3] = sel64 & round64 & ones[0] & ones[1] & ones[2];
-  assign carry_in[4] = (sel16 & round16[2]) | (sel32 & round32[1]);
-  assign carry_in[5] = sel32 & round32[1] & ones[4];
-  assign carry_in[6] = sel16 & round16[3];
+  for (genvar b = 0; b < 7; b++) begin : g_ones
+    assign ones[b] = &q[8*b + 1 +: 8];
+  end
+
+  assign carry_in[0] = (sel16_held & round16[0]) | (sel32_held & round32[0]) | (sel64_held & round64);
+  assign carry_in[1] = (sel32_held & round32[0] & ones[0]) | (sel64_held & round64 & ones[0]);
+  assign carry_in[2] = (sel16_held & round16[1]) | (sel64_held & round64 & ones[0] & ones[1]);
+  assign carry_in[3] = sel64_held & round64 & ones[0] & ones[1] & ones[2];
+  assign carry_in[4] = (sel16_held & round16[2]) | (sel32_held & round32[1]);
+  assign carry_in[5] = sel32_held & round32[1] & ones[4];
+  assign carry_in[6] = sel16_held & round16[3];
 
   for (genvar i = 0; i < 56; i++) begin : g_sum
     if (i % 8 == 0) begin : g_first
@@ -144,28 +199,23 @@ module pzu_fxp_lane #(
     localparam bit LOW32 = (8 * b) % 32 < 16;
     localparam bit LOW64 = 8 * b < 32;
 
-    assign max_byte[b] = (LOW16 & sel16 & flags16[b/2][0]) | (LOW32 & sel32 & flags32[b/4][0]) |
-                         (LOW64 & sel64 & flags64[0]);
-    assign under_byte[b] = (LOW16 & sel16 & flags16[b/2][1]) | (LOW32 & sel32 & flags32[b/4][1]) |
-                           (LOW64 & sel64 & flags64[1]);
-    assign msb_byte[b] = ((8 * b) % 16 == 0 && sel16) || ((8 * b) % 32 == 8 && sel32) || (b == 3 && sel64);
+    assign max_byte[b] = (LOW16 & sel16_held & flags16[b/2][0]) | (LOW32 & sel32_held & flags32[b/4][0]) |
+                         (LOW64 & sel64_held & flags64[0]);
+    assign under_byte[b] = (LOW16 & sel16_held & flags16[b/2][1]) | (LOW32 & sel32_held & flags32[b/4][1]) |
+                           (LOW64 & sel64_held & flags64[1]);
+    assign msb_byte[b] = ((8 * b) % 16 == 0 && sel16_held) || ((8 * b) % 32 == 8 && sel32_held) ||
+                         (b == 3 && sel64_held);
   end
 
   // Saturate into the low half of each element; the top byte passes, since no result lies there
   for (genvar i = 0; i < 64; i++) begin : g_data
     if (i >= 56) begin : g_pass
-      assign data[i] = x[i];
+      assign data[i] = top[i - 56];
     end else if (i % 8 == 7) begin : g_top
-      assign data[i] = max_byte[i/8] ? !(sign && msb_byte[i/8]) : under_byte[i/8] ? msb_byte[i/8] : sum[i];
+      assign data[i] = max_byte[i/8] ? !(sign_held && msb_byte[i/8]) : under_byte[i/8] ? msb_byte[i/8] : sum[i];
     end else begin : g_rest
       assign data[i] = max_byte[i/8] | (~under_byte[i/8] & sum[i]);
     end
   end
 
-  // Flag a clamped element of the operation
-  assign clamp = (sel16 && ((({flags16[3][2], flags16[2][2], flags16[1][2], flags16[0][2]}) &
-                             element_valid[4*LANE +: 4]) != '0)) ||
-                 (sel32 && ((({flags32[1][2], flags32[0][2]}) & element_valid[2*LANE +: 2]) != '0)) ||
-                 (sel64 && flags64[2] && element_valid[LANE]);
-
 endmodule
diff --git a/rtl/pzu_fxp_stage.sv b/rtl/pzu_fxp_stage.sv
index b91ca9a..cdac0f3 100644
--- a/rtl/pzu_fxp_stage.sv
+++ b/rtl/pzu_fxp_stage.sv
@@ -12,6 +12,7 @@ module pzu_fxp_stage
   input  logic [511:0] in_data,
   input  logic load,
   input  logic fresh,
+  input  logic advance,
 
   input  ingress_op_t [OP_QUEUE_DEPTH-1:0] queue_op,
   input  logic owe_valid,
@@ -48,10 +49,15 @@ module pzu_fxp_stage
   logic [LANE_COUNT-1:0] lane_sel16;
   logic [LANE_COUNT-1:0] lane_sel32;
   logic [LANE_COUNT-1:0] lane_sel64;
+  logic [7:0] pick;
 
   logic [63:0] fill_mask;
   logic [63:0] sticky_mask;
+  logic [LANE_COUNT-1:0] lane_hold_clock;
   logic [31:0] element_valid;
+  logic [LANE_COUNT-1:0][63:0] lane_data;
+  logic [511:0] passed;
+  logic [7:0][255:0] picked;
   logic [LANE_COUNT-1:0] lane_clamp;
 
   // Queue the operations that owe this source beats
@@ -108,6 +114,8 @@ module pzu_fxp_stage
     sel64 <= owner.fxp && (owner.sew_src == 2'd3);
     last <= owner_last;
     tail <= owner_tail;
+    pick <= '0;
+    pick[{owner.sew_src, SOURCE_B ? owner.parity_b : owner.parity_a}] <= owner.unzip;
   end
 
   // Register each lane's beat and shifter selects on a clock gate of its own
@@ -135,17 +143,17 @@ module pzu_fxp_stage
     end
   end
 
-  // Mark the positions that the shift fills and the bits below each guard, a cycle ahead
+  // Mark the positions that the shift fills and the bits below each guard
   // Position p of the shifted lane holds source bit p - 1 + shift of its element, so it is filled once that bit
   // lies beyond the element's top. A source bit below the guard's, shift - 1, counts towards the sticky bit.
-  always_ff @(posedge stage_clock) begin
+  always_comb begin
     for (int p = 0; p < 64; p++) begin
-      fill_mask[p] <= owner.fxp && (((owner.sew_src == 2'd1) && (7'(p % 16) + 7'(owner.shamt) > 7'd16)) ||
-                                    ((owner.sew_src == 2'd2) && (7'(p % 32) + 7'(owner.shamt) > 7'd32)) ||
-                                    ((owner.sew_src == 2'd3) && (7'(p) + 7'(owner.shamt) > 7'd64)));
-      sticky_mask[p] <= owner.fxp && (((owner.sew_src == 2'd1) && (7'(p % 16) + 7'd2 <= 7'(owner.shamt))) ||
-                                      ((owner.sew_src == 2'd2) && (7'(p % 32) + 7'd2 <= 7'(owner.shamt))) ||
-                                      ((owner.sew_src == 2'd3) && (7'(p) + 7'd2 <= 7'(owner.shamt))));
+      fill_mask[p] = (sel16 && (7'(p % 16) + 7'(shift) > 7'd16)) ||
+                     (sel32 && (7'(p % 32) + 7'(shift) > 7'd32)) ||
+                     (sel64 && (7'(p) + 7'(shift) > 7'd64));
+      sticky_mask[p] = (sel16 && (7'(p % 16) + 7'd2 <= 7'(shift))) ||
+                       (sel32 && (7'(p % 32) + 7'd2 <= 7'(shift))) ||
+                       (sel64 && (7'(p) + 7'd2 <= 7'(shift)));
     end
   end
 
@@ -154,11 +162,19 @@ module pzu_fxp_stage
     assign element_valid[e] = !last || (6'(e) < tail);
   end
 
-  // Convert each lane
+  // Shift and limit each lane, then round and saturate it a cycle later
   for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
+    pzu_clock_gate u_gate (
+      .clk(clk),
+      .enable(advance | rst),
+      .test_enable(scan_en),
+      .gated_clock(lane_hold_clock[lane])
+    );
+
     pzu_fxp_lane #(
       .LANE(lane)
     ) u_lane (
+      .hold_clock(lane_hold_clock[lane]),
       .x(source[lane*64 +: 64]),
       .shift(lane_shift[lane]),
       .sign(lane_sign[lane]),
@@ -167,13 +183,52 @@ module pzu_fxp_stage
       .sel64(lane_sel64[lane]),
       .fill_mask(fill_mask),
       .sticky_mask(sticky_mask),
-      .round_enable(|lane_shift[lane]),
       .element_valid(element_valid),
-      .data(stage_data[lane*64 +: 64]),
+      .passed(passed[lane*64 +: 64]),
+      .data(lane_data[lane]),
       .clamp(lane_clamp[lane])
     );
   end
 
+  // Pick one parity of the elements for an unzip
+  // An unzip beat is never shifted, so the lanes pass it unchanged. Output lane k reads only input lanes 2k and
+  // 2k + 1, and the upper four lanes are cleared.
+  for (genvar width = 0; width < 4; width++) begin : g_pick_width
+    for (genvar parity = 0; parity < 2; parity++) begin : g_pick_parity
+      for (genvar k = 0; k < (32 >> width); k++) begin : g_element
+        assign picked[2*width+parity][k*(8<<width) +: (8<<width)] = passed[(2*k+parity)*(8<<width) +: (8<<width)];
+      end
+    end
+  end
+
+  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_pick
+    if (lane < LANE_COUNT / 2) begin : g_low
+      logic [7:0] lane_pick;
+      logic [63:0] kept;
+
+      always_ff @(posedge lane_hold_clock[lane]) begin
+        lane_pick <= pick;
+      end
+
+      always_comb begin
+        kept = '0;
+        for (int i = 0; i < 8; i++) begin
+          kept = kept | (picked[i][lane*64 +: 64] & {64{lane_pick[i]}});
+        end
+      end
+
+      assign stage_data[lane*64 +: 64] = (lane_pick == '0) ? lane_data[lane] : kept;
+    end else begin : g_high
+      logic lane_unzip;
+
+      always_ff @(posedge lane_hold_clock[lane]) begin
+        lane_unzip <= pick != '0;
+      end
+
+      assign stage_data[lane*64 +: 64] = lane_unzip ? '0 : lane_data[lane];
+    end
+  end
+
   // Register the flags one edge after the beat arrives
   // Each lane keeps its own flag, so that no gate tree spans the lanes in the conversion cycle.
   always_ff @(posedge clk) begin
diff --git a/rtl/pzu_gather_ctrl.sv b/rtl/pzu_gather_ctrl.sv
index 7160a41..a88420f 100644
--- a/rtl/pzu_gather_ctrl.sv
+++ b/rtl/pzu_gather_ctrl.sv
@@ -170,6 +170,8 @@ module pzu_gather_ctrl (
   logic fifo_push;
   logic [1:0] fifo_clock;
   operation_t fifo_entry [2];
+  beat_t [1:0] entry_head_a;
+  beat_t [1:0] entry_head_b;
   operation_t gop_operation;
   operation_t fifo_head;
 
@@ -194,8 +196,8 @@ module pzu_gather_ctrl (
   logic [6:0] a_next;
   logic [6:0] b_next;
 
-  logic [9:0] count_a;
-  logic [9:0] count_b;
+  logic [1:0] half_ready_a;
+  logic [1:0] half_ready_b;
   logic ready_a;
   logic ready_b;
   logic credit_ok;
@@ -234,14 +236,14 @@ module pzu_gather_ctrl (
 
   logic beat_clock;
 
-  // Extend the descriptor with its byte total and A stream length
+  // Take the descriptor with its byte total and A stream length
   always_comb begin
     gop_operation.half = gop.half;
     gop_operation.vd = gop.vd;
     gop_operation.nd_beats = gop.nd_beats;
-    gop_operation.a_end = 7'(({1'b0, gop.nab} + 14'd63) >> 6);
+    gop_operation.a_end = gop.a_end;
     gop_operation.nab = gop.nab;
-    gop_operation.tb = gop.nab + gop.nbb;
+    gop_operation.tb = gop.tb;
     gop_operation.boff = gop.boff;
   end
 
@@ -265,6 +267,10 @@ module pzu_gather_ctrl (
     end
 
     assign fifo_entry[i] = entry;
+
+    // Find the first beats of each entry, so that the entry select comes last
+    assign entry_head_a[i] = beat_fields(entry, 7'd0, entry.a_end);
+    assign entry_head_b[i] = beat_fields(entry, entry.a_end, entry.nd_beats);
   end
 
   always_ff @(posedge clk) begin
@@ -292,8 +298,8 @@ module pzu_gather_ctrl (
 
   always_ff @(posedge next_clock) begin
     next_operation <= fifo_head;
-    next_head_a <= beat_fields(fifo_head, 7'd0, fifo_head.a_end);
-    next_head_b <= beat_fields(fifo_head, fifo_head.a_end, fifo_head.nd_beats);
+    next_head_a <= entry_head_a[fifo_read_slot];
+    next_head_b <= entry_head_b[fifo_read_slot];
     next_a_valid <= fifo_head.a_end != 7'd0;
     next_b_valid <= fifo_head.a_end != fifo_head.nd_beats;
   end
@@ -318,11 +324,14 @@ module pzu_gather_ctrl (
     operation <= next_operation;
   end
 
-  // Check the scoreboard of the operation's half
-  assign count_a = wr_count_a[operation.half];
-  assign count_b = wr_count_b[operation.half];
-  assign ready_a = a_valid & (count_a >= head_a.need_a) & (count_b >= head_a.need_b);
-  assign ready_b = b_valid & (count_b >= head_b.need_b);
+  // Check the scoreboard of both halves, then take the operation's
+  for (genvar h = 0; h < 2; h++) begin : g_half
+    assign half_ready_a[h] = (wr_count_a[h] >= head_a.need_a) & (wr_count_b[h] >= head_a.need_b);
+    assign half_ready_b[h] = wr_count_b[h] >= head_b.need_b;
+  end
+
+  assign ready_a = a_valid & half_ready_a[operation.half];
+  assign ready_b = b_valid & half_ready_b[operation.half];
   assign credit_ok = credit_count != 3'd0;
 
   // Pick a stream, alternating when both are ready
@@ -388,7 +397,12 @@ module pzu_gather_ctrl (
       if (issue) begin
         last_b <= pick_b;
       end
-      credit_count <= credit_count - {2'd0, issue} + {2'd0, credit_return};
+      // The returned credit comes from dst_ready late in the cycle, so it only picks between two sums.
+      if (credit_return) begin
+        credit_count <= credit_count - {2'd0, issue} + 3'd1;
+      end else begin
+        credit_count <= credit_count - {2'd0, issue};
+      end
       half_release[0] <= operation_done & ~operation.half;
       half_release[1] <= operation_done & operation.half;
     end
diff --git a/rtl/pzu_landing_fifo.sv b/rtl/pzu_landing_fifo.sv
index eb22638..6138deb 100644
--- a/rtl/pzu_landing_fifo.sv
+++ b/rtl/pzu_landing_fifo.sv
@@ -33,8 +33,11 @@ module pzu_landing_fifo
   logic write_sel;
   logic [SELECT_COPIES-1:0] read_sel;
   logic staged;
+  logic holding;
+  logic advance;
   logic move;
-  logic stay;
+  logic staged_stay;
+  logic holding_next;
   logic [1:0] count;
   logic [1:0] count_next;
   logic [OWED_BITS-1:0] owed;
@@ -58,6 +61,7 @@ module pzu_landing_fifo
     .in_data(in_data),
     .load(ready_q),
     .fresh(transfer_q),
+    .advance(advance),
     .queue_op(queue_op),
     .owe_valid(owe_valid),
     .owe_has(adding),
@@ -66,18 +70,24 @@ module pzu_landing_fifo
     .clamp(clamp)
   );
 
-  // Move the staged beat on whenever an entry is free
-  assign move = staged & ((count != 2'd2) | pop);
-  assign stay = staged & ~move;
+  // Move the held beat into a free entry, and the staged beat into a free hold
+  // A full buffer takes the held beat only at the edge after a pop, so that the sequencer's decision reaches no
+  // entry clock gate.
+  assign move = holding & (count != 2'd2);
+  assign advance = staged & (~holding | move);
+  assign staged_stay = staged & ~advance;
+  assign holding_next = advance | (holding & ~move);
   assign count_next = count + {1'b0, move} - {1'b0, pop};
 
   // Precompute both outcomes of the port transfer
-  // The stage and both entries are the three places that ready counts. The source valid arrives late in the
-  // cycle, so it only picks between two finished results. The owed count takes each transfer one cycle late
-  // for the same reason.
-  assign adding = owe_valid && (owe_beats != '0);
-  assign ready_hold = (adding || (owed > OWED_BITS'(transfer_q))) && !((count_next == 2'd2) && stay);
-  assign ready_take = (adding || (owed > OWED_BITS'(transfer_q) + OWED_BITS'(1))) && (count_next != 2'd2);
+  // The stage, the hold and both entries are the four places that ready counts. The source valid arrives late in
+  // the cycle, so it only picks between two finished results. The owed count takes each transfer one cycle late
+  // for the same reason. The decoder sends zero beats when it has no operation.
+  assign adding = owe_beats != '0;
+  assign ready_hold = (adding || (owed > OWED_BITS'(transfer_q))) &&
+                      !(staged_stay && holding_next && (count_next == 2'd2));
+  assign ready_take = (adding || (owed > OWED_BITS'(transfer_q) + OWED_BITS'(1))) &&
+                      !(holding_next && (count_next == 2'd2));
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -85,21 +95,23 @@ module pzu_landing_fifo
       transfer_q <= 1'b0;
       owed <= '0;
       staged <= 1'b0;
+      holding <= 1'b0;
       count <= 2'd0;
       write_sel <= 1'b0;
       read_sel <= '0;
     end else begin
       ready_q <= transfer ? ready_take : ready_hold;
       transfer_q <= transfer;
-      owed <= owed + (owe_valid ? OWED_BITS'(owe_beats) : '0) - OWED_BITS'(transfer_q);
-      staged <= transfer | stay;
+      owed <= owed + OWED_BITS'(owe_beats) - OWED_BITS'(transfer_q);
+      staged <= transfer | staged_stay;
+      holding <= holding_next;
       count <= count_next;
       write_sel <= write_sel ^ move;
       read_sel <= read_sel ^ {SELECT_COPIES{pop}};
     end
   end
 
-  // Load the free entry from the stage
+  // Load the free entry from the hold
   for (genvar i = 0; i < 2; i++) begin : g_entry
     logic [511:0] held;
 
diff --git a/rtl/pzu_op_decode.sv b/rtl/pzu_op_decode.sv
index d237767..4143ad4 100644
--- a/rtl/pzu_op_decode.sv
+++ b/rtl/pzu_op_decode.sv
@@ -80,6 +80,7 @@ module pzu_op_decode
   logic [BEATS_BITS-1:0] late_beats_a;
   logic [BEATS_BITS-1:0] late_beats_b;
 
+  gather_op_t queue_gather_next;
   gather_op_t [OP_QUEUE_DEPTH-1:0] queue_gather;
   logic [2:0] write_ptr;
   logic [2:0] read_ptr;
@@ -249,6 +250,8 @@ module pzu_op_decode
     gather_next.nd_beats = 7'(rounded_d >> (3'd6 - {1'b0, early.sew_dst}));
     gather_next.nab = nab;
     gather_next.nbb = zip ? '0 : early.count_b << early.sew_dst;
+    gather_next.a_end = '0;
+    gather_next.tb = '0;
     gather_next.boff = (nab[7] ^ nab[6]) ? 5'd24 : 5'd8;
 
     // Find slots and passes per source beat
@@ -316,8 +319,17 @@ module pzu_op_decode
   always_ff @(posedge clk) begin
     late_entry <= entry_next;
     late_gather <= gather_next;
-    late_beats_a <= beats_a;
-    late_beats_b <= beats_b;
+  end
+
+  // Send zero beats without an operation, so that the landing buffers add without a select
+  always_ff @(posedge clk) begin
+    if (early_valid) begin
+      late_beats_a <= beats_a;
+      late_beats_b <= beats_b;
+    end else begin
+      late_beats_a <= '0;
+      late_beats_b <= '0;
+    end
   end
 
   // Write the queue entry
@@ -342,11 +354,18 @@ module pzu_op_decode
     end
   end
 
+  // Size the A stream and the byte total as the entry is written, so that gather control takes them ready-made
+  always_comb begin
+    queue_gather_next = late_gather;
+    queue_gather_next.a_end = 7'(({1'b0, late_gather.nab} + 14'd63) >> 6);
+    queue_gather_next.tb = late_gather.nab + late_gather.nbb;
+  end
+
   always_ff @(posedge clk) begin
     for (int i = 0; i < OP_QUEUE_DEPTH; i++) begin
       if (late_valid && (write_ptr[1:0] == 2'(i))) begin
         queue_op[i] <= late_entry;
-        queue_gather[i] <= late_gather;
+        queue_gather[i] <= queue_gather_next;
         queue_wrap[i] <= write_ptr[2];
       end
     end
diff --git a/rtl/pzu_pkg.sv b/rtl/pzu_pkg.sv
index af7594c..7bdfe1b 100644
--- a/rtl/pzu_pkg.sv
+++ b/rtl/pzu_pkg.sv
@@ -9,7 +9,7 @@ package pzu_pkg;
   localparam int CHANNEL_BANKS = BANKS / 2;
   localparam int OP_QUEUE_DEPTH = 4;
   localparam int OUT_ENTRIES = 6;
-  localparam logic [31:0] REVISION = 32'h0000_0102;
+  localparam logic [31:0] REVISION = 32'h0000_0103;
 
   // operation kinds
   localparam logic [2:0] KIND_NARROW = 3'd0;
@@ -54,8 +54,10 @@ package pzu_pkg;
     logic zip;
     logic [4:0] vd;
     logic [6:0] nd_beats;
+    logic [6:0] a_end;
     logic [12:0] nab;
     logic [12:0] nbb;
+    logic [12:0] tb;
     logic [4:0] boff;
   } gather_op_t;
 
@@ -103,7 +105,6 @@ package pzu_pkg;
 
   // one pass of a source beat through the width stage
   typedef struct packed {
-    logic [7:0] pick;
     logic [6:0] convert;
     logic [1:0] window;
     logic sign;
diff --git a/rtl/pzu_sequencer.sv b/rtl/pzu_sequencer.sv
index 8b9dfb7..347dd9c 100644
--- a/rtl/pzu_sequencer.sv
+++ b/rtl/pzu_sequencer.sv
@@ -63,7 +63,6 @@ module pzu_sequencer
     logic has;
     logic [BEAT_COUNT_BITS-1:0] last_beat;
     logic [2:0] last_passes;
-    logic parity;
     logic [1:0] passes_log2;
     logic [2:0] slots_log2;
     logic [SLOT_COUNT_BITS-1:0] base;
@@ -75,7 +74,6 @@ module pzu_sequencer
     has = source_b ? op.has_b : op.has_a;
     last_beat = source_b ? op.last_beat_b : op.last_beat_a;
     last_passes = source_b ? op.last_passes_b : op.last_passes_a;
-    parity = source_b ? op.parity_b : op.parity_a;
 
     // Illegal operations take one pass per beat.
     passes_log2 = op.legal ? op.passes_log2 : 2'd0;
@@ -110,8 +108,6 @@ module pzu_sequencer
     end
 
     // Choose the width stage selects
-    step.pass.pick = '0;
-    step.pass.pick[{op.sew_src, parity}] = op.unzip;
     step.pass.convert = '0;
     if (op.sew_dst < op.sew_src) begin
       step.pass.convert[{1'b0, op.sew_dst}] = 1'b1;
@@ -157,20 +153,15 @@ module pzu_sequencer
   endfunction
 
   function automatic logic lagging_a(
-    input place_t at_a,
-    input step_t step_a,
-    input place_t at_b,
-    input step_t step_b,
-    input logic [2:0] head
+    input logic [2:0] age_a,
+    input logic [PROGRESS_BITS:0] progress_a,
+    input logic [2:0] age_b,
+    input logic [PROGRESS_BITS:0] progress_b
   );
-    logic [2:0] age_a;
-    logic [2:0] age_b;
-    age_a = at_a.ptr - head;
-    age_b = at_b.ptr - head;
     if (age_a != age_b) begin
       return age_a < age_b;
     end
-    return step_a.progress <= step_b.progress;
+    return progress_a <= progress_b;
   endfunction
 
   logic [2:0] take_ptr;
@@ -209,6 +200,14 @@ module pzu_sequencer
   logic go_a;
   logic go_b;
   logic [3:0] a_first_choice;
+  logic [2:0] age_a;
+  logic [2:0] age_b;
+  logic [2:0] moved_age_a;
+  logic [2:0] moved_age_b;
+  logic [PROGRESS_BITS:0] progress_a;
+  logic [PROGRESS_BITS:0] progress_b;
+  logic [PROGRESS_BITS:0] moved_progress_a;
+  logic [PROGRESS_BITS:0] moved_progress_b;
 
   // Take halves in operation order
   assign take_op = queue_op[take_ptr[1:0]];
@@ -286,11 +285,22 @@ module pzu_sequencer
   assign pass_b = current_b.pass;
 
   // Rank the sources for the next cycle
-  // Every outcome of this cycle's decision is ranked in parallel, so the decision only selects.
-  assign a_first_choice[0] = lagging_a(at_a, stay_a, at_b, stay_b, queue_head);
-  assign a_first_choice[1] = lagging_a(after_a, move_a, at_b, stay_b, queue_head);
-  assign a_first_choice[2] = lagging_a(at_a, stay_a, after_b, move_b, queue_head);
-  assign a_first_choice[3] = lagging_a(after_a, move_a, after_b, move_b, queue_head);
+  // Every outcome of this cycle's decision is ranked in parallel, so the decision only selects. A source that
+  // goes is one pass further on in its operation, or at the first pass of the next one, so its rank comes from
+  // the current pass without describing the next.
+  assign age_a = at_a.ptr - queue_head;
+  assign age_b = at_b.ptr - queue_head;
+  assign progress_a = {1'b0, stay_a.progress};
+  assign progress_b = {1'b0, stay_b.progress};
+  assign moved_age_a = current_a.done ? age_a + 3'd1 : age_a;
+  assign moved_age_b = current_b.done ? age_b + 3'd1 : age_b;
+  assign moved_progress_a = current_a.done ? '0 : progress_a + 1'b1;
+  assign moved_progress_b = current_b.done ? '0 : progress_b + 1'b1;
+
+  assign a_first_choice[0] = lagging_a(age_a, progress_a, age_b, progress_b);
+  assign a_first_choice[1] = lagging_a(moved_age_a, moved_progress_a, age_b, progress_b);
+  assign a_first_choice[2] = lagging_a(age_a, progress_a, moved_age_b, moved_progress_b);
+  assign a_first_choice[3] = lagging_a(moved_age_a, moved_progress_a, moved_age_b, moved_progress_b);
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff --git a/rtl/pzu_width_stage.sv b/rtl/pzu_width_stage.sv
index 8c95680..05f7bf3 100644
--- a/rtl/pzu_width_stage.sv
+++ b/rtl/pzu_width_stage.sv
@@ -40,7 +40,6 @@ module pzu_width_stage
   assign pass = {pass_b, pass_a};
 
   for (genvar source = 0; source < 2; source++) begin : g_source
-    logic [7:0][255:0] picked;
     logic [511:0] kept;
     logic [6:0][1023:0] widened;
     logic [1023:0] converted;
@@ -50,22 +49,8 @@ module pzu_width_stage
     logic data_clock;
     logic [PASS_BITS-1:0] held;
 
-    // Pick one parity of the elements
-    for (genvar width = 0; width < 4; width++) begin : g_pick_width
-      for (genvar parity = 0; parity < 2; parity++) begin : g_pick_parity
-        for (genvar k = 0; k < (32 >> width); k++) begin : g_element
-          assign picked[2*width+parity][k*(8<<width) +: (8<<width)] =
-            head_data[source][(2*k+parity)*(8<<width) +: (8<<width)];
-        end
-      end
-    end
-
-    always_comb begin
-      kept = (pass[source].pick == '0) ? head_data[source] : '0;
-      for (int i = 0; i < 8; i++) begin
-        kept[255:0] = kept[255:0] | (picked[i] & {256{pass[source].pick[i]}});
-      end
-    end
+    // The ingress stage has already kept one parity of an unzip beat.
+    assign kept = head_data[source];
 
     // Truncate to half width
     for (genvar width = 1; width < 4; width++) begin : g_narrow
