--- a/tb/xbar_tile_tb.sv
+++ b/tb/xbar_tile_tb.sv
@@ -1733,6 +1733,92 @@
 
   // Every run ends by reading the mismatch counters
 
+  // Ring reset cut into an access
+
+  // Send one request, let rst_ring_n fall fall_ns after the edge that drives
+  // it, and judge every answer to it on ring_out until the node is out of
+  // reset. An answer must carry the access's right outcome: done with its read
+  // data, or the error status. No answer at all is also right.
+  task automatic reset_cut_access(bit write, int addr, real fall_ns, int length);
+    frame_t request;
+    frame_t observed;
+    bit expect_error;
+    logic [31:0] expect_data;
+    int answers;
+    bit watching;
+    string access;
+
+    access = $sformatf("%s of 0x%02h with rst_ring_n falling %.1f ns after the request",
+                       write ? "write" : "read", addr, fall_ns);
+    expect_error = model.access(write, addr, '0, expect_data);
+    request = frame_make(STATUS_REQUEST, write, tile_number, addr, '0);
+
+    // drive the request and wait for the edge that sends it
+    @(negedge ring_clock);
+    ring_response_ready = 0;
+    ring_drive_queue.push_back(request);
+    ring_drive_pass.push_back(0);
+    ring_drive_request.push_back(1);
+    wait (ring_waiting);
+
+    answers = 0;
+    watching = 1;
+    fork
+      begin
+        #(fall_ns);
+        rst_ring_n = 1'b0;
+        ring_in_reset = 1;
+        ring_fall_cycle = ring_cycle;
+        ring_waiting = 0;
+        ring_expect.delete();
+        wait_ring(length - 1);
+        ring_drive_queue.delete();
+        ring_drive_pass.delete();
+        ring_drive_request.delete();
+        wait_ring(1);
+        rst_ring_n = 1'b1;
+        ring_in_reset = 0;
+        wait_ring(4);
+        watching = 0;
+      end
+      while (watching) begin
+        @(posedge ring_clock);
+        observed = ring_out;
+        if ((observed[47:46] === STATUS_DONE || observed[47:46] === STATUS_ERROR) &&
+            observed[45] === request[45] && observed[43:32] === request[43:32]) begin
+          answers++;
+          if (answers > 1)
+            fail($sformatf("%s: a second answer %s", access, frame_text(observed)));
+          else if (observed[47:46] === STATUS_DONE && expect_error)
+            fail($sformatf("%s: answered %s, expected an error or no answer", access, frame_text(observed)));
+          else if (observed[47:46] === STATUS_DONE && !write && observed[31:0] !== expect_data)
+            fail($sformatf("%s: answered done with data 0x%08h, expected 0x%08h, an error or no answer",
+                           access, observed[31:0], expect_data));
+        end
+      end
+    join
+    ring_response_ready = 0;
+    note($sformatf("%s: %0d answer%s", access, answers, answers == 1 ? "" : "s"));
+  endtask
+
+  task automatic test_ring_reset_answer();
+    int unmapped = 8'hD9;
+    real fall_ns;
+
+    // falls from the first ring cycle after the request to the seventh, half a
+    // nanosecond apart, against every phase of clk_core
+    for (int step = 0; step <= 60; step++) begin
+      fall_ns = 0.3 + 0.5 * step;
+      reset_cut_access(0, ADDR_TILE_INFO, fall_ns, 4 + step % 5);
+      reset_cut_access(0, unmapped, fall_ns, 4 + step % 5);
+      reset_cut_access(1, unmapped, fall_ns, 4 + step % 5);
+    end
+
+    // the node answers again in the first ring cycle after the reset ends
+    read_expect(ADDR_TILE_INFO);
+    read_expect(unmapped);
+  endtask
+
   task automatic final_checks();
     logic [31:0] rdata;
     for (int addr = ADDR_MISMATCH0; addr <= ADDR_MISMATCH2; addr++) begin
@@ -1756,6 +1842,7 @@
       "random": test_random();
       "mismatch_clear": test_mismatch_clear();
       "mismatch_onset": test_mismatch_onset();
+      "ring_reset_answer": test_ring_reset_answer();
       default: fail($sformatf("no test named %s", name));
     endcase
   endtask
@@ -1783,6 +1870,7 @@
       "headless": default_tile = 3;
       "mismatch_clear": default_tile = 2;
       "mismatch_onset": default_tile = 2;
+      "ring_reset_answer": default_tile = 6;
       default: default_tile = rng.range(0, 7);
     endcase
     if (!$value$plusargs("tile=%d", tile_number))
--- a/tb/xbar_top_tb.sv
+++ b/tb/xbar_top_tb.sv
@@ -1669,6 +1669,94 @@
     host_expect(1, NODE_TOP, ADDR_SCRUB_INTERVAL, 32'd256);
   endtask
 
+  // Ring reset cut into a node 8 access
+
+  // Take one request, let rst_ring_n fall fall_ns after the edge that takes
+  // it, and judge every answer until the master is out of reset. An answer
+  // must carry the access's right outcome: its read data without error, or an
+  // error with zero data. No answer at all is also right.
+  task automatic reset_cut_access(bit write, int addr, real fall_ns, int length);
+    bit expect_error;
+    logic [31:0] expect_data;
+    int answers;
+    bit watching;
+    string access;
+
+    access = $sformatf("%s of node 8 addr 0x%02h with rst_ring_n falling %.1f ns after the take",
+                       write ? "write" : "read", addr, fall_ns);
+    expect_error = fabric.access(write, NODE_TOP, addr, '0, expect_data);
+    if (!expect_error && !write)
+      expect_data = expect_data & ((addr == ADDR_SCRUB_INTERVAL) ? 32'h0000_FFFF : 32'h0000_0001);
+
+    // present the request and wait for the edge that takes it
+    @(negedge ring_clock);
+    host_req_write = write;
+    host_req_node = 4'(NODE_TOP);
+    host_req_addr = 8'(addr);
+    host_req_wdata = '0;
+    host_req_valid = 1'b1;
+    host_taken = 0;
+    host_answered = 0;
+    wait (host_taken);
+
+    answers = 0;
+    watching = 1;
+    fork
+      begin
+        #(fall_ns);
+        rst_ring_n = 1'b0;
+        ring_in_reset = 1;
+        ring_fall_cycle = ring_cycle;
+        host_outstanding = 0;
+        wait_ring(length);
+        rst_ring_n = 1'b1;
+        ready_not_before = ring_cycle + 2 + MARKER_CYCLES;
+        ring_in_reset = 0;
+        wait_ring(4);
+        watching = 0;
+      end
+      while (watching) begin
+        @(posedge ring_clock);
+        if (host_rsp_valid === 1'b1) begin
+          answers++;
+          if (answers > 1)
+            fail($sformatf("%s: a second answer", access));
+          else if (host_rsp_err === 1'b1 && host_rsp_rdata !== '0)
+            fail($sformatf("%s: error answer with data 0x%08h", access, host_rsp_rdata));
+          else if (host_rsp_err === 1'b0 && expect_error)
+            fail($sformatf("%s: answered done with data 0x%08h, expected an error or no answer", access,
+                           host_rsp_rdata));
+          else if (host_rsp_err === 1'b0 && !write && host_rsp_rdata !== expect_data)
+            fail($sformatf("%s: answered done with data 0x%08h, expected 0x%08h, an error or no answer",
+                           access, host_rsp_rdata, expect_data));
+          else if (host_rsp_err !== 1'b0 && host_rsp_err !== 1'b1)
+            fail($sformatf("%s: host_rsp_err is %b", access, host_rsp_err));
+        end
+      end
+    join
+    note($sformatf("%s: %0d answer%s", access, answers, answers == 1 ? "" : "s"));
+  endtask
+
+  task automatic test_ring_reset_answer();
+    int unmapped = 8'hD9;
+    real fall_ns;
+    host_expect(1, NODE_TOP, ADDR_SCRUB_INTERVAL, 32'h0000_D425);
+
+    // falls from the first ring cycle after the take to the seventh, half a
+    // nanosecond apart, against every phase of clk_core
+    for (int step = 0; step <= 60; step++) begin
+      fall_ns = 0.3 + 0.5 * step;
+      reset_cut_access(0, ADDR_SCRUB_INTERVAL, fall_ns, 4 + step % 5);
+      reset_cut_access(0, unmapped, fall_ns, 4 + step % 5);
+      reset_cut_access(1, unmapped, fall_ns, 4 + step % 5);
+    end
+
+    // the ring reset keeps the scrub registers, and the port answers again
+    host_expect(0, NODE_TOP, ADDR_SCRUB_INTERVAL, '0);
+    host_expect(0, NODE_TOP, unmapped, '0);
+    host_expect(1, NODE_TOP, unmapped, '0);
+  endtask
+
   // Main sequence
 
   initial begin
@@ -1718,6 +1806,7 @@
       "random": test_random();
       "mismatch_clear": test_mismatch_clear();
       "mismatch_onset": test_mismatch_onset();
+      "ring_reset_answer": test_ring_reset_answer();
       default: fail($sformatf("no test named %s", test_name));
     endcase
 
