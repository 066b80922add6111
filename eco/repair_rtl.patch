--- a/rtl/xbar_ring_core_copy.sv
+++ b/rtl/xbar_ring_core_copy.sv
@@ -112,15 +112,18 @@
   assign clear[1] = succeeded & write & (address == ADDR_MISMATCH1);
   assign clear[2] = succeeded & write & (address == ADDR_MISMATCH2);
 
-  // answer, and hold the answer until the request falls
+  // Answer, and hold the answer until the request falls. The ring reset
+  // clears ack at once but the held answer only once the request has fallen,
+  // because until the ring node's own reset acts its ack synchronizer can
+  // still show ack and take that answer.
   always_ff @(posedge clk) begin
     disagree <= ~reset & state_differs;
     if (reset) begin
       captured <= 1'b0;
       checked <= 1'b0;
       ack <= 1'b0;
-      error <= 1'b0;
-      read_data <= '0;
+      error <= request & voted_error;
+      read_data <= request ? voted_read_data : '0;
       held <= '0;
     end else begin
       captured <= start;
--- a/rtl/xbar_top_register_copy.sv
+++ b/rtl/xbar_top_register_copy.sv
@@ -84,11 +84,14 @@
   assign read_data = (fail | request_write) ? 16'd0 : read_value;
 
   // Answer on the rising request and hold the answer while ack is high.
-  // Only the ring reset clears this side, so a core reset cannot change a
-  // response that the ring side has already begun to sample.
+  // Only the ring reset acts on this side, so a core reset cannot change a
+  // response that the ring side has already begun to sample. The ring reset
+  // clears ack at once but the held response only once the request has
+  // fallen, because until the master's own reset acts its ack synchronizer
+  // can still show ack and take that response.
   always_ff @(posedge clk) begin
     if (ring_reset) begin
-      handshake <= 18'd0;
+      handshake <= {1'b0, request ? handshake_voted[16:0] : 17'd0};
     end else if (start) begin
       handshake <= {1'b1, fail, read_data};
     end else if (finish) begin
