diff --git a/design.json b/design.json
index b0f7d51..1f02f49 100644
--- a/design.json
+++ b/design.json
@@ -9,6 +9,8 @@
     "rtl/pzu_clock_gate.sv",
     "rtl/pzu_core_regs.sv",
     "rtl/pzu_egress.sv",
+    "rtl/pzu_fxp_lane.sv",
+    "rtl/pzu_fxp_stage.sv",
     "rtl/pzu_gather_channel.sv",
     "rtl/pzu_gather_ctrl.sv",
     "rtl/pzu_ingress.sv",
diff --git a/rtl/pzu.sv b/rtl/pzu.sv
index 3a87242..7abb0b5 100644
--- a/rtl/pzu.sv
+++ b/rtl/pzu.sv
@@ -93,6 +93,7 @@ module pzu (
   logic ev_illegal;
   logic ev_disabled;
   logic [17:0] ev_fault;
+  logic ev_saturated;
   logic stall_half;
   logic [7:0] kind_disable;
   logic axi_phase;
@@ -160,6 +161,7 @@ module pzu (
     .ev_illegal(ev_illegal),
     .ev_disabled(ev_disabled),
     .ev_fault(ev_fault),
+    .ev_saturated(ev_saturated),
     .stall_half(stall_half)
   );
 
@@ -289,6 +291,7 @@ module pzu (
     .ev_illegal(ev_illegal),
     .ev_disabled(ev_disabled),
     .ev_fault(ev_fault),
+    .ev_saturated(ev_saturated),
     .stall_half(stall_half),
     .srca_valid(srca_valid),
     .srca_ready(srca_ready),
diff --git a/rtl/pzu_core_regs.sv b/rtl/pzu_core_regs.sv
index 3ecc415..95d2dbb 100644
--- a/rtl/pzu_core_regs.sv
+++ b/rtl/pzu_core_regs.sv
@@ -16,6 +16,7 @@ module pzu_core_regs (
   input  logic ev_illegal,
   input  logic ev_disabled,
   input  logic [17:0] ev_fault,
+  input  logic ev_saturated,
   input  logic stall_half,
   input  logic srca_valid,
   input  logic srca_ready,
@@ -31,8 +32,8 @@ module pzu_core_regs (
 
   logic phase_seen;
   logic write_edge;
-  logic [1:0] status_clear;
-  logic [1:0] status;
+  logic [2:0] status_clear;
+  logic [2:0] status;
   logic fault_load;
   logic fault_clock;
   logic fault_valid;
@@ -53,13 +54,13 @@ module pzu_core_regs (
   assign write_edge = core_write & (axi_phase ^ phase_seen);
 
   // Update STATUS with set over clear
-  assign status_clear = (write_edge & write_strobe & (write_index == INDEX_STATUS)) ? write_data[1:0] : 2'b00;
+  assign status_clear = (write_edge & write_strobe & (write_index == INDEX_STATUS)) ? write_data[2:0] : 3'b000;
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      status <= 2'b00;
+      status <= 3'b000;
     end else begin
-      status <= (status & ~status_clear) | {ev_disabled, ev_illegal};
+      status <= (status & ~status_clear) | {ev_saturated, ev_disabled, ev_illegal};
     end
   end
 
@@ -132,7 +133,7 @@ module pzu_core_regs (
     end else if (read_index == INDEX_FAULT) begin
       read_data = {fault_valid, 14'd0, fault_record};
     end else begin
-      read_data = {30'd0, status};
+      read_data = {29'd0, status};
     end
   end
 
diff --git a/rtl/pzu_fxp_lane.sv b/rtl/pzu_fxp_lane.sv
new file mode 100644
index 0000000..d7779e5
--- /dev/null
+++ b/rtl/pzu_fxp_lane.sv
@@ -0,0 +1,171 @@
+// Fixed-point narrowing of one lane
+
+module pzu_fxp_lane #(
+  parameter int LANE = 0
+) (
+  input  logic [63:0] x,
+  input  logic [5:0] shift,
+  input  logic sign,
+  input  logic sel16,
+  input  logic sel32,
+  input  logic sel64,
+  input  logic [63:0] fill_mask,
+  input  logic [63:0] sticky_mask,
+  input  logic round_enable,
+  input  logic [31:0] element_valid,
+  output logic [63:0] data,
+  output logic clamp
+);
+
+  // flags of one element: {clamp, under, to_max}
+  // The range is tested on the shifted value before rounding, so only the bound itself can cross by rounding:
+  // the largest value in range rounds past the top, and for signed elements the value just below the range
+  // rounds onto the lower bound, which is in range and not clamped.
+  function automatic logic [2:0] limit(
+    input logic sign,
+    input logic negative,
+    input logic upper_ones,
+    input logic upper_zero,
+    input logic msb,
+    input logic low_ones,
+    input logic top_ok,
+    input logic round_up
+  );
+    logic fits;
+    logic top;
+    logic over;
+    logic under;
+    logic to_max;
+    fits = sign ? (negative ? (upper_ones & msb) : (upper_zero & ~msb)) : (upper_zero & top_ok);
+    top = low_ones & (sign ? ~msb : msb);
+    over = ~fits & ~negative;
+    under = ~fits & negative & ~(upper_ones & ~msb & low_ones & round_up);
+    to_max = over | (fits & top & round_up);
+    return {to_max | under, under, to_max};
+  endfunction
+
+  logic [64:0] widened;
+  logic [64:0] shifted;
+  logic [3:0] fill;
+  logic [63:0] q;
+  logic [3:0] chunk_sticky;
+  logic [7:0] low7_ones;
+  logic [7:0] low7_zero;
+  logic [7:0] ones;
+  logic [7:0] zeros;
+  logic [3:0] round16;
+  logic [1:0] round32;
+  logic round64;
+  logic [3:0][2:0] flags16;
+  logic [1:0][2:0] flags32;
+  logic [2:0] flags64;
+  logic [6:0] carry_in;
+  logic [55:0] sum;
+  logic [6:0] max_byte;
+  logic [6:0] under_byte;
+  logic [6:0] msb_byte;
+
+  // Shift the whole lane once, with one guard position below bit 0
+  // q[p] holds source bit p - 1 + shift. Position p = 0 of each element holds the bit below its result, the
+  // guard, and the bit that the shift brings from beyond the element's top is replaced by the element's fill.
+  assign widened = {x, 1'b0};
+  assign shifted = widened >> shift;
+
+  for (genvar c = 0; c < 4; c++) begin : g_fill
+    assign fill[c] = sign & (sel64 ? x[63] : sel32 ? x[32*(c/2) + 31] : x[16*c + 15]);
+  end
+
+  for (genvar p = 0; p < 64; p++) begin : g_q
+    assign q[p] = fill_mask[p] ? fill[p/16] : shifted[p];
+  end
+
+  // Collect the bits below each guard, chunk by chunk
+  for (genvar c = 0; c < 4; c++) begin : g_chunk
+    assign chunk_sticky[c] = |(x[16*c +: 16] & sticky_mask[16*c +: 16]);
+  end
+
+  // Find all-ones and all-zero bytes of the result positions (q[8b+1] to q[8b+8])
+  for (genvar b = 0; b < 8; b++) begin : g_byte
+    assign low7_ones[b] = &q[8*b + 1 +: 7];
+    assign low7_zero[b] = ~|q[8*b + 1 +: 7];
+    if (b < 7) begin : g_full
+      assign ones[b] = low7_ones[b] & q[8*b + 8];
+      assign zeros[b] = low7_zero[b] & ~q[8*b + 8];
+    end else begin : g_top
+      assign ones[b] = low7_ones[b];
+      assign zeros[b] = low7_zero[b];
+    end
+  end
+
+  // Round and limit the 16-bit elements
+  // Result bits q[16e+1] to q[16e+8], upper bits q[16e+9] to q[16e+15]; the element's own top bit is its fill
+  // once shifted, and unshifted it only matters to an unsigned element.
+  for (genvar e = 0; e < 4; e++) begin : g_element16
+    assign round16[e] = round_enable & q[16*e] & (chunk_sticky[e] | q[16*e + 1]);
+    assign flags16[e] = limit(sign, fill[e], low7_ones[2*e + 1], low7_zero[2*e + 1], q[16*e + 8],
+                              low7_ones[2*e], |shift | ~x[16*e + 15], round16[e]);
+  end
+
+  // Round and limit the 32-bit elements
+  for (genvar e = 0; e < 2; e++) begin : g_element32
+    assign round32[e] = round_enable & q[32*e] & (chunk_sticky[2*e] | chunk_sticky[2*e + 1] | q[32*e + 1]);
+    assign flags32[e] = limit(sign, fill[2*e], ones[4*e + 2] & low7_ones[4*e + 3],
+                              zeros[4*e + 2] & low7_zero[4*e + 3], q[32*e + 16], ones[4*e] & low7_ones[4*e + 1],
+                              |shift | ~x[32*e + 31], round32[e]);
+  end
+
+  // Round and limit the 64-bit element
+  assign round64 = round_enable & q[0] & ((|chunk_sticky) | q[1]);
+  assign flags64 = limit(sign, fill[0], (&ones[6:4]) & low7_ones[7], (&zeros[6:4]) & low7_zero[7], q[32],
+                         (&ones[2:0]) & low7_ones[3], |shift | ~x[63], round64);
+
+  // Increment the results, one carry chain per byte
+  // Bytes outside the active results carry any value, since the width stage drops them; other kinds have no
+  // carry, so their beats pass unchanged.
+  assign carry_in[0] = (sel16 & round16[0]) | (sel32 & round32[0]) | (sel64 & round64);
+  assign carry_in[1] = (sel32 & round32[0] & ones[0]) | (sel64 & round64 & ones[0]);
+  assign carry_in[2] = (sel16 & round16[1]) | (sel64 & round64 & ones[0] & ones[1]);
+  assign carry_in[3] = sel64 & round64 & ones[0] & ones[1] & ones[2];
+  assign carry_in[4] = (sel16 & round16[2]) | (sel32 & round32[1]);
+  assign carry_in[5] = sel32 & round32[1] & ones[4];
+  assign carry_in[6] = sel16 & round16[3];
+
+  for (genvar i = 0; i < 56; i++) begin : g_sum
+    if (i % 8 == 0) begin : g_first
+      assign sum[i] = q[i + 1] ^ carry_in[i/8];
+    end else begin : g_rest
+      assign sum[i] = q[i + 1] ^ (carry_in[i/8] & (&q[i - (i % 8) + 1 +: (i % 8)]));
+    end
+  end
+
+  // Select the owning element of each byte
+  for (genvar b = 0; b < 7; b++) begin : g_owner
+    localparam bit LOW16 = (8 * b) % 16 < 8;
+    localparam bit LOW32 = (8 * b) % 32 < 16;
+    localparam bit LOW64 = 8 * b < 32;
+
+    assign max_byte[b] = (LOW16 & sel16 & flags16[b/2][0]) | (LOW32 & sel32 & flags32[b/4][0]) |
+                         (LOW64 & sel64 & flags64[0]);
+    assign under_byte[b] = (LOW16 & sel16 & flags16[b/2][1]) | (LOW32 & sel32 & flags32[b/4][1]) |
+                           (LOW64 & sel64 & flags64[1]);
+    assign msb_byte[b] = ((8 * b) % 16 == 0 && sel16) || ((8 * b) % 32 == 8 && sel32) || (b == 3 && sel64);
+  end
+
+  // Saturate into the low half of each element; the top byte passes, since no result lies there
+  for (genvar i = 0; i < 64; i++) begin : g_data
+    if (i >= 56) begin : g_pass
+      assign data[i] = x[i];
+    end else if (i % 8 == 7) begin : g_top
+      assign data[i] = max_byte[i/8] ? !(sign && msb_byte[i/8]) : under_byte[i/8] ? msb_byte[i/8] : sum[i];
+    end else begin : g_rest
+      assign data[i] = max_byte[i/8] | (~under_byte[i/8] & sum[i]);
+    end
+  end
+
+  // Flag a clamped element of the operation
+  assign clamp = (sel16 && ((({flags16[3][2], flags16[2][2], flags16[1][2], flags16[0][2]}) &
+                             element_valid[4*LANE +: 4]) != '0)) ||
+                 (sel32 && ((({flags32[1][2], flags32[0][2]}) & element_valid[2*LANE +: 2]) != '0)) ||
+                 (sel64 && flags64[2] && element_valid[LANE]);
+
+endmodule
diff --git a/rtl/pzu_fxp_stage.sv b/rtl/pzu_fxp_stage.sv
new file mode 100644
index 0000000..b91ca9a
--- /dev/null
+++ b/rtl/pzu_fxp_stage.sv
@@ -0,0 +1,187 @@
+// Ingress fixed-point stage
+
+module pzu_fxp_stage
+  import pzu_pkg::*;
+#(
+  parameter bit SOURCE_B = 1'b0
+) (
+  input  logic clk,
+  input  logic rst,
+  input  logic scan_en,
+
+  input  logic [511:0] in_data,
+  input  logic load,
+  input  logic fresh,
+
+  input  ingress_op_t [OP_QUEUE_DEPTH-1:0] queue_op,
+  input  logic owe_valid,
+  input  logic owe_has,
+  input  logic [1:0] owe_index,
+
+  output logic [511:0] stage_data,
+  output logic [7:0] clamp
+);
+
+  localparam int LANE_COUNT = 8;
+
+  logic [OP_QUEUE_DEPTH-1:0][1:0] owner_index;
+  logic [1:0] push_ptr;
+  logic [1:0] pop_ptr;
+  logic [BEAT_COUNT_BITS-1:0] beat;
+  logic [1:0] owner_ptr;
+  logic [BEAT_COUNT_BITS-1:0] owner_beat;
+  ingress_op_t owner;
+  logic [BEAT_COUNT_BITS-1:0] owner_last_beat;
+  logic [5:0] owner_tail;
+  logic owner_last;
+
+  logic stage_clock;
+  logic [511:0] source;
+  logic [5:0] shift;
+  logic sel16;
+  logic sel32;
+  logic sel64;
+  logic last;
+  logic [5:0] tail;
+  logic [LANE_COUNT-1:0][5:0] lane_shift;
+  logic [LANE_COUNT-1:0] lane_sign;
+  logic [LANE_COUNT-1:0] lane_sel16;
+  logic [LANE_COUNT-1:0] lane_sel32;
+  logic [LANE_COUNT-1:0] lane_sel64;
+
+  logic [63:0] fill_mask;
+  logic [63:0] sticky_mask;
+  logic [31:0] element_valid;
+  logic [LANE_COUNT-1:0] lane_clamp;
+
+  // Queue the operations that owe this source beats
+  // Operations without beats here never enter, so the head always owns the next beat.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      push_ptr <= 2'd0;
+    end else if (owe_valid && owe_has) begin
+      push_ptr <= push_ptr + 2'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (owe_valid && owe_has) begin
+      owner_index[push_ptr] <= owe_index;
+    end
+  end
+
+  // Count the beats of the head operation
+  // The source valid arrives late in the cycle, so a transfer is counted at the edge after it, from the stage's
+  // own record of the beat.
+  assign owner_ptr = pop_ptr + {1'b0, fresh & last};
+  assign owner_beat = !fresh ? beat : last ? '0 : beat + 1'b1;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      pop_ptr <= 2'd0;
+      beat <= '0;
+    end else begin
+      pop_ptr <= owner_ptr;
+      beat <= owner_beat;
+    end
+  end
+
+  // Describe the next beat a cycle ahead
+  assign owner = queue_op[owner_index[owner_ptr]];
+  assign owner_last_beat = SOURCE_B ? owner.last_beat_b : owner.last_beat_a;
+  assign owner_tail = SOURCE_B ? owner.tail_b : owner.tail_a;
+  assign owner_last = owner_beat == owner_last_beat;
+
+  // Register the beat with its decoded operation
+  // The stage loads whenever the source may send, since a held beat always moves on at such an edge.
+  pzu_clock_gate u_gate (
+    .clk(clk),
+    .enable(load | rst),
+    .test_enable(scan_en),
+    .gated_clock(stage_clock)
+  );
+
+  always_ff @(posedge stage_clock) begin
+    shift <= owner.shamt;
+    sel16 <= owner.fxp && (owner.sew_src == 2'd1);
+    sel32 <= owner.fxp && (owner.sew_src == 2'd2);
+    sel64 <= owner.fxp && (owner.sew_src == 2'd3);
+    last <= owner_last;
+    tail <= owner_tail;
+  end
+
+  // Register each lane's beat and shifter selects on a clock gate of its own
+  // One gate for the whole beat left a three-level tree below it, and its registers launched about 80 ps after
+  // the landing entries that capture the converted beat. One register cannot drive the selects of all 512 bits
+  // in time either, since the lanes lie along the whole west edge. Other kinds take a zero shift, which passes
+  // their beats.
+  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane_register
+    logic lane_clock;
+
+    pzu_clock_gate u_gate (
+      .clk(clk),
+      .enable(load | rst),
+      .test_enable(scan_en),
+      .gated_clock(lane_clock)
+    );
+
+    always_ff @(posedge lane_clock) begin
+      source[lane*64 +: 64] <= in_data[lane*64 +: 64];
+      lane_shift[lane] <= owner.shamt & {6{owner.fxp}};
+      lane_sign[lane] <= owner.sign;
+      lane_sel16[lane] <= owner.fxp && (owner.sew_src == 2'd1);
+      lane_sel32[lane] <= owner.fxp && (owner.sew_src == 2'd2);
+      lane_sel64[lane] <= owner.fxp && (owner.sew_src == 2'd3);
+    end
+  end
+
+  // Mark the positions that the shift fills and the bits below each guard, a cycle ahead
+  // Position p of the shifted lane holds source bit p - 1 + shift of its element, so it is filled once that bit
+  // lies beyond the element's top. A source bit below the guard's, shift - 1, counts towards the sticky bit.
+  always_ff @(posedge stage_clock) begin
+    for (int p = 0; p < 64; p++) begin
+      fill_mask[p] <= owner.fxp && (((owner.sew_src == 2'd1) && (7'(p % 16) + 7'(owner.shamt) > 7'd16)) ||
+                                    ((owner.sew_src == 2'd2) && (7'(p % 32) + 7'(owner.shamt) > 7'd32)) ||
+                                    ((owner.sew_src == 2'd3) && (7'(p) + 7'(owner.shamt) > 7'd64)));
+      sticky_mask[p] <= owner.fxp && (((owner.sew_src == 2'd1) && (7'(p % 16) + 7'd2 <= 7'(owner.shamt))) ||
+                                      ((owner.sew_src == 2'd2) && (7'(p % 32) + 7'd2 <= 7'(owner.shamt))) ||
+                                      ((owner.sew_src == 2'd3) && (7'(p) + 7'd2 <= 7'(owner.shamt))));
+    end
+  end
+
+  // Find the elements of the operation in this beat
+  for (genvar e = 0; e < 32; e++) begin : g_element_valid
+    assign element_valid[e] = !last || (6'(e) < tail);
+  end
+
+  // Convert each lane
+  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
+    pzu_fxp_lane #(
+      .LANE(lane)
+    ) u_lane (
+      .x(source[lane*64 +: 64]),
+      .shift(lane_shift[lane]),
+      .sign(lane_sign[lane]),
+      .sel16(lane_sel16[lane]),
+      .sel32(lane_sel32[lane]),
+      .sel64(lane_sel64[lane]),
+      .fill_mask(fill_mask),
+      .sticky_mask(sticky_mask),
+      .round_enable(|lane_shift[lane]),
+      .element_valid(element_valid),
+      .data(stage_data[lane*64 +: 64]),
+      .clamp(lane_clamp[lane])
+    );
+  end
+
+  // Register the flags one edge after the beat arrives
+  // Each lane keeps its own flag, so that no gate tree spans the lanes in the conversion cycle.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clamp <= '0;
+    end else begin
+      clamp <= lane_clamp & {LANE_COUNT{fresh}};
+    end
+  end
+
+endmodule
diff --git a/rtl/pzu_ingress.sv b/rtl/pzu_ingress.sv
index 5132f71..e57fe9c 100644
--- a/rtl/pzu_ingress.sv
+++ b/rtl/pzu_ingress.sv
@@ -48,6 +48,7 @@ module pzu_ingress
   output logic ev_illegal,
   output logic ev_disabled,
   output logic [17:0] ev_fault,
+  output logic ev_saturated,
   output logic stall_half
 );
 
@@ -64,6 +65,8 @@ module pzu_ingress
   logic [BEAT_COUNT_BITS:0] owe_beats_b;
   logic head_valid_a;
   logic head_valid_b;
+  logic [7:0] clamp_a;
+  logic [7:0] clamp_b;
   logic [511:0] head_data_a;
   logic [511:0] head_data_b;
   logic pop_a;
@@ -119,7 +122,9 @@ module pzu_ingress
     .ev_fault(ev_fault)
   );
 
-  pzu_landing_fifo u_landing_a (
+  pzu_landing_fifo #(
+    .SOURCE_B(1'b0)
+  ) u_landing_a (
     .clk(clk),
     .rst(rst),
     .scan_en(scan_en),
@@ -128,12 +133,17 @@ module pzu_ingress
     .in_data(srca_data),
     .owe_valid(owe_valid),
     .owe_beats(owe_beats_a),
+    .owe_index(queue_write_index),
+    .queue_op(queue_op),
     .pop(pop_a),
     .head_valid(head_valid_a),
-    .head_data(head_data_a)
+    .head_data(head_data_a),
+    .clamp(clamp_a)
   );
 
-  pzu_landing_fifo u_landing_b (
+  pzu_landing_fifo #(
+    .SOURCE_B(1'b1)
+  ) u_landing_b (
     .clk(clk),
     .rst(rst),
     .scan_en(scan_en),
@@ -142,11 +152,17 @@ module pzu_ingress
     .in_data(srcb_data),
     .owe_valid(owe_valid),
     .owe_beats(owe_beats_b),
+    .owe_index(queue_write_index),
+    .queue_op(queue_op),
     .pop(pop_b),
     .head_valid(head_valid_b),
-    .head_data(head_data_b)
+    .head_data(head_data_b),
+    .clamp(clamp_b)
   );
 
+  // Report a clamped element of either source
+  assign ev_saturated = (clamp_a | clamp_b) != 8'd0;
+
   pzu_sequencer u_sequencer (
     .clk(clk),
     .rst(rst),
diff --git a/rtl/pzu_landing_fifo.sv b/rtl/pzu_landing_fifo.sv
index 2b4ecc4..eb22638 100644
--- a/rtl/pzu_landing_fifo.sv
+++ b/rtl/pzu_landing_fifo.sv
@@ -2,7 +2,9 @@
 
 module pzu_landing_fifo
   import pzu_pkg::*;
-(
+#(
+  parameter bit SOURCE_B = 1'b0
+) (
   input  logic clk,
   input  logic rst,
   input  logic scan_en,
@@ -13,10 +15,13 @@ module pzu_landing_fifo
 
   input  logic owe_valid,
   input  logic [BEAT_COUNT_BITS:0] owe_beats,
+  input  logic [1:0] owe_index,
+  input  ingress_op_t [OP_QUEUE_DEPTH-1:0] queue_op,
 
   input  logic pop,
   output logic head_valid,
-  output logic [511:0] head_data
+  output logic [511:0] head_data,
+  output logic [7:0] clamp
 );
 
   localparam int OWED_BITS = BEAT_COUNT_BITS + 3;
@@ -27,33 +32,59 @@ module pzu_landing_fifo
   logic transfer_q;
   logic write_sel;
   logic [SELECT_COPIES-1:0] read_sel;
+  logic staged;
+  logic move;
+  logic stay;
   logic [1:0] count;
+  logic [1:0] count_next;
   logic [OWED_BITS-1:0] owed;
   logic adding;
-  logic [1:0] count_hold;
-  logic [1:0] count_take;
   logic ready_hold;
   logic ready_take;
+  logic [511:0] stage_data;
   logic [1:0] entry_clock;
   logic [1:0][511:0] entry;
 
   assign in_ready = ready_q & ~rst;
   assign transfer = in_valid & in_ready;
 
+  // Convert the beat in the ingress stage
+  pzu_fxp_stage #(
+    .SOURCE_B(SOURCE_B)
+  ) u_stage (
+    .clk(clk),
+    .rst(rst),
+    .scan_en(scan_en),
+    .in_data(in_data),
+    .load(ready_q),
+    .fresh(transfer_q),
+    .queue_op(queue_op),
+    .owe_valid(owe_valid),
+    .owe_has(adding),
+    .owe_index(owe_index),
+    .stage_data(stage_data),
+    .clamp(clamp)
+  );
+
+  // Move the staged beat on whenever an entry is free
+  assign move = staged & ((count != 2'd2) | pop);
+  assign stay = staged & ~move;
+  assign count_next = count + {1'b0, move} - {1'b0, pop};
+
   // Precompute both outcomes of the port transfer
-  // The source valid arrives late in the cycle, so it only picks between two finished results. The owed count
-  // takes each transfer one cycle late for the same reason.
+  // The stage and both entries are the three places that ready counts. The source valid arrives late in the
+  // cycle, so it only picks between two finished results. The owed count takes each transfer one cycle late
+  // for the same reason.
   assign adding = owe_valid && (owe_beats != '0);
-  assign count_hold = count - {1'b0, pop};
-  assign count_take = count + 2'd1 - {1'b0, pop};
-  assign ready_hold = (adding || (owed > OWED_BITS'(transfer_q))) && (count_hold != 2'd2);
-  assign ready_take = (adding || (owed > OWED_BITS'(transfer_q) + OWED_BITS'(1))) && (count_take != 2'd2);
+  assign ready_hold = (adding || (owed > OWED_BITS'(transfer_q))) && !((count_next == 2'd2) && stay);
+  assign ready_take = (adding || (owed > OWED_BITS'(transfer_q) + OWED_BITS'(1))) && (count_next != 2'd2);
 
   always_ff @(posedge clk) begin
     if (rst) begin
       ready_q <= 1'b0;
       transfer_q <= 1'b0;
       owed <= '0;
+      staged <= 1'b0;
       count <= 2'd0;
       write_sel <= 1'b0;
       read_sel <= '0;
@@ -61,25 +92,26 @@ module pzu_landing_fifo
       ready_q <= transfer ? ready_take : ready_hold;
       transfer_q <= transfer;
       owed <= owed + (owe_valid ? OWED_BITS'(owe_beats) : '0) - OWED_BITS'(transfer_q);
-      count <= transfer ? count_take : count_hold;
-      write_sel <= write_sel ^ transfer;
+      staged <= transfer | stay;
+      count <= count_next;
+      write_sel <= write_sel ^ move;
       read_sel <= read_sel ^ {SELECT_COPIES{pop}};
     end
   end
 
-  // Load the free entry whenever ready is up
+  // Load the free entry from the stage
   for (genvar i = 0; i < 2; i++) begin : g_entry
     logic [511:0] held;
 
     pzu_clock_gate u_gate (
       .clk(clk),
-      .enable((ready_q && (write_sel == 1'(i))) || rst),
+      .enable((move && (write_sel == 1'(i))) || rst),
       .test_enable(scan_en),
       .gated_clock(entry_clock[i])
     );
 
     always_ff @(posedge entry_clock[i]) begin
-      held <= in_data;
+      held <= stage_data;
     end
 
     assign entry[i] = held;
diff --git a/rtl/pzu_op_decode.sv b/rtl/pzu_op_decode.sv
index 2d3cbe3..d237767 100644
--- a/rtl/pzu_op_decode.sv
+++ b/rtl/pzu_op_decode.sv
@@ -54,6 +54,7 @@ module pzu_op_decode
     logic [6:0] tail_b;
     logic parity_a;
     logic parity_b;
+    logic [5:0] shamt;
   } early_t;
 
   logic op_ready_q;
@@ -137,6 +138,7 @@ module pzu_op_decode
     early_next.sew_dst = raw.sew_dst;
     early_next.grp_d = raw.grp_d;
     early_next.vd = raw.vd;
+    early_next.shamt = raw.shamt;
 
     unzip = (raw.kind == KIND_UNZIP_EVEN) || (raw.kind == KIND_UNZIP_ODD);
     zip = raw.kind == KIND_ZIP;
@@ -195,7 +197,7 @@ module pzu_op_decode
       ((raw.grp_d != '0) && (raw.grp_a != '0) && ({1'b0, raw.vd} < end_a) && ({1'b0, raw.vs_a} < end_d)) ||
       ((raw.grp_d != '0) && (raw.grp_b != '0) && ({1'b0, raw.vd} < end_b) && ({1'b0, raw.vs_b} < end_d));
     case (raw.kind)
-      KIND_NARROW: early_next.reason[REASON_WIDTHS] = {1'b0, raw.sew_dst} + 3'd1 != {1'b0, raw.sew_src};
+      KIND_NARROW, KIND_NARROW_FXP: early_next.reason[REASON_WIDTHS] = {1'b0, raw.sew_dst} + 3'd1 != {1'b0, raw.sew_src};
       KIND_WIDEN: early_next.reason[REASON_WIDTHS] = {1'b0, raw.sew_dst} != {1'b0, raw.sew_src} + 3'd1;
       KIND_ZIP: early_next.reason[REASON_WIDTHS] = ({1'b0, raw.sew_dst} + 3'd1 < {1'b0, raw.sew_src}) ||
                                                    ({1'b0, raw.sew_dst} > {1'b0, raw.sew_src} + 3'd1);
@@ -203,7 +205,7 @@ module pzu_op_decode
                                                                          ({1'b0, raw.sew_dst} != {1'b0, raw.sew_src} + 3'd1);
       default: early_next.reason[REASON_WIDTHS] = 1'b0;
     endcase
-    early_next.reason[REASON_RESERVED] = raw.kind >= KIND_NARROW_FXP;
+    early_next.reason[REASON_RESERVED] = raw.kind > KIND_NARROW_FXP;
     early_next.reason[REASON_DISABLED] = kind_disable[raw.kind];
   end
 
@@ -289,6 +291,13 @@ module pzu_op_decode
     entry_next.has_b = (early.whole_beats_b != '0) || early.part_beat_b;
     entry_next.last_beat_a = BEAT_COUNT_BITS'(early.whole_beats_a - BEATS_BITS'(!early.part_beat_a));
     entry_next.last_beat_b = BEAT_COUNT_BITS'(early.whole_beats_b - BEATS_BITS'(!early.part_beat_b));
+
+    // Keep what the ingress stage converts by
+    // A legal kind 5 reads at least 16-bit elements, so a last beat holds at most 32 of them.
+    entry_next.fxp = (reason == '0) && (early.kind == KIND_NARROW_FXP);
+    entry_next.shamt = early.shamt;
+    entry_next.tail_a = early.tail_a[5:0];
+    entry_next.tail_b = early.tail_b[5:0];
   end
 
   // Register the decoded operation
diff --git a/rtl/pzu_pkg.sv b/rtl/pzu_pkg.sv
index 0fe72e0..7d77135 100644
--- a/rtl/pzu_pkg.sv
+++ b/rtl/pzu_pkg.sv
@@ -9,7 +9,7 @@ package pzu_pkg;
   localparam int CHANNEL_BANKS = BANKS / 2;
   localparam int OP_QUEUE_DEPTH = 4;
   localparam int OUT_ENTRIES = 6;
-  localparam logic [31:0] REVISION = 32'd1;
+  localparam logic [31:0] REVISION = 32'd2;
 
   // operation kinds
   localparam logic [2:0] KIND_NARROW = 3'd0;
@@ -84,6 +84,10 @@ package pzu_pkg;
     logic [BEAT_COUNT_BITS-1:0] last_beat_b;
     logic [2:0] last_passes_a;
     logic [2:0] last_passes_b;
+    logic fxp;
+    logic [5:0] shamt;
+    logic [5:0] tail_a;
+    logic [5:0] tail_b;
   } ingress_op_t;
 
   // where one pass of a source beat lands
