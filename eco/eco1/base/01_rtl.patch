diff -ru a/rtl/pzu_core_regs.sv b/rtl/pzu_core_regs.sv
--- a/rtl/pzu_core_regs.sv
+++ b/rtl/pzu_core_regs.sv
@@ -33,6 +33,7 @@
   logic write_edge;
   logic [1:0] status_clear;
   logic [1:0] status;
+  logic fault_clear;
   logic fault_load;
   logic fault_clock;
   logic fault_valid;
@@ -63,9 +64,11 @@
     end
   end
 
-  // Record the last fault
-  // Bit 17 of ev_fault carries no field, so it is not stored.
-  assign fault_load = ev_illegal | ev_disabled;
+  // Record the first fault
+  // Bit 17 of ev_fault carries no field, so it is not stored. A write of 1 to STATUS.ILLEGAL frees the record for
+  // the next fault, also when that fault arrives at the same edge.
+  assign fault_clear = status_clear[0];
+  assign fault_load = (ev_illegal | ev_disabled) & (~fault_valid | fault_clear);
 
   pzu_clock_gate u_fault_gate (
     .clk(clk),
@@ -76,14 +79,23 @@
 
   always_ff @(posedge fault_clock) begin
     if (rst) begin
-      fault_valid <= 1'b0;
       fault_record <= 17'd0;
     end else begin
-      fault_valid <= 1'b1;
       fault_record <= ev_fault[16:0];
     end
   end
 
+  // Keep the valid bit on the free clock, since a clear must reach it without a fault
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      fault_valid <= 1'b0;
+    end else if (fault_load) begin
+      fault_valid <= 1'b1;
+    end else if (fault_clear) begin
+      fault_valid <= 1'b0;
+    end
+  end
+
   // Count stall cycles
   assign stall[0] = srca_valid & ~srca_ready;
   assign stall[1] = srcb_valid & ~srcb_ready;
diff -ru a/rtl/pzu_pkg.sv b/rtl/pzu_pkg.sv
--- a/rtl/pzu_pkg.sv
+++ b/rtl/pzu_pkg.sv
@@ -9,7 +9,7 @@
   localparam int CHANNEL_BANKS = BANKS / 2;
   localparam int OP_QUEUE_DEPTH = 4;
   localparam int OUT_ENTRIES = 6;
-  localparam logic [31:0] REVISION = 32'd1;
+  localparam logic [31:0] REVISION = 32'h0000_0101;
 
   // operation kinds
   localparam logic [2:0] KIND_NARROW = 3'd0;
