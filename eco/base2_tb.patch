--- a/tb/cells/TIEHIx1_ASAP7_75t_L.v
+++ b/tb/cells/TIEHIx1_ASAP7_75t_L.v
@@ -0,0 +1,9 @@
+// Simulation model of the kit's tie-high cell
+
+module TIEHIx1_ASAP7_75t_L (
+  output H
+);
+
+  assign H = 1'b1;
+
+endmodule
--- a/tb/cells/TIELOx1_ASAP7_75t_L.v
+++ b/tb/cells/TIELOx1_ASAP7_75t_L.v
@@ -0,0 +1,9 @@
+// Simulation model of the kit's tie-low cell
+
+module TIELOx1_ASAP7_75t_L (
+  output L
+);
+
+  assign L = 1'b0;
+
+endmodule
--- a/tb/xbar_ref_model.sv
+++ b/tb/xbar_ref_model.sv
@@ -33,8 +33,8 @@
   localparam int ADDR_SCRUB_INTERVAL = 8'h00;
   localparam int ADDR_SCRUB_ENABLE = 8'h01;
 
-  // TILE_INFO bits 15:12 read the design revision, 1 from ECO 1 on
-  localparam int DESIGN_REVISION = 1;
+  // TILE_INFO bits 15:12 read the design revision, 2 from base 2.0 on
+  localparam int DESIGN_REVISION = 2;
 
   // mismatch counters of a tile, one for each copy, and their saturated count
   localparam int COUNTERS = ADDR_MISMATCH2 - ADDR_MISMATCH0 + 1;
--- a/tb/xbar_upset_top_tb.sv
+++ b/tb/xbar_upset_top_tb.sv
@@ -11,8 +11,8 @@
   localparam real RING_OFFSET_NS = 1.303;
   localparam int HOST_WAIT_LIMIT = 1500;
 
-  // TILE_INFO of tile 5: revision 1, FIFO_DEPTH and the tile number
-  localparam logic [31:0] TILE5_INFO = 32'h0000_1505;
+  // TILE_INFO of tile 5: revision 2, FIFO_DEPTH and the tile number
+  localparam logic [31:0] TILE5_INFO = 32'h0000_2505;
 
   // Clocks and resets
 
