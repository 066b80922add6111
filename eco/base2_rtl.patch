--- a/rtl/xbar_pkg.sv
+++ b/rtl/xbar_pkg.sv
@@ -51,9 +51,6 @@
   localparam logic [7:0] ADDR_MISMATCH2 = 8'h12;
   localparam logic [7:0] ADDR_TILE_INFO = 8'h13;
 
-  // design revision, read in TILE_INFO bits 15:12
-  localparam logic [3:0] DESIGN_REVISION = 4'd1;
-
   // top register map (node 8)
   localparam logic [7:0] ADDR_SCRUB_INTERVAL = 8'h00;
   localparam logic [7:0] ADDR_SCRUB_ENABLE = 8'h01;
--- a/rtl/xbar_revision.sv
+++ b/rtl/xbar_revision.sv
@@ -0,0 +1,28 @@
+// Design revision ties
+
+module xbar_revision (
+  output logic [3:0] revision
+);
+
+  // Tie each bit with a kit cell of its own. A metal-only fix sets another
+  // revision by moving one bit's net to a tie of the other value, so these
+  // cells must keep their names through synthesis and layout.
+
+  // revision 2
+  TIELOx1_ASAP7_75t_L u_bit0_tie (
+    .L (revision[0])
+  );
+
+  TIEHIx1_ASAP7_75t_L u_bit1_tie (
+    .H (revision[1])
+  );
+
+  TIELOx1_ASAP7_75t_L u_bit2_tie (
+    .L (revision[2])
+  );
+
+  TIELOx1_ASAP7_75t_L u_bit3_tie (
+    .L (revision[3])
+  );
+
+endmodule
--- a/rtl/xbar_ring_core_copy.sv
+++ b/rtl/xbar_ring_core_copy.sv
@@ -47,6 +47,7 @@
   logic                      succeeded;
   logic [DATA_WIDTH-1:0]     register_data;
   logic [AGENTS-1:0][1:0]    route_entry;
+  logic [3:0]                revision;
 
   // vote the copies' registers
   assign state = {captured, checked, ack, error, read_data, held};
@@ -77,6 +78,12 @@
   assign failed = voted_error | core_reset;
   assign succeeded = voted_checked & ~failed;
 
+  // Give each copy its own revision ties, so that a fault in one copy's ties
+  // is outvoted and counted like any other.
+  xbar_revision u_revision (
+    .revision (revision)
+  );
+
   // read a register
   assign route_entry = route_table;
 
@@ -93,7 +100,7 @@
     end else begin
       register_data[2:0] = tile_id;
       register_data[10:8] = 3'(FIFO_DEPTH);
-      register_data[15:12] = DESIGN_REVISION;
+      register_data[15:12] = revision;
     end
   end
 
