--- a/tb/xbar_ref_model.sv
+++ b/tb/xbar_ref_model.sv
@@ -33,6 +33,13 @@
   localparam int ADDR_SCRUB_INTERVAL = 8'h00;
   localparam int ADDR_SCRUB_ENABLE = 8'h01;
 
+  // TILE_INFO bits 15:12 read the design revision, 1 from ECO 1 on
+  localparam int DESIGN_REVISION = 1;
+
+  // mismatch counters of a tile, one for each copy, and their saturated count
+  localparam int COUNTERS = ADDR_MISMATCH2 - ADDR_MISMATCH0 + 1;
+  localparam int COUNT_MAX = 16'hFFFF;
+
   // Flit fields
 
   function automatic bit flit_head(flit_t flit);
@@ -117,7 +124,17 @@
   endfunction
 
   function automatic logic [31:0] tile_info(int tile);
-    return 32'(tile) | (32'(FIFO_DEPTH) << 8);
+    return 32'(tile) | (32'(FIFO_DEPTH) << 8) | (32'(DESIGN_REVISION) << 12);
+  endfunction
+
+  // One core edge of a mismatch counter. A clear keeps an onset of its own
+  // cycle, and an onset at the saturated count leaves it there.
+  function automatic int mismatch_next(int count, bit clear, bit onset);
+    if (clear)
+      return int'(onset);
+    if (onset && count < COUNT_MAX)
+      return count + 1;
+    return count;
   endfunction
 
   // Packet and its expected flits
@@ -282,6 +299,7 @@
     logic [1:0] route[AGENTS];
     flit_t last_flit[PORTS];
     int edges_since_reset;
+    int mismatch[COUNTERS];
 
     // pending route write, either not yet or already in effect
     bit pending;
@@ -317,6 +335,8 @@
       end
       for (int agent = 0; agent < AGENTS; agent++)
         route[agent] = 2'(reset_route(tile_id, agent));
+      foreach (mismatch[counter])
+        mismatch[counter] = 0;
       edges_since_reset = 0;
       out_valid = '0;
       out_flit = '0;
@@ -336,6 +356,7 @@
       copy.route = route;
       copy.last_flit = last_flit;
       copy.edges_since_reset = edges_since_reset;
+      copy.mismatch = mismatch;
       copy.pending = pending;
       copy.pending_dest = pending_dest;
       copy.pending_port = pending_port;
@@ -494,6 +515,11 @@
       pending_applied = 0;
     endfunction
 
+    // Mismatch counter events at one core edge
+    function void mismatch_edge(int counter, bit clear, bit onset);
+      mismatch[counter] = mismatch_next(mismatch[counter], clear, onset);
+    endfunction
+
     // Register access as the tile answers it; applies a write without error
     function bit access(bit write, int addr, logic [31:0] wdata, output logic [31:0] rdata);
       rdata = '0;
@@ -504,8 +530,13 @@
           rdata = 32'(route[addr]);
         return 0;
       end
-      if (addr >= ADDR_MISMATCH0 && addr <= ADDR_MISMATCH2)
+      if (addr >= ADDR_MISMATCH0 && addr <= ADDR_MISMATCH2) begin
+        if (write)
+          mismatch_edge(addr - ADDR_MISMATCH0, 1, 0);
+        else
+          rdata = 32'(mismatch[addr - ADDR_MISMATCH0]);
         return 0;
+      end
       if (addr == ADDR_TILE_INFO) begin
         if (write)
           return 1;
--- a/tb/xbar_tb_gates.sv
+++ b/tb/xbar_tb_gates.sv
@@ -0,0 +1,48 @@
+// Requests from the testbenches to the clock gate probes
+
+package xbar_tb_gates;
+
+  // number of the coming clk_core edge, which the bench keeps up to date
+  longint next_edge = 1;
+
+  // bumped at every change of the targets, with an event that wakes the probes
+  int serial = 0;
+  event changed;
+
+  // gates held open, by the start of their place, over a window of edges
+  string strike_place = "";
+  longint strike_first = -1;
+  longint strike_last = -2;
+  int held = 0;
+
+  // the one gate whose open edges are recorded
+  string watch_place = "";
+  longint opened[$];
+
+  // Hold every gate whose place starts with place open from edge first on,
+  // for a number of edges. The window must start after the coming edge, whose
+  // falling edge may have passed.
+  function automatic void strike(string place, longint first, longint edges);
+    strike_place = place;
+    strike_first = first;
+    strike_last = first + edges - 1;
+    held = 0;
+    serial++;
+    ->changed;
+  endfunction
+
+  function automatic void watch(string place);
+    watch_place = place;
+    opened.delete();
+    serial++;
+    ->changed;
+  endfunction
+
+  function automatic void stop();
+    strike_place = "";
+    watch_place = "";
+    serial++;
+    ->changed;
+  endfunction
+
+endpackage
--- a/tb/xbar_tb_probes.sv
+++ b/tb/xbar_tb_probes.sv
@@ -0,0 +1,97 @@
+// Clock gate probes of the testbenches
+
+// The mutant build flattens the design and keeps the names of kit cell
+// instances only, so a bench reaches into the tile at its clock gates, which
+// have the same place in the RTL, in the mutant build and in the netlists. A
+// probe is bound into every gate. It sleeps until the bench names it, and
+// then decides at each falling clock edge for the rising edge that follows,
+// when the gate's latch is open.
+module xbar_tb_gate_probe (
+  input logic clock,
+  input logic enable
+);
+
+  string place;
+  int serial = 0;
+  bit struck = 0;
+  bit watched = 0;
+  bit holding = 0;
+
+  // the edge decided at the last falling edge
+  longint coming = 0;
+
+  function automatic bit starts_with(string prefix);
+    return prefix != "" && place.len() >= prefix.len() && place.substr(0, prefix.len() - 1) == prefix;
+  endfunction
+
+  function automatic bit in_window(longint edge_number);
+    return struck && edge_number >= xbar_tb_gates::strike_first && edge_number <= xbar_tb_gates::strike_last;
+  endfunction
+
+  // match the targets again after a change
+  function automatic void match();
+    serial = xbar_tb_gates::serial;
+    struck = starts_with(xbar_tb_gates::strike_place);
+    watched = place == xbar_tb_gates::watch_place;
+  endfunction
+
+  initial begin
+    string full;
+    string clean;
+    int first;
+    int last;
+
+    // reduce the path to the gate's place under dut, with dots for the
+    // netlists' hierarchy dividers
+    full = $sformatf("%m");
+    clean = "";
+    for (int i = 0; i < full.len(); i++)
+      if (full[i] == "/")
+        clean = {clean, "."};
+      else if (full[i] != "\\" && full[i] != " ")
+        clean = {clean, string'(full[i])};
+    first = 0;
+    last = clean.len();
+    for (int i = 0; i + 4 <= clean.len(); i++)
+      if (first == 0 && clean.substr(i, i + 3) == "dut.")
+        first = i + 4;
+    for (int i = 0; i + 11 <= clean.len(); i++)
+      if (clean.substr(i, i + 10) == ".u_tb_probe")
+        last = i;
+    place = clean.substr(first, last - 1);
+
+    forever begin
+      if (xbar_tb_gates::serial == serial)
+        @(xbar_tb_gates::changed);
+      match();
+      while (struck || watched || holding) begin
+        @(negedge clock);
+        coming = xbar_tb_gates::next_edge;
+        if (xbar_tb_gates::serial != serial)
+          match();
+
+        // record the gate open at the coming edge
+        if (watched && enable === 1'b1)
+          xbar_tb_gates::opened.push_back(coming);
+
+        if (!holding && in_window(coming)) begin
+          force ICGx2_ASAP7_75t_L.ENA = 1'b1;
+          holding = 1;
+          xbar_tb_gates::held++;
+        end
+
+        // Release at the rising edge, while the latch is closed, so that it
+        // takes the enable again at the falling edge. A release in the open
+        // phase need not wake the latch.
+        @(posedge clock);
+        if (holding && !in_window(coming + 1)) begin
+          release ICGx2_ASAP7_75t_L.ENA;
+          holding = 0;
+        end
+      end
+    end
+  end
+
+endmodule
+
+bind ICGx2_ASAP7_75t_L xbar_tb_gate_probe u_tb_probe (.clock(CLK), .enable(ENA));
--- a/tb/xbar_tile_tb.sv
+++ b/tb/xbar_tile_tb.sv
@@ -11,6 +11,13 @@
   localparam int IDLE_SLACK = 3;
   localparam int TEST_MODE_GAP = 8;
 
+  // The core side acts on a ring request at the fifth core edge after the ring
+  // edge that raises it: two synchronizer stages, capture, check, and the edge
+  // that loads the counter. An onset reaches a counter two edges after the strike
+  // of a FIFO slot, through the copy's registered flag.
+  localparam int CLEAR_AFTER_RING_EDGE = 5;
+  localparam int ONSET_AFTER_STRIKE = 2;
+
   // Clocks and resets
 
   logic clk_core = 1'b0;
@@ -161,6 +168,18 @@
   bit ring_collect = 0;
   frame_t collected_frame[$];
   longint collected_cycle[$];
+  longint request_drive_cycle = -1;
+
+  // onsets placed against the clear of a mismatch counter
+  bit edge_log_on = 0;
+  longint core_edge_at_ring[longint];
+  int aim_delay = -1;
+  bit aim_armed = 0;
+  longint aim_ring_edge = -1;
+  int aim_relation = 0;
+  string aim_place = "";
+  longint aim_clear_edge = -1;
+  longint aim_onset_edge = -1;
 
   // Failures
 
@@ -381,6 +400,7 @@
 
   always @(posedge clk_core) begin
     cycle++;
+    xbar_tb_gates::next_edge = cycle + 1;
 
     // judge the outputs loaded at the previous edge
     if (!core_in_reset && candidates.size() > 0)
@@ -451,6 +471,10 @@
     bit request;
     ring_cycle++;
     observed = ring_out;
+    if (edge_log_on)
+      core_edge_at_ring[ring_cycle] = cycle;
+    if (aim_armed && ring_cycle == aim_ring_edge)
+      aim_fire();
 
     if (ring_in_reset) begin
       if (ring_cycle > ring_fall_cycle + IDLE_SLACK && observed !== FRAME_IDLE)
@@ -494,9 +518,21 @@
       ring_request_sample_cycle = ring_cycle + 1;
       ring_waiting = 1;
       ring_response_ready = 0;
+      request_drive_cycle = ring_cycle;
+      if (aim_armed)
+        aim_ring_edge = ring_cycle + aim_delay;
     end
   end
 
+  // Strike the FIFO slots so that the onset lands at the edge asked for, once the
+  // ring edge that raises the clear's request is known
+  function automatic void aim_fire();
+    aim_clear_edge = cycle + CLEAR_AFTER_RING_EDGE;
+    aim_onset_edge = aim_clear_edge + aim_relation;
+    xbar_tb_gates::strike(aim_place, aim_onset_edge - ONSET_AFTER_STRIKE, 1);
+    aim_armed = 0;
+  endfunction
+
   // Test helpers: time
 
   task automatic wait_core(int count);
@@ -878,13 +914,16 @@
       ring_send_pair(first, second, offset, first_drive);
       second_seen = first_drive + offset + 3;
 
-      // sort the answers
+      // Sort the answers by write bit, node and address. A done read carries the
+      // parity of its data, which differs from the request's.
       first_index = -1;
       second_index = -1;
       foreach (collected_frame[index]) begin
-        if (collected_frame[index][45:32] === first[45:32] && first_index < 0)
+        if ({collected_frame[index][45], collected_frame[index][43:32]} === {first[45], first[43:32]} &&
+            first_index < 0)
           first_index = index;
-        else if (collected_frame[index][45:32] === second[45:32] && second_index < 0)
+        else if ({collected_frame[index][45], collected_frame[index][43:32]} === {second[45], second[43:32]} &&
+                 second_index < 0)
           second_index = index;
       end
       if (collected_frame.size() != 2 || first_index < 0 || second_index < 0) begin
@@ -1429,6 +1468,269 @@
       write_expect(agent, 32'(reset_route(tile_number, agent)));
   endtask
 
+  // Mismatch counters and TILE_INFO
+
+  function automatic string counter_gate(int copy);
+    return $sformatf("u_mismatch%0d.u_gate.u_icg", copy);
+  endfunction
+
+  function automatic string slot_gates(int copy, int port);
+    return $sformatf("u_copy%0d.u_input%0d.g_slot[", copy, port);
+  endfunction
+
+  // edges relative to a reference edge, for messages
+  function automatic string edge_list(longint edges[$], longint reference);
+    string text;
+    text = "";
+    foreach (edges[index])
+      text = {text, $sformatf(" %0d", edges[index] - reference)};
+    return text == "" ? " none" : text;
+  endfunction
+
+  task automatic tile_info_check();
+    frame_t request;
+    frame_t response;
+    bit answered;
+    logic [31:0] expected;
+    expected = tile_info(tile_number);
+    request = frame_make(STATUS_REQUEST, 0, tile_number, ADDR_TILE_INFO, '0);
+    ring_request(request, response, answered);
+    if (!answered || !answer_fields_ok(request, response))
+      return;
+    if (response[47:46] !== STATUS_DONE)
+      fail($sformatf("read of TILE_INFO answered %s", frame_text(response)));
+    else if (response[31:0] !== expected)
+      fail($sformatf("TILE_INFO reads 0x%08h with revision %0d in bits 15:12, expected 0x%08h with revision %0d",
+                     response[31:0], response[15:12], expected, DESIGN_REVISION));
+    else
+      note($sformatf("TILE_INFO reads 0x%08h, revision %0d", response[31:0], response[15:12]));
+  endtask
+
+  // A write to MISMATCH[copy], which the model takes as the test orders it
+  task automatic counter_clear(int copy);
+    frame_t request;
+    frame_t response;
+    bit answered;
+    request = frame_make(STATUS_REQUEST, 1, tile_number, ADDR_MISMATCH0 + copy, 32'hFFFF_FFFF);
+    ring_request(request, response, answered);
+    if (answered && answer_fields_ok(request, response) && response !== {STATUS_DONE, request[45:0]})
+      fail($sformatf("clear of MISMATCH%0d answered %s", copy, frame_text(response)));
+  endtask
+
+  task automatic counter_expect(int copy, string name);
+    frame_t request;
+    frame_t response;
+    bit answered;
+    request = frame_make(STATUS_REQUEST, 0, tile_number, ADDR_MISMATCH0 + copy, '0);
+    ring_request(request, response, answered);
+    if (!answered || !answer_fields_ok(request, response))
+      return;
+    if (response[47:46] !== STATUS_DONE)
+      fail($sformatf("%s: read of MISMATCH%0d answered %s", name, copy, frame_text(response)));
+    else if (response[31:0] !== 32'(model.mismatch[copy]))
+      fail($sformatf("%s: MISMATCH%0d reads %0d, expected %0d", name, copy, response[31:0],
+                     model.mismatch[copy]));
+    else
+      note($sformatf("%s: MISMATCH%0d reads %0d", name, copy, response[31:0]));
+  endtask
+
+  // Find the ring edge that raises a clear's request in the tile, from the edge at
+  // which a clear alone opens the counter's gate
+  task automatic calibrate_clear(int copy);
+    xbar_tb_gates::watch(counter_gate(copy));
+    core_edge_at_ring.delete();
+    edge_log_on = 1;
+    wait_core(2);
+    counter_clear(copy);
+    model.mismatch_edge(copy, 1, 0);
+    wait_core(8);
+    edge_log_on = 0;
+    xbar_tb_gates::stop();
+    aim_delay = -1;
+    if (xbar_tb_gates::opened.size() == 0) begin
+      fail("no clock gate probe answered, so the onsets cannot be placed: the build needs tb/xbar_tb_probes.sv");
+      return;
+    end
+    if (xbar_tb_gates::opened.size() != 1) begin
+      fail($sformatf("a clear alone opened the gate of MISMATCH%0d at%s, expected exactly one edge", copy,
+                     edge_list(xbar_tb_gates::opened, 0)));
+      return;
+    end
+    foreach (core_edge_at_ring[ring_edge])
+      if (ring_edge > request_drive_cycle &&
+          core_edge_at_ring[ring_edge] + CLEAR_AFTER_RING_EDGE == xbar_tb_gates::opened[0])
+        aim_delay = int'(ring_edge - request_drive_cycle);
+    if (aim_delay < 0)
+      fail($sformatf("a clear took effect at core edge %0d, which no ring edge after its drive explains",
+                     xbar_tb_gates::opened[0]));
+    else
+      note($sformatf("a clear takes effect %0d core edges after the ring edge %0d edges after its drive",
+                     CLEAR_AFTER_RING_EDGE, aim_delay));
+  endtask
+
+  // Hold FIFO_DEPTH flits at the receiver of one output and park a single flit
+  // behind them in one input FIFO
+  task automatic park_flit(int port_in, int port_out);
+    int dest;
+    int waited;
+    bit parked;
+    dest = dest_for_output(port_out);
+    partner[port_out].hold_slots = 1;
+    for (int index = 0; index <= FIFO_DEPTH; index++)
+      send(port_in, dest, 1);
+    waited = 0;
+    parked = 0;
+    while (!parked && waited < 200) begin
+      wait_core(1);
+      waited++;
+      parked = !partner[port_in].sending() && partner[port_out].slots.size() == FIFO_DEPTH &&
+               model.occupancy(port_in) == 1;
+    end
+    if (!parked)
+      fail($sformatf("no flit parked in FIFO %0d behind output %0d", port_in, port_out));
+    wait_core(4);
+  endtask
+
+  // One case on the counter of one copy: an onset relation edges after a clear,
+  // or an onset alone. The gate of the counter must open at exactly the edges
+  // at which the clear or the count changes it.
+  task automatic counter_case(int copy, bit with_clear, int relation, string name);
+    int port_in;
+    int port_out;
+    longint expected[$];
+    longint reference;
+    int count_before;
+
+    port_in = (copy + 1) % PORTS;
+    port_out = (port_in + 1) % PORTS;
+    park_flit(port_in, port_out);
+    count_before = model.mismatch[copy];
+    xbar_tb_gates::watch(counter_gate(copy));
+    wait_core(2);
+
+    // The slots of the copy's FIFO open at one edge. The occupied slot loads
+    // zero, since no flit arrives and no scrub writes, so the copy's head flit
+    // differs from the vote until the scrub writes the vote back.
+    if (with_clear) begin
+      aim_place = slot_gates(copy, port_in);
+      aim_relation = relation;
+      aim_ring_edge = -1;
+      aim_clear_edge = -1;
+      aim_armed = aim_delay >= 0;
+      counter_clear(copy);
+      if (aim_armed || aim_clear_edge < 0) begin
+        fail($sformatf("%s: no onset was placed against the clear", name));
+        aim_armed = 0;
+      end
+      reference = aim_clear_edge;
+
+      // the model's counter, edge by edge
+      if (relation < 0) begin
+        if (count_before < COUNT_MAX)
+          expected.push_back(aim_onset_edge);
+        model.mismatch_edge(copy, 0, 1);
+        model.mismatch_edge(copy, 1, 0);
+        expected.push_back(aim_clear_edge);
+      end else if (relation == 0) begin
+        model.mismatch_edge(copy, 1, 1);
+        expected.push_back(aim_clear_edge);
+      end else begin
+        model.mismatch_edge(copy, 1, 0);
+        model.mismatch_edge(copy, 0, 1);
+        expected.push_back(aim_clear_edge);
+        expected.push_back(aim_onset_edge);
+      end
+    end else begin
+      reference = cycle + 3 + ONSET_AFTER_STRIKE;
+      xbar_tb_gates::strike(slot_gates(copy, port_in), reference - ONSET_AFTER_STRIKE, 1);
+      if (count_before < COUNT_MAX)
+        expected.push_back(reference);
+      model.mismatch_edge(copy, 0, 1);
+    end
+    wait_edge(reference + 6);
+
+    if (xbar_tb_gates::held != FIFO_DEPTH)
+      fail($sformatf("%s: %0d gates of FIFO %0d in copy %0d took the strike, expected %0d", name,
+                     xbar_tb_gates::held, port_in, copy, FIFO_DEPTH));
+    if (xbar_tb_gates::opened != expected)
+      fail($sformatf("%s: the gate of MISMATCH%0d opened at edges%s from the %s, expected%s", name, copy,
+                     edge_list(xbar_tb_gates::opened, reference), with_clear ? "clear" : "onset",
+                     edge_list(expected, reference)));
+    xbar_tb_gates::stop();
+
+    // let the scrub write the vote back, then release the flits
+    scrub_period = 4;
+    wait_core(24);
+    scrub_period = 0;
+    wait_core(4);
+    partner[port_out].hold_slots = 0;
+    drain(name);
+    counter_expect(copy, name);
+  endtask
+
+  // Count every counter up to the saturated count with its gate held open, since
+  // 65,535 onsets take too long. The counters' own increment makes every step.
+  task automatic count_to_max();
+    longint first;
+    for (int copy = 0; copy < COUNTERS; copy++) begin
+      counter_clear(copy);
+      model.mismatch_edge(copy, 1, 0);
+    end
+    first = cycle + 3;
+    note($sformatf("counters: gates held open for %0d edges", COUNT_MAX));
+    xbar_tb_gates::strike("u_mismatch", first, COUNT_MAX);
+    wait_edge(first + COUNT_MAX + 2);
+    if (xbar_tb_gates::held != COUNTERS)
+      fail($sformatf("%0d counter gates took the strike, expected %0d", xbar_tb_gates::held, COUNTERS));
+    xbar_tb_gates::stop();
+    for (int copy = 0; copy < COUNTERS; copy++) begin
+      model.mismatch[copy] = COUNT_MAX;
+      counter_expect(copy, "gates held open");
+    end
+  endtask
+
+  // What the pins can show: the revision, and a clear alone of each counter
+  task automatic test_mismatch_clear();
+    traffic_stop();
+    drain("mismatch counters: start");
+    tile_info_check();
+    for (int copy = 0; copy < COUNTERS; copy++) begin
+      counter_clear(copy);
+      model.mismatch_edge(copy, 1, 0);
+      counter_expect(copy, "clear alone");
+    end
+  endtask
+
+  // Onsets against clears, and at the saturated count. The run needs the clock
+  // gate probes, since no input at the pins makes one copy disagree.
+  task automatic test_mismatch_onset();
+    int relations[3] = '{-1, 0, 1};
+    string names[3] = '{"onset a cycle before the clear", "onset with the clear",
+                        "onset a cycle after the clear"};
+
+    // scrub only where a case asks for it
+    traffic_stop();
+    late_inputs = 0;
+    scrub_period = 0;
+    scrub_percent = 0;
+    drain("mismatch counters: start");
+
+    tile_info_check();
+    calibrate_clear(0);
+    if (aim_delay < 0)
+      return;
+    for (int copy = 0; copy < COUNTERS; copy++)
+      foreach (relations[index])
+        counter_case(copy, 1, relations[index], $sformatf("copy %0d, %s", copy, names[index]));
+
+    count_to_max();
+    for (int copy = 0; copy < COUNTERS; copy++) begin
+      counter_case(copy, 0, 0, $sformatf("copy %0d, onset at 0x%04h", copy, COUNT_MAX));
+      counter_case(copy, 1, 0, $sformatf("copy %0d, onset with the clear at 0x%04h", copy, COUNT_MAX));
+    end
+    scrub_period = 64;
+  endtask
+
   // Every run ends by reading the mismatch counters
 
   task automatic final_checks();
@@ -1439,10 +1741,30 @@
     end
   endtask
 
+  task automatic run_test(string name);
+    case (name)
+      "workload": test_workload();
+      "latency": test_latency();
+      "contention": test_contention();
+      "route_change": test_route_change();
+      "core_reset": test_core_reset();
+      "ring_reset": test_ring_reset();
+      "reset_pulse": test_reset_pulse();
+      "ring_access": test_ring_access();
+      "parity_error": test_parity_error();
+      "headless": test_headless();
+      "random": test_random();
+      "mismatch_clear": test_mismatch_clear();
+      "mismatch_onset": test_mismatch_onset();
+      default: fail($sformatf("no test named %s", name));
+    endcase
+  endtask
+
   // Main serial
 
   initial begin
     int default_tile;
+    string next_test;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
@@ -1459,6 +1781,8 @@
       "ring_access": default_tile = 5;
       "parity_error": default_tile = 6;
       "headless": default_tile = 3;
+      "mismatch_clear": default_tile = 2;
+      "mismatch_onset": default_tile = 2;
       default: default_tile = rng.range(0, 7);
     endcase
     if (!$value$plusargs("tile=%d", tile_number))
@@ -1488,20 +1812,14 @@
     wait_core_reset_end();
     note("out of reset");
 
-    case (test_name)
-      "workload": test_workload();
-      "latency": test_latency();
-      "contention": test_contention();
-      "route_change": test_route_change();
-      "core_reset": test_core_reset();
-      "ring_reset": test_ring_reset();
-      "reset_pulse": test_reset_pulse();
-      "ring_access": test_ring_access();
-      "parity_error": test_parity_error();
-      "headless": test_headless();
-      "random": test_random();
-      default: fail($sformatf("no test named %s", test_name));
-    endcase
+    run_test(test_name);
+
+    // A run may hold a second test, since the sign-off allows twelve runs.
+    if ($value$plusargs("then=%s", next_test)) begin
+      drain($sformatf("end of %s", test_name));
+      note($sformatf("test %s", next_test));
+      run_test(next_test);
+    end
 
     drain("end of test");
     final_checks();
--- a/tb/xbar_top_tb.sv
+++ b/tb/xbar_top_tb.sv
@@ -14,6 +14,14 @@
   localparam int MARKER_CYCLES = 2 * TILES;
   localparam int HOLD_TIMEOUT = 1024;
 
+  // A tile's core side acts on a ring request at the fifth core edge after the
+  // ring edge that raises it: two synchronizer stages, capture, check, and the
+  // edge that loads the counter. An onset reaches a counter two edges after the
+  // strike of a FIFO slot, through the copy's registered flag.
+  localparam int CLEAR_AFTER_RING_EDGE = 5;
+  localparam int ONSET_AFTER_STRIKE = 2;
+  localparam int SCRUB_FAST = 32;
+
   // Clocks and resets
 
   logic clk_core = 1'b0;
@@ -232,6 +240,18 @@
   longint host_answer_cycle;
   bit host_rsp_previous = 0;
 
+  // onsets placed against the clear of a mismatch counter
+  bit edge_log_on = 0;
+  longint core_edge_at_ring[longint];
+  int tile_aim_delay[TILES];
+  int aim_delay = -1;
+  bit aim_armed = 0;
+  longint aim_ring_edge = -1;
+  int aim_relation = 0;
+  string aim_place = "";
+  longint aim_clear_edge = -1;
+  longint aim_onset_edge = -1;
+
   // Failures
 
   function automatic void fail(string message);
@@ -446,6 +466,7 @@
 
   always @(posedge clk_core) begin
     cycle++;
+    xbar_tb_gates::next_edge = cycle + 1;
     judge_ports();
     judge_initial_credits();
     account_window();
@@ -468,6 +489,10 @@
 
   always @(posedge ring_clock) begin
     ring_cycle++;
+    if (edge_log_on)
+      core_edge_at_ring[ring_cycle] = cycle;
+    if (aim_armed && ring_cycle == aim_ring_edge)
+      aim_fire();
     if (ring_in_reset) begin
       if (ring_cycle > ring_fall_cycle + IDLE_SLACK &&
           (host_req_ready !== 1'b0 || host_rsp_valid !== 1'b0))
@@ -499,11 +524,22 @@
         host_taken_cycle = ring_cycle;
         host_outstanding = 1;
         host_req_valid <= 1'b0;
+        if (aim_armed)
+          aim_ring_edge = ring_cycle + aim_delay;
       end
     end
     host_rsp_previous = host_rsp_valid === 1'b1;
   end
 
+  // Strike the FIFO slots so that the onset lands at the edge asked for, once the
+  // ring edge that raises the clear's request in its tile is known
+  function automatic void aim_fire();
+    aim_clear_edge = cycle + CLEAR_AFTER_RING_EDGE;
+    aim_onset_edge = aim_clear_edge + aim_relation;
+    xbar_tb_gates::strike(aim_place, aim_onset_edge - ONSET_AFTER_STRIKE, 1);
+    aim_armed = 0;
+  endfunction
+
   // Test helpers: time
 
   task automatic wait_core(int count);
@@ -1351,6 +1387,288 @@
     drain("random", 20000);
   endtask
 
+  // Mismatch counters and TILE_INFO
+
+  // The parker, agent 2t, enters tile t at input 1, and the holder, agent 2t+1,
+  // leaves it at output 2
+  function automatic string counter_gate(int tile, int copy);
+    return $sformatf("u_tile%0d.u_mismatch%0d.u_gate.u_icg", tile, copy);
+  endfunction
+
+  function automatic string slot_gates(int tile, int copy);
+    return $sformatf("u_tile%0d.u_copy%0d.u_input1.g_slot[", tile, copy);
+  endfunction
+
+  // edges relative to a reference edge, for messages
+  function automatic string edge_list(longint edges[$], longint reference);
+    string text;
+    text = "";
+    foreach (edges[index])
+      text = {text, $sformatf(" %0d", edges[index] - reference)};
+    return text == "" ? " none" : text;
+  endfunction
+
+  task automatic tile_info_check(int tile);
+    bit answered;
+    bit error;
+    logic [31:0] rdata;
+    logic [31:0] expected;
+    expected = tile_info(tile);
+    host_request(0, tile, ADDR_TILE_INFO, '0, answered, error, rdata);
+    if (!answered)
+      return;
+    if (error)
+      fail($sformatf("read of TILE_INFO of tile %0d ended with an error", tile));
+    else if (rdata !== expected)
+      fail($sformatf("TILE_INFO of tile %0d reads 0x%08h with revision %0d in bits 15:12, expected 0x%08h with revision %0d",
+                     tile, rdata, rdata[15:12], expected, DESIGN_REVISION));
+    else
+      note($sformatf("TILE_INFO of tile %0d reads 0x%08h, revision %0d", tile, rdata, rdata[15:12]));
+  endtask
+
+  // A write to MISMATCH[copy], which the model takes as the test orders it
+  task automatic counter_clear(int tile, int copy);
+    bit answered;
+    bit error;
+    logic [31:0] rdata;
+    host_request(1, tile, ADDR_MISMATCH0 + copy, 32'hFFFF_FFFF, answered, error, rdata);
+    if (answered && (error || rdata !== '0))
+      fail($sformatf("clear of MISMATCH%0d of tile %0d ended with err %b and data 0x%08h", copy, tile,
+                     error, rdata));
+  endtask
+
+  task automatic counter_expect(int tile, int copy, string name);
+    bit answered;
+    bit error;
+    logic [31:0] rdata;
+    host_request(0, tile, ADDR_MISMATCH0 + copy, '0, answered, error, rdata);
+    if (!answered)
+      return;
+    if (error)
+      fail($sformatf("%s: read of MISMATCH%0d of tile %0d ended with an error", name, copy, tile));
+    else if (rdata !== 32'(fabric.tiles[tile].mismatch[copy]))
+      fail($sformatf("%s: MISMATCH%0d of tile %0d reads %0d, expected %0d", name, copy, tile, rdata,
+                     fabric.tiles[tile].mismatch[copy]));
+    else
+      note($sformatf("%s: MISMATCH%0d of tile %0d reads %0d", name, copy, tile, rdata));
+  endtask
+
+  // Find the ring edge that raises a clear's request in a tile, from the edge at
+  // which a clear alone opens the counter's gate
+  task automatic calibrate_clear(int tile);
+    xbar_tb_gates::watch(counter_gate(tile, 0));
+    core_edge_at_ring.delete();
+    edge_log_on = 1;
+    wait_core(2);
+    counter_clear(tile, 0);
+    fabric.tiles[tile].mismatch_edge(0, 1, 0);
+    wait_core(8);
+    edge_log_on = 0;
+    xbar_tb_gates::stop();
+    tile_aim_delay[tile] = -1;
+    if (xbar_tb_gates::opened.size() == 0) begin
+      fail("no clock gate probe answered, so the onsets cannot be placed: the build needs tb/xbar_tb_probes.sv");
+      return;
+    end
+    if (xbar_tb_gates::opened.size() != 1) begin
+      fail($sformatf("a clear alone opened the gate of MISMATCH0 of tile %0d at%s, expected exactly one edge",
+                     tile, edge_list(xbar_tb_gates::opened, 0)));
+      return;
+    end
+    foreach (core_edge_at_ring[ring_edge])
+      if (ring_edge > host_taken_cycle &&
+          core_edge_at_ring[ring_edge] + CLEAR_AFTER_RING_EDGE == xbar_tb_gates::opened[0])
+        tile_aim_delay[tile] = int'(ring_edge - host_taken_cycle);
+    if (tile_aim_delay[tile] < 0)
+      fail($sformatf("a clear in tile %0d took effect at core edge %0d, which no ring edge after the request explains",
+                     tile, xbar_tb_gates::opened[0]));
+    else
+      note($sformatf("a clear in tile %0d takes effect %0d core edges after the ring edge %0d edges after the host's request",
+                     tile, CLEAR_AFTER_RING_EDGE, tile_aim_delay[tile]));
+  endtask
+
+  task automatic set_scrub(bit enable);
+    host_expect(1, NODE_TOP, ADDR_SCRUB_ENABLE, 32'(enable));
+    // let a step that is already pending end
+    wait_core(8);
+  endtask
+
+  // Hold FIFO_DEPTH flits at the holder and park a single flit behind them in
+  // the parker's FIFO of the tile
+  task automatic park_flit(int tile);
+    int parker;
+    int holder;
+    int waited;
+    bit parked;
+    parker = 2 * tile;
+    holder = parker + 1;
+    agent[holder].hold_slots = 1;
+    for (int index = 0; index <= FIFO_DEPTH; index++)
+      send(parker, holder, 1);
+    waited = 0;
+    parked = 0;
+    while (!parked && waited < 400) begin
+      wait_core(1);
+      waited++;
+      parked = !agent[parker].sending() && agent[holder].slots.size() == FIFO_DEPTH;
+    end
+    if (!parked)
+      fail($sformatf("no flit parked in input 1 of tile %0d", tile));
+    wait_core(20);
+  endtask
+
+  // One case on the counter of one copy of a tile: an onset relation edges
+  // after a clear, or an onset alone. The gate of the counter must open at
+  // exactly the edges at which the clear or the count changes it.
+  task automatic counter_case(int tile, int copy, bit with_clear, int relation, string name);
+    longint expected[$];
+    longint reference;
+    int count_before;
+
+    park_flit(tile);
+    count_before = fabric.tiles[tile].mismatch[copy];
+    xbar_tb_gates::watch(counter_gate(tile, copy));
+    wait_core(2);
+
+    // The slots of the copy's FIFO open at one edge. The occupied slot loads
+    // zero, since no flit arrives and no scrub writes, so the copy's head flit
+    // differs from the vote until the scrub writes the vote back.
+    if (with_clear) begin
+      aim_place = slot_gates(tile, copy);
+      aim_relation = relation;
+      aim_delay = tile_aim_delay[tile];
+      aim_ring_edge = -1;
+      aim_clear_edge = -1;
+      aim_armed = aim_delay >= 0;
+      counter_clear(tile, copy);
+      if (aim_armed || aim_clear_edge < 0) begin
+        fail($sformatf("%s: no onset was placed against the clear", name));
+        aim_armed = 0;
+      end
+      reference = aim_clear_edge;
+
+      // the model's counter, edge by edge
+      if (relation < 0) begin
+        if (count_before < COUNT_MAX)
+          expected.push_back(aim_onset_edge);
+        fabric.tiles[tile].mismatch_edge(copy, 0, 1);
+        fabric.tiles[tile].mismatch_edge(copy, 1, 0);
+        expected.push_back(aim_clear_edge);
+      end else if (relation == 0) begin
+        fabric.tiles[tile].mismatch_edge(copy, 1, 1);
+        expected.push_back(aim_clear_edge);
+      end else begin
+        fabric.tiles[tile].mismatch_edge(copy, 1, 0);
+        fabric.tiles[tile].mismatch_edge(copy, 0, 1);
+        expected.push_back(aim_clear_edge);
+        expected.push_back(aim_onset_edge);
+      end
+    end else begin
+      reference = cycle + 3 + ONSET_AFTER_STRIKE;
+      xbar_tb_gates::strike(slot_gates(tile, copy), reference - ONSET_AFTER_STRIKE, 1);
+      if (count_before < COUNT_MAX)
+        expected.push_back(reference);
+      fabric.tiles[tile].mismatch_edge(copy, 0, 1);
+    end
+    wait_edge(reference + 6);
+
+    if (xbar_tb_gates::held != FIFO_DEPTH)
+      fail($sformatf("%s: %0d gates of input 1 of tile %0d in copy %0d took the strike, expected %0d", name,
+                     xbar_tb_gates::held, tile, copy, FIFO_DEPTH));
+    if (xbar_tb_gates::opened != expected)
+      fail($sformatf("%s: the gate of MISMATCH%0d of tile %0d opened at edges%s from the %s, expected%s", name,
+                     copy, tile, edge_list(xbar_tb_gates::opened, reference), with_clear ? "clear" : "onset",
+                     edge_list(expected, reference)));
+    xbar_tb_gates::stop();
+
+    // let the scrub write the vote back, then release the flits
+    set_scrub(1);
+    wait_core(2 * SCRUB_FAST + 16);
+    set_scrub(0);
+    agent[2 * tile + 1].hold_slots = 0;
+    drain(name);
+    counter_expect(tile, copy, name);
+  endtask
+
+  // Count the counters of a tile up to the saturated count with their gates held
+  // open, since 65,535 onsets take too long. The counters' own increment makes
+  // every step.
+  task automatic count_to_max(int tile);
+    longint first;
+    for (int copy = 0; copy < COUNTERS; copy++) begin
+      counter_clear(tile, copy);
+      fabric.tiles[tile].mismatch_edge(copy, 1, 0);
+    end
+    first = cycle + 3;
+    note($sformatf("counters of tile %0d: gates held open for %0d edges", tile, COUNT_MAX));
+    xbar_tb_gates::strike($sformatf("u_tile%0d.u_mismatch", tile), first, COUNT_MAX);
+    wait_edge(first + COUNT_MAX + 2);
+    if (xbar_tb_gates::held != COUNTERS)
+      fail($sformatf("%0d counter gates of tile %0d took the strike, expected %0d", xbar_tb_gates::held, tile,
+                     COUNTERS));
+    xbar_tb_gates::stop();
+    for (int copy = 0; copy < COUNTERS; copy++) begin
+      fabric.tiles[tile].mismatch[copy] = COUNT_MAX;
+      counter_expect(tile, copy, "gates held open");
+    end
+  endtask
+
+  // What the pins can show: the revision of every tile, and a clear alone of
+  // each counter
+  task automatic test_mismatch_clear();
+    traffic_stop();
+    drain("mismatch counters: start");
+    for (int tile = 0; tile < TILES; tile++) begin
+      tile_info_check(tile);
+      for (int copy = 0; copy < COUNTERS; copy++) begin
+        counter_clear(tile, copy);
+        fabric.tiles[tile].mismatch_edge(copy, 1, 0);
+        counter_expect(tile, copy, "clear alone");
+      end
+    end
+  endtask
+
+  // Onsets against clears, and at the saturated count. The run needs the clock
+  // gate probes, since no input at the pins makes one copy disagree.
+  task automatic test_mismatch_onset();
+    int relations[3] = '{-1, 0, 1};
+    string names[3] = '{"onset a cycle before the clear", "onset with the clear",
+                        "onset a cycle after the clear"};
+    int copy_tile[COUNTERS] = '{1, 4, 6};
+    int saturated_tile = 7;
+    int tile;
+
+    // scrub only where a case asks for it
+    traffic_stop();
+    drain("mismatch counters: start");
+    host_expect(1, NODE_TOP, ADDR_SCRUB_INTERVAL, SCRUB_FAST);
+    set_scrub(0);
+
+    for (tile = 0; tile < TILES; tile++)
+      tile_info_check(tile);
+
+    for (int copy = 0; copy < COUNTERS; copy++) begin
+      tile = copy_tile[copy];
+      calibrate_clear(tile);
+      if (tile_aim_delay[tile] < 0)
+        return;
+      foreach (relations[index])
+        counter_case(tile, copy, 1, relations[index], $sformatf("tile %0d copy %0d, %s", tile, copy,
+                                                                 names[index]));
+    end
+
+    calibrate_clear(saturated_tile);
+    count_to_max(saturated_tile);
+    for (int copy = 0; copy < COUNTERS; copy++) begin
+      counter_case(saturated_tile, copy, 0, 0, $sformatf("tile %0d copy %0d, onset at 0x%04h", saturated_tile,
+                                                         copy, COUNT_MAX));
+      counter_case(saturated_tile, copy, 1, 0, $sformatf("tile %0d copy %0d, onset with the clear at 0x%04h",
+                                                         saturated_tile, copy, COUNT_MAX));
+    end
+    set_scrub(1);
+    host_expect(1, NODE_TOP, ADDR_SCRUB_INTERVAL, 32'd256);
+  endtask
+
   // Main sequence
 
   initial begin
@@ -1371,6 +1689,8 @@
       last_tx_flit[a] = '0;
       first_credit_edge[a] = -1;
     end
+    foreach (tile_aim_delay[tile])
+      tile_aim_delay[tile] = -1;
 
     // both resets from time zero, the ring first
     wait_ring(6);
@@ -1396,6 +1716,8 @@
       "host_access": test_host_access();
       "memory_agent": test_memory_agent();
       "random": test_random();
+      "mismatch_clear": test_mismatch_clear();
+      "mismatch_onset": test_mismatch_onset();
       default: fail($sformatf("no test named %s", test_name));
     endcase
 
--- a/tb/xbar_upset_top_tb.sv
+++ b/tb/xbar_upset_top_tb.sv
@@ -11,6 +11,9 @@
   localparam real RING_OFFSET_NS = 1.303;
   localparam int HOST_WAIT_LIMIT = 1500;
 
+  // TILE_INFO of tile 5: revision 1, FIFO_DEPTH and the tile number
+  localparam logic [31:0] TILE5_INFO = 32'h0000_1505;
+
   // Clocks and resets
 
   logic clk_core = 1'b0;
@@ -345,9 +348,9 @@
   // Cases
 
   task automatic case_ring_idle_status();
-    host_read(4'd5, ADDR_TILE_INFO, 32'h0000_0505);
-    idle_upset_read(4'd5, ADDR_TILE_INFO, 32'h0000_0505, 0);
-    idle_upset_read(4'd5, ADDR_TILE_INFO, 32'h0000_0505, 1);
+    host_read(4'd5, ADDR_TILE_INFO, TILE5_INFO);
+    idle_upset_read(4'd5, ADDR_TILE_INFO, TILE5_INFO, 0);
+    idle_upset_read(4'd5, ADDR_TILE_INFO, TILE5_INFO, 1);
     for (int copy = 0; copy < COPIES; copy++)
       host_read(4'd6, ADDR_MISMATCH0 + 8'(copy), 32'd0);
   endtask
