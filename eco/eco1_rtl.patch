--- a/rtl/xbar_mismatch_counter.sv
+++ b/rtl/xbar_mismatch_counter.sv
@@ -36,8 +36,17 @@
     .gated_clk   (gated_clk)
   );
 
-  // let a clear win over a count in the same cycle
-  assign count_next = (reset | clear) ? '0 : count + 1'b1;
+  // A clear keeps an onset of the same cycle, so that no upset is lost to a
+  // read and clear. The onset is not masked by saturation here.
+  always_comb begin
+    if (reset) begin
+      count_next = '0;
+    end else if (clear) begin
+      count_next = COUNT_WIDTH'(onset);
+    end else begin
+      count_next = count + 1'b1;
+    end
+  end
 
   always_ff @(posedge gated_clk) begin
     count <= count_next;
--- a/rtl/xbar_pkg.sv
+++ b/rtl/xbar_pkg.sv
@@ -51,6 +51,9 @@
   localparam logic [7:0] ADDR_MISMATCH2 = 8'h12;
   localparam logic [7:0] ADDR_TILE_INFO = 8'h13;
 
+  // design revision, read in TILE_INFO bits 15:12
+  localparam logic [3:0] DESIGN_REVISION = 4'd1;
+
   // top register map (node 8)
   localparam logic [7:0] ADDR_SCRUB_INTERVAL = 8'h00;
   localparam logic [7:0] ADDR_SCRUB_ENABLE = 8'h01;
--- a/rtl/xbar_ring_core_copy.sv
+++ b/rtl/xbar_ring_core_copy.sv
@@ -93,6 +93,7 @@
     end else begin
       register_data[2:0] = tile_id;
       register_data[10:8] = 3'(FIFO_DEPTH);
+      register_data[15:12] = DESIGN_REVISION;
     end
   end
 
