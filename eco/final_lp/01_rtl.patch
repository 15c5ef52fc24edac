diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -15,6 +15,7 @@
     "rtl/pzu_gather_ctrl.sv",
     "rtl/pzu_ingress.sv",
     "rtl/pzu_landing_fifo.sv",
+    "rtl/pzu_macro_clock_gate.sv",
     "rtl/pzu_op_decode.sv",
     "rtl/pzu_reset_sync.sv",
     "rtl/pzu_sequencer.sv",
diff -ruN a/rtl/pzu_channel.sv b/rtl/pzu_channel.sv
--- a/rtl/pzu_channel.sv
+++ b/rtl/pzu_channel.sv
@@ -57,6 +57,7 @@
   for (genvar i = 0; i < BANKS; i++) begin : g_bank
     pzu_sram_bank u_bank (
       .clk(clk),
+      .scan_en(scan_en),
       .wen(bank_wen[i]),
       .waddr(bank_waddr[i]),
       .wdata(bank_wdata[i]),
diff -ruN a/rtl/pzu_macro_clock_gate.sv b/rtl/pzu_macro_clock_gate.sv
--- a/rtl/pzu_macro_clock_gate.sv
+++ b/rtl/pzu_macro_clock_gate.sv
@@ -0,0 +1,18 @@
+// Staging macro clock gate
+
+module pzu_macro_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clock
+);
+
+  // A strong gate, since it drives one 25 fF macro clock pin directly beside the macro.
+  ICGx8DC_ASAP7_75t_L u_cell (
+    .CLK(clk),
+    .ENA(enable),
+    .SE(test_enable),
+    .GCLK(gated_clock)
+  );
+
+endmodule
diff -ruN a/rtl/pzu_sram_bank.sv b/rtl/pzu_sram_bank.sv
--- a/rtl/pzu_sram_bank.sv
+++ b/rtl/pzu_sram_bank.sv
@@ -2,6 +2,7 @@
 
 module pzu_sram_bank (
   input  logic clk,
+  input  logic scan_en,
   input  logic wen,
   input  logic [5:0] waddr,
   input  logic [63:0] wdata,
@@ -12,19 +13,47 @@
 );
 
   logic [63:0] wmask;
+  logic wrote_q;
+  logic write_clock;
+  logic read_clock;
 
   // Spread the byte mask over its bits
   for (genvar i = 0; i < 8; i++) begin : g_mask
     assign wmask[8*i +: 8] = {8{wmask_byte[i]}};
   end
 
+  // Remember a write for one cycle
+  // wen is a register output that reset clears, so this flop is known one edge into reset and needs no reset.
+  always_ff @(posedge clk) begin
+    wrote_q <= wen;
+  end
+
+  // Gate the write clock by the write enable, and pass the edge after each write too
+  // The extra edge, with wen low, ends the macro's record of the last write, so two equal writes with idle cycles
+  // between them never meet at successive write-clock edges.
+  pzu_macro_clock_gate u_write_gate (
+    .clk(clk),
+    .enable(wen | wrote_q),
+    .test_enable(scan_en),
+    .gated_clock(write_clock)
+  );
+
+  // Gate the read clock by the read enable
+  // The macro holds its read data while idle, whether or not its clock has an edge.
+  pzu_macro_clock_gate u_read_gate (
+    .clk(clk),
+    .enable(ren),
+    .test_enable(scan_en),
+    .gated_clock(read_clock)
+  );
+
   fakeregfile_64x64 u_macro (
-    .wclk(clk),
+    .wclk(write_clock),
     .wen_in(wen),
     .waddr_in(waddr),
     .wdata_in(wdata),
     .wmask_in(wmask),
-    .rclk(clk),
+    .rclk(read_clock),
     .ren_in(ren),
     .raddr_in(raddr),
     .rdata_out(rdata)
