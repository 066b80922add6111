// Switch tile testbench

module xbar_tile_tb;

  import xbar_ref_model::*;
  import xbar_tb_link::*;

  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_OFFSET_NS = 1.303;
  localparam int RING_TIMEOUT = 300;
  localparam int IDLE_SLACK = 3;
  localparam int TEST_MODE_GAP = 8;

  // Clocks and resets

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic test_mode = 1'b0;
  bit ring_clock_stopped = 0;
  real core_period_ns = 0.909;
  real core_half_ns;

  // In test_mode the ring domain runs on clk_core, and so does the ring engine
  wire ring_clock = test_mode ? clk_core : clk_ring;

  // Tile pins

  logic [2:0] tile_id;
  logic scrub_step = 1'b0;
  logic [47:0] ring_in = FRAME_IDLE;
  wire [47:0] ring_out;
  logic [3:0] rx_valid = '0;
  logic [3:0][65:0] rx_flit = '0;
  wire [3:0] rx_credit;
  wire [3:0] tx_valid;
  wire [3:0][65:0] tx_flit;
  logic [3:0] tx_credit = '0;
  wire [7:0] scan_out;

  xbar_tile dut (
    .clk_core   (clk_core),
    .clk_ring   (clk_ring),
    .rst_core_n (rst_core_n),
    .rst_ring_n (rst_ring_n),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (8'h00),
    .scan_out   (scan_out),
    .tile_id    (tile_id),
    .scrub_step (scrub_step),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .rx0_valid  (rx_valid[0]),
    .rx0_flit   (rx_flit[0]),
    .rx0_credit (rx_credit[0]),
    .tx0_valid  (tx_valid[0]),
    .tx0_flit   (tx_flit[0]),
    .tx0_credit (tx_credit[0]),
    .rx1_valid  (rx_valid[1]),
    .rx1_flit   (rx_flit[1]),
    .rx1_credit (rx_credit[1]),
    .tx1_valid  (tx_valid[1]),
    .tx1_flit   (tx_flit[1]),
    .tx1_credit (tx_credit[1]),
    .rx2_valid  (rx_valid[2]),
    .rx2_flit   (rx_flit[2]),
    .rx2_credit (rx_credit[2]),
    .tx2_valid  (tx_valid[2]),
    .tx2_flit   (tx_flit[2]),
    .tx2_credit (tx_credit[2]),
    .rx3_valid  (rx_valid[3]),
    .rx3_flit   (rx_flit[3]),
    .rx3_credit (rx_credit[3]),
    .tx3_valid  (tx_valid[3]),
    .tx3_flit   (tx_flit[3]),
    .tx3_credit (tx_credit[3])
  );

  // Bench state

  string test_name;
  int seed;
  int tile_number;
  int errors = 0;
  xbar_random rng;
  xbar_tile_model model;
  xbar_tile_model candidates[$];
  xbar_scoreboard scoreboard;
  xbar_link_end partner[PORTS];
  int packet_number[PORTS][AGENTS];

  // core edges and the state of the core reset
  longint cycle = 0;
  bit core_in_reset = 1;
  longint reset_fall_edge = 0;
  longint reset_edge = -1;
  bit scoreboard_enabled = 0;
  longint partner_reset_on[PORTS];
  longint partner_reset_off[PORTS];

  // spine stages between the tile and its link partners
  logic [3:0] stage_credit_to_partner = '0;
  logic [3:0] stage_valid_to_partner = '0;
  logic [3:0][65:0] stage_flit_to_partner = '0;

  // stage outputs held back until late in the cycle
  bit late_inputs = 0;
  bit late_pending = 0;
  logic [3:0] late_valid = '0;
  logic [3:0][65:0] late_flit = '0;
  logic [3:0] late_credit = '0;

  // requests from the tests to the core engine
  bit route_begin_request = 0;
  int route_begin_dest;
  logic [1:0] route_begin_port;
  bit route_end_request = 0;
  bit route_end_error;

  // route writes that traffic showed in effect before their answer
  int routed_by_new_entry = 0;

  // scrub steps
  int scrub_period = 64;
  int scrub_percent = 0;

  // background traffic
  bit traffic_on[PORTS];
  int traffic_dests[PORTS][$];
  int traffic_min_length = 1;
  int traffic_max_length = 6;
  int traffic_headless_percent = 0;

  // figures
  int max_latency = 0;
  longint latency_flits = 0;
  bit latency_exact = 0;
  bit window_on = 0;
  longint window_cycles = 0;
  longint window_rx[PORTS];
  longint window_tx[PORTS];
  longint window_credit[PORTS];
  logic [3:0][65:0] previous_tx_flit;

  // ring
  longint ring_cycle = 0;
  bit ring_in_reset = 1;
  longint ring_fall_cycle = 0;
  frame_t ring_drive_queue[$];
  bit ring_drive_pass[$];
  bit ring_drive_request[$];
  frame_t ring_expect[longint];
  bit ring_waiting = 0;
  bit ring_response_ready = 0;
  frame_t ring_response;
  longint ring_response_cycle;
  longint ring_request_sample_cycle;
  longint ring_answer_cycle = 0;
  bit ring_collect = 0;
  frame_t collected_frame[$];
  longint collected_cycle[$];

  // Failures

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0t edge %0d: %s", $realtime, cycle, message);
    if (errors >= 25) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic void note(string message);
    $display("[%0t edge %0d] %s", $realtime, cycle, message);
  endfunction

  // Clocks

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.909;
    // Round each half period to an even number of picoseconds, so that no core edge
    // meets a ring edge, which all fall on odd picoseconds.
    core_half_ns = 2.0 * $floor(core_period_ns * 1000.0 / 4.0) / 1000.0;
    fork
      forever #(core_half_ns) clk_core = ~clk_core;
      begin
        #(RING_OFFSET_NS);
        forever begin
          #(RING_PERIOD_NS / 2.0);
          clk_ring = ring_clock_stopped ? 1'b0 : ~clk_ring;
        end
      end
    join_none
  end

  // Watchdog

  initial begin
    longint limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns))
      limit_ns = 400000;
    #(limit_ns * 1.0);
    fail($sformatf("watchdog: run did not end within %0d ns", limit_ns));
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // Core engine
  //
  // At every clk_core edge: judge what the tile loaded at the previous edge, step the
  // model with the inputs sampled now, step the link partners, and load the spine stages.

  function automatic string output_difference(xbar_tile_model expected);
    string text;
    text = "";
    for (int port = 0; port < PORTS; port++) begin
      if (tx_valid[port] !== expected.out_valid[port])
        text = {text, $sformatf(" tx%0d_valid %b expected %b;", port, tx_valid[port],
                                expected.out_valid[port])};
      if (tx_flit[port] !== expected.out_flit[port])
        text = {text, $sformatf(" tx%0d_flit %h expected %h;", port, tx_flit[port],
                                expected.out_flit[port])};
      if (rx_credit[port] !== expected.out_credit[port])
        text = {text, $sformatf(" rx%0d_credit %b expected %b;", port, rx_credit[port],
                                expected.out_credit[port])};
    end
    return text;
  endfunction

  function automatic bit same_outputs(xbar_tile_model first, xbar_tile_model second);
    return first.out_valid === second.out_valid && first.out_flit === second.out_flit &&
           first.out_credit === second.out_credit;
  endfunction

  function automatic void judge_model();
    int match;
    string difference;
    match = -1;
    foreach (candidates[index])
      if (match < 0 && output_difference(candidates[index]) == "")
        match = index;
    if (match < 0) begin
      difference = output_difference(candidates[0]);
      fail($sformatf("tile outputs differ from the model:%s", difference));
      match = 0;
    end
    if (match > 0)
      routed_by_new_entry++;
    model = candidates[match];
  endfunction

  function automatic void judge_idle();
    for (int port = 0; port < PORTS; port++)
      if (tx_valid[port] !== 1'b0 || rx_credit[port] !== 1'b0 || tx_flit[port] !== '0)
        fail($sformatf("port %0d not idle in core reset: tx_valid %b rx_credit %b tx_flit %h",
                       port, tx_valid[port], rx_credit[port], tx_flit[port]));
  endfunction

  function automatic void step_model();
    xbar_tile_model alternative;

    // route writes requested by the tests
    if (route_end_request) begin
      if (route_end_error && model.pending_applied)
        fail("route write ended with error but the tile already routes by it");
      model.route_write_end(route_end_error);
      route_end_request = 0;
    end
    if (route_begin_request) begin
      model.route_write_begin(route_begin_dest, route_begin_port);
      route_begin_request = 0;
    end

    // A route write takes effect at an edge that the ports do not show, so while it
    // is open the tile may route by the old or the new entry.
    if (model.route_write_open()) begin
      alternative = model.with_pending_applied();
      model.step(rx_valid, rx_flit, tx_credit, cycle);
      alternative.step(rx_valid, rx_flit, tx_credit, cycle);
      candidates.delete();
      candidates.push_back(model);
      if (!same_outputs(model, alternative))
        candidates.push_back(alternative);
    end else begin
      model.step(rx_valid, rx_flit, tx_credit, cycle);
      candidates.delete();
      candidates.push_back(model);
    end
    if (model.breach != "")
      fail($sformatf("stimulus broke the link protocol: %s", model.breach));
  endfunction

  function automatic void account_window();
    if (!window_on)
      return;
    window_cycles++;
    for (int port = 0; port < PORTS; port++) begin
      if (rx_valid[port] === 1'b1)
        window_rx[port]++;
      else
        fail($sformatf("workload: rx%0d idles", port));
      if (tx_valid[port] === 1'b1)
        window_tx[port]++;
      else
        fail($sformatf("workload: tx%0d idles", port));
      if (rx_credit[port] === 1'b1)
        window_credit[port]++;
      if (window_cycles > 1 && tx_flit[port] !== ~previous_tx_flit[port])
        fail($sformatf("workload: tx%0d_flit %h does not toggle every bit from %h", port,
                       tx_flit[port], previous_tx_flit[port]));
    end
    previous_tx_flit = tx_flit;
  endfunction

  function automatic void step_partners();
    bit arrived;
    flit_t arrived_flit;
    longint sent_edge;
    string message;
    int latency;
    logic [3:0] next_valid;
    logic [3:0][65:0] next_flit;
    logic [3:0] next_credit;

    for (int port = 0; port < PORTS; port++) begin
      // the stages load the partner's registers as they were before this edge
      next_valid[port] = partner[port].out_valid;
      next_flit[port] = partner[port].out_flit;
      next_credit[port] = partner[port].out_credit;

      // partner reset follows the tile's, late by up to seven cycles
      if (cycle == partner_reset_on[port])
        partner[port].set_reset(1);
      if (cycle == partner_reset_off[port])
        partner[port].set_reset(0);

      partner[port].step(stage_credit_to_partner[port], stage_valid_to_partner[port],
                         stage_flit_to_partner[port], cycle, arrived, arrived_flit);
      if (partner[port].error != "")
        fail(partner[port].error);
      if (arrived && scoreboard_enabled) begin
        message = scoreboard.deliver(port, arrived_flit, sent_edge);
        if (message != "")
          fail($sformatf("output %0d: %s", port, message));
        else if (sent_edge >= 0) begin
          // partner register, stage, FIFO write, output register, stage, partner
          latency = int'(cycle - sent_edge) - 4;
          latency_flits++;
          if (latency > max_latency)
            max_latency = latency;
          if (latency_exact && latency != 1)
            fail($sformatf("output %0d: flit %h took %0d cycles port register to port register",
                           port, arrived_flit, latency));
        end
      end
    end

    // load the spine stages
    late_pending = late_inputs;
    if (late_inputs) begin
      late_valid = next_valid;
      late_flit = next_flit;
      late_credit = next_credit;
      rx_valid <= ~next_valid;
      rx_flit <= ~next_flit;
      tx_credit <= ~next_credit;
    end else begin
      rx_valid <= next_valid;
      rx_flit <= next_flit;
      tx_credit <= next_credit;
    end
    stage_credit_to_partner <= rx_credit;
    stage_valid_to_partner <= tx_valid;
    stage_flit_to_partner <= tx_flit;
  endfunction

  always @(posedge clk_core) begin
    cycle++;

    // judge the outputs loaded at the previous edge
    if (!core_in_reset && candidates.size() > 0)
      judge_model();
    else if (core_in_reset && cycle > reset_fall_edge + IDLE_SLACK)
      judge_idle();
    account_window();

    // step the model, or reset it at edge R
    if (!core_in_reset) begin
      step_model();
    end else if (cycle == reset_edge) begin
      model.reset();
      candidates.delete();
      candidates.push_back(model);
      core_in_reset = 0;
      scoreboard.clear();
      scoreboard_enabled = 1;
    end

    step_partners();

    // scrub steps
    if (scrub_period > 0)
      scrub_step <= (cycle % scrub_period) == 0;
    else
      scrub_step <= rng.chance(scrub_percent);
  end

  // Settle late inputs a quarter cycle before the edge
  //
  // The pins carry the complement of the stage outputs from the edge until after the
  // falling edge, so a register that took them at the falling edge would hold a
  // complement and its copy would disagree with the other two.

  always @(negedge clk_core) begin
    if (late_pending) begin
      #(core_half_ns / 2.0);
      rx_valid = late_valid;
      rx_flit = late_flit;
      tx_credit = late_credit;
      late_pending = 0;
    end
  end

  // Scrub steps in about a third of the cycles, so that each walker meets its FIFO at
  // every occupancy and pointer distance
  function automatic void use_frequent_scrub();
    scrub_period = 0;
    scrub_percent = 30;
    note("scrub steps in 30% of the cycles");
  endfunction

  function automatic void use_late_inputs();
    late_inputs = 1;
    note("link inputs show their complement until three quarters into each cycle");
  endfunction

  // Ring engine
  //
  // A frame driven at ring edge j is sampled by the tile at j+1 and, when it passes,
  // is seen on ring_out at edge j+3.

  always @(posedge ring_clock) begin
    frame_t observed;
    frame_t next_frame;
    bit pass;
    bit request;
    ring_cycle++;
    observed = ring_out;

    if (ring_in_reset) begin
      if (ring_cycle > ring_fall_cycle + IDLE_SLACK && observed !== FRAME_IDLE)
        fail($sformatf("ring_out not idle in ring reset: %s", frame_text(observed)));
    end else if (ring_expect.exists(ring_cycle)) begin
      if (observed !== ring_expect[ring_cycle])
        fail($sformatf("frame for another node changed in passing: %s, expected %s",
                       frame_text(observed), frame_text(ring_expect[ring_cycle])));
      ring_expect.delete(ring_cycle);
    end else if (observed[47:46] === STATUS_IDLE) begin
      if (observed !== FRAME_IDLE)
        fail($sformatf("idle frame on ring_out is %h, expected %h", observed, FRAME_IDLE));
    end else begin
      ring_answer_cycle = ring_cycle;
      if (ring_collect) begin
        collected_frame.push_back(observed);
        collected_cycle.push_back(ring_cycle);
      end else if (ring_waiting) begin
        ring_response = observed;
        ring_response_cycle = ring_cycle;
        ring_response_ready = 1;
        ring_waiting = 0;
      end else begin
        fail($sformatf("unexpected frame on ring_out: %s", frame_text(observed)));
      end
    end

    // drive the next frame
    next_frame = FRAME_IDLE;
    pass = 0;
    request = 0;
    if (ring_drive_queue.size() > 0) begin
      next_frame = ring_drive_queue.pop_front();
      pass = ring_drive_pass.pop_front();
      request = ring_drive_request.pop_front();
    end
    ring_in <= next_frame;
    if (pass)
      ring_expect[ring_cycle + 3] = next_frame;
    if (request) begin
      ring_request_sample_cycle = ring_cycle + 1;
      ring_waiting = 1;
      ring_response_ready = 0;
    end
  end

  // Test helpers: time

  task automatic wait_core(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(negedge ring_clock);
  endtask

  task automatic wait_edge(longint edge_number);
    while (cycle < edge_number)
      @(negedge clk_core);
  endtask

  // Test helpers: traffic

  function automatic xbar_packet new_packet(int port, int dest, int length);
    xbar_packet packet;
    packet = make_packet(rng, port, dest, packet_number[port][dest], length);
    packet_number[port][dest] = (packet_number[port][dest] + 1) % 65536;
    return packet;
  endfunction

  function automatic void send_packet(int port, xbar_packet packet);
    packet.queued_edge = cycle;
    scoreboard.expect_packet(packet);
    partner[port].queue(packet);
  endfunction

  function automatic void send(int port, int dest, int length);
    send_packet(port, new_packet(port, dest, length));
  endfunction

  // A body or tail flit that no head precedes
  function automatic void send_headless(int port, int dest, bit tail);
    flit_t flit;
    flit = {1'b0, tail, rng.next()};
    flit[3:0] = 4'(dest);
    partner[port].queue_raw(flit, port);
  endfunction

  function automatic void dests_of_output(int output_port, ref int dests[$]);
    dests.delete();
    for (int agent = 0; agent < AGENTS; agent++)
      if (model.route[agent] == output_port)
        dests.push_back(agent);
  endfunction

  function automatic int dest_for_output(int output_port);
    int dests[$];
    dests_of_output(output_port, dests);
    if (dests.size() == 0)
      return -1;
    return dests[rng.range(0, dests.size() - 1)];
  endfunction

  // Keep every port with traffic on supplied with packets
  initial begin
    forever begin
      @(negedge clk_core);
      if (!core_in_reset && scoreboard_enabled)
        for (int port = 0; port < PORTS; port++)
          if (traffic_on[port] && traffic_dests[port].size() > 0 &&
              partner[port].send_queue.size() < 3) begin
            if (traffic_headless_percent > 0 && rng.chance(traffic_headless_percent))
              send_headless(port, rng.range(0, AGENTS - 1), rng.chance(50));
            else
              send(port, traffic_dests[port][rng.range(0, traffic_dests[port].size() - 1)],
                   rng.range(traffic_min_length, traffic_max_length));
          end
    end
  end

  function automatic void traffic_all_dests(int port);
    traffic_dests[port].delete();
    for (int agent = 0; agent < AGENTS; agent++)
      traffic_dests[port].push_back(agent);
    traffic_on[port] = 1;
  endfunction

  function automatic void traffic_stop();
    for (int port = 0; port < PORTS; port++)
      traffic_on[port] = 0;
  endfunction

  // Wait until every packet is delivered and every credit is back
  task automatic drain(string phase, int limit = 4000);
    int waited;
    bit settled;
    waited = 0;
    settled = 0;
    while (!settled && waited < limit) begin
      @(negedge clk_core);
      waited++;
      settled = !core_in_reset && scoreboard.outstanding() == 0 && model.idle() &&
                candidates.size() == 1;
      for (int port = 0; port < PORTS; port++)
        settled &= !partner[port].sending() && partner[port].slots.size() == 0 &&
                   partner[port].credits == FIFO_DEPTH && model.credit[port] == FIFO_DEPTH;
    end
    if (!settled) begin
      fail($sformatf("%s: not drained after %0d cycles: %s", phase, limit,
                     scoreboard.first_outstanding()));
      for (int port = 0; port < PORTS; port++)
        note($sformatf("port %0d: partner credits %0d, slots %0d, flits to send %0d, tile FIFO %0d, tile credits %0d",
                       port, partner[port].credits, partner[port].slots.size(),
                       partner[port].flits_waiting(), model.occupancy(port), model.credit[port]));
    end else begin
      note($sformatf("%s: drained, %0d packets delivered", phase, scoreboard.packets_delivered));
    end
    // settle the stages
    wait_core(4);
  endtask

  // Test helpers: resets

  // Pulse rst_core_n low for a number of core edges. Partner p enters reset
  // enter_delay[p] edges after the tile and leaves it leave_delay[p] edges after R.
  task automatic core_reset(int length, int enter_delay[PORTS], int leave_delay[PORTS],
                            bit ring_access_after = 0);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    reset_fall_edge = cycle;
    reset_edge = -1;
    core_in_reset = 1;
    scoreboard_enabled = 0;
    scoreboard.clear();
    for (int port = 0; port < PORTS; port++) begin
      partner_reset_on[port] = cycle + 1 + enter_delay[port];
      partner_reset_off[port] = -1;
    end
    note($sformatf("core reset for %0d cycles", length));
    wait_core(length);
    rst_core_n = 1'b1;
    reset_edge = cycle + 2;
    for (int port = 0; port < PORTS; port++)
      partner_reset_off[port] = reset_edge + leave_delay[port] + 1;
  endtask

  task automatic wait_core_reset_end();
    wait_edge(reset_edge + 1);
  endtask

  // Pulse rst_ring_n low for a number of ring edges. Frames stop one cycle before the
  // reset ends, so that none reaches the tile while its synchronizers release it, and the
  // task returns in the ring cycle in which the reset ends.
  task automatic ring_reset(int length);
    @(negedge ring_clock);
    rst_ring_n = 1'b0;
    ring_in_reset = 1;
    ring_fall_cycle = ring_cycle;
    ring_waiting = 0;
    ring_expect.delete();
    note($sformatf("ring reset for %0d ring cycles", length));
    wait_ring(length - 1);
    ring_drive_queue.delete();
    ring_drive_pass.delete();
    ring_drive_request.delete();
    wait_ring(1);
    rst_ring_n = 1'b1;
    ring_in_reset = 0;
  endtask

  // Test helpers: ring accesses

  // In test mode the tile refuses a request for up to five ring cycles after its last
  // answer leaves, while the core side of the handshake returns to idle. The interface
  // gives no such interval, so the bench leaves a gap between accesses there.
  task automatic ring_pace();
    if (test_mode)
      while (ring_cycle < ring_answer_cycle + TEST_MODE_GAP)
        @(negedge ring_clock);
  endtask

  // Send one request and wait for its answer
  task automatic ring_request(frame_t frame, output frame_t response, output bit answered);
    int waited;
    ring_pace();
    @(negedge ring_clock);
    ring_response_ready = 0;
    ring_drive_queue.push_back(frame);
    ring_drive_pass.push_back(0);
    ring_drive_request.push_back(1);
    waited = 0;
    answered = 0;
    while (!ring_response_ready && waited < RING_TIMEOUT) begin
      @(negedge ring_clock);
      waited++;
    end
    if (!ring_response_ready) begin
      fail($sformatf("no answer to %s within %0d ring cycles", frame_text(frame), RING_TIMEOUT));
      ring_waiting = 0;
      response = '0;
      return;
    end
    answered = 1;
    response = ring_response;
    ring_response_ready = 0;
  endtask

  // Check the fields that every answer keeps
  function automatic bit answer_fields_ok(frame_t request, frame_t response);
    if (response[47:46] !== STATUS_DONE && response[47:46] !== STATUS_ERROR) begin
      fail($sformatf("answer to %s has status %b", frame_text(request), response[47:46]));
      return 0;
    end
    if (response[45] !== request[45] || response[43:32] !== request[43:32]) begin
      fail($sformatf("answer %s does not match request %s", frame_text(response),
                     frame_text(request)));
      return 0;
    end
    if (response[47:46] === STATUS_DONE && !frame_parity_ok(response)) begin
      fail($sformatf("done frame with wrong parity: %s", frame_text(response)));
      return 0;
    end
    return 1;
  endfunction

  // A register access whose outcome the model predicts
  task automatic register_access(bit write, int addr, logic [31:0] wdata,
                                 output logic [31:0] rdata);
    frame_t request;
    frame_t response;
    bit answered;
    bit expect_error;
    logic [31:0] expect_data;
    bit route_write;

    route_write = write && addr <= ADDR_ROUTE_LAST;
    if (route_write) begin
      expect_error = 0;
      expect_data = '0;
      @(negedge clk_core);
      route_begin_dest = addr;
      route_begin_port = wdata[1:0];
      route_begin_request = 1;
    end else begin
      expect_error = model.access(write, addr, wdata, expect_data);
    end

    request = frame_make(STATUS_REQUEST, write, tile_number, addr, wdata);
    ring_request(request, response, answered);
    rdata = response[31:0];
    if (route_write) begin
      @(negedge clk_core);
      route_end_error = !answered || response[47:46] !== STATUS_DONE;
      route_end_request = 1;
      @(negedge clk_core);
    end
    if (!answered || !answer_fields_ok(request, response))
      return;
    if (expect_error && response[47:46] !== STATUS_ERROR)
      fail($sformatf("%s answered %s, expected error", frame_text(request), frame_text(response)));
    if (!expect_error && response[47:46] !== STATUS_DONE)
      fail($sformatf("%s answered %s, expected done", frame_text(request), frame_text(response)));
    if (!expect_error && !write && response[31:0] !== expect_data)
      fail($sformatf("read of 0x%02h gave 0x%08h, expected 0x%08h", addr, response[31:0],
                     expect_data));
    if (write && response[31:0] !== wdata)
      fail($sformatf("write of 0x%08h to 0x%02h answered with data 0x%08h", wdata, addr,
                     response[31:0]));
  endtask

  task automatic read_expect(int addr);
    logic [31:0] rdata;
    register_access(0, addr, '0, rdata);
  endtask

  task automatic write_expect(int addr, logic [31:0] wdata);
    logic [31:0] rdata;
    register_access(1, addr, wdata, rdata);
  endtask

  task automatic read_all_routes();
    for (int agent = 0; agent < AGENTS; agent++)
      read_expect(agent);
  endtask

  // Frames that are not for the tile, back to back
  task automatic ring_pass_burst(int count);
    frame_t frame;
    int node;
    @(negedge ring_clock);
    for (int index = 0; index < count; index++) begin
      frame = {rng.next(), rng.next()};
      node = rng.range(0, 15);
      if (node == tile_number && frame[47:46] == STATUS_REQUEST)
        node = (node + 1 + rng.range(0, 14)) % 16;
      frame[43:40] = 4'(node);
      ring_drive_queue.push_back(frame);
      ring_drive_pass.push_back(1);
      ring_drive_request.push_back(0);
    end
    wait_ring(count + 4);
    if (ring_expect.num() != 0)
      fail($sformatf("%0d passing frames never seen", ring_expect.num()));
  endtask

  // Send two frames, the second offset ring cycles after the first, and collect
  // every frame that comes back. Returns the edge at which the first is driven.
  task automatic ring_send_pair(frame_t first, frame_t second, int offset,
                                output longint first_drive);
    int waited;
    ring_pace();
    @(negedge ring_clock);
    if (ring_drive_queue.size() != 0)
      fail("ring frames still queued before a request pair");
    collected_frame.delete();
    collected_cycle.delete();
    ring_collect = 1;
    first_drive = ring_cycle + 1;
    ring_drive_queue.push_back(first);
    ring_drive_pass.push_back(0);
    ring_drive_request.push_back(0);
    repeat (offset - 1) begin
      ring_drive_queue.push_back(FRAME_IDLE);
      ring_drive_pass.push_back(0);
      ring_drive_request.push_back(0);
    end
    ring_drive_queue.push_back(second);
    ring_drive_pass.push_back(0);
    ring_drive_request.push_back(0);
    waited = 0;
    while (collected_frame.size() < 2 && waited < RING_TIMEOUT) begin
      @(negedge ring_clock);
      waited++;
    end
    wait_ring(8);
    ring_collect = 0;
  endtask

  // A second request while the tile may still hold the first. Traffic must be stopped,
  // since the writes change the route table outside the core engine's bookkeeping.
  task automatic ring_busy_sweep(string phase);
    frame_t first;
    frame_t second;
    frame_t answer;
    longint first_drive;
    longint second_seen;
    int first_index;
    int second_index;
    int first_addr;
    int second_addr;
    logic [1:0] first_port;
    logic [1:0] second_port;
    bit second_write;
    int latency;
    int held_count;
    int taken_count;
    int refused_count;

    // time one write alone
    first = frame_make(STATUS_REQUEST, 1, tile_number, 0, 32'(model.route[0]));
    ring_send_pair(first, FRAME_IDLE, 1, first_drive);
    if (collected_frame.size() != 1) begin
      fail($sformatf("%s: %0d answers to one write", phase, collected_frame.size()));
      return;
    end
    latency = int'(collected_cycle[0] - first_drive);
    note($sformatf("%s: a write is answered %0d ring cycles after it is driven", phase, latency));

    held_count = 0;
    taken_count = 0;
    refused_count = 0;
    for (int offset = 1; offset <= latency + 8; offset++) begin
      first_addr = offset % AGENTS;
      second_addr = (offset + 7) % AGENTS;
      first_port = model.route[first_addr] + 2'd1;
      second_port = model.route[second_addr] + 2'd2;
      second_write = offset % 3 != 0;
      first = frame_make(STATUS_REQUEST, 1, tile_number, first_addr,
                         32'hB5A0_0000 | 32'(offset << 8) | 32'(first_port));
      if (second_write)
        second = frame_make(STATUS_REQUEST, 1, tile_number, second_addr,
                            32'h4C30_0000 | 32'(offset << 8) | 32'(second_port));
      else
        second = frame_make(STATUS_REQUEST, 0, tile_number, ADDR_TILE_INFO, 32'h0000_7E00);
      ring_send_pair(first, second, offset, first_drive);
      second_seen = first_drive + offset + 3;

      // sort the answers
      first_index = -1;
      second_index = -1;
      foreach (collected_frame[index]) begin
        if (collected_frame[index][45:32] === first[45:32] && first_index < 0)
          first_index = index;
        else if (collected_frame[index][45:32] === second[45:32] && second_index < 0)
          second_index = index;
      end
      if (collected_frame.size() != 2 || first_index < 0 || second_index < 0) begin
        fail($sformatf("%s: offset %0d: %0d answers, first %s, second %s", phase, offset,
                       collected_frame.size(), first_index < 0 ? "missing" : "seen",
                       second_index < 0 ? "missing" : "seen"));
        foreach (collected_frame[index])
          note($sformatf("answer at ring edge %0d: %s", collected_cycle[index],
                         frame_text(collected_frame[index])));
        continue;
      end

      // the first write completes with its frame unchanged
      answer = collected_frame[first_index];
      if (answer !== {STATUS_DONE, first[45:0]})
        fail($sformatf("%s: offset %0d: first request %s answered %s", phase, offset,
                       frame_text(first), frame_text(answer)));
      else
        model.route[first_addr] = first_port;

      // the second is forwarded at once with error while the first is held
      answer = collected_frame[second_index];
      if (collected_cycle[first_index] > second_seen) begin
        held_count++;
        if (answer !== {STATUS_ERROR, second[45:0]} || collected_cycle[second_index] != second_seen)
          fail($sformatf("%s: offset %0d: request %s sent while the tile held another came back %s at ring edge %0d, expected it with error at %0d",
                         phase, offset, frame_text(second), frame_text(answer),
                         collected_cycle[second_index], second_seen));
      end else if (answer === {STATUS_ERROR, second[45:0]} &&
                   collected_cycle[second_index] == second_seen) begin
        // The interface does not say when a tile that has sent its answer takes the
        // next request, so a refusal with no effect is accepted here.
        refused_count++;
      end else begin
        taken_count++;
        if (second_write && answer !== {STATUS_DONE, second[45:0]} ||
            !second_write && answer !== frame_make(STATUS_DONE, 0, tile_number, ADDR_TILE_INFO,
                                                   tile_info(tile_number)))
          fail($sformatf("%s: offset %0d: request %s reached the tile at ring edge %0d, after the first answer left at %0d, and came back %s at %0d",
                         phase, offset, frame_text(second), second_seen - 2,
                         collected_cycle[first_index] - 2, frame_text(answer),
                         collected_cycle[second_index]));
        else if (second_write)
          model.route[second_addr] = second_port;
      end
    end
    note($sformatf("%s: %0d second requests met a held request, %0d came after its answer and were taken, %0d were refused",
                   phase, held_count, taken_count, refused_count));
    if (held_count == 0 || taken_count == 0)
      fail($sformatf("%s: the sweep never gave both outcomes", phase));

    // the table holds exactly the writes that were taken
    read_all_routes();
    for (int agent = 0; agent < AGENTS; agent++)
      write_expect(agent, 32'(reset_route(tile_number, agent)));
  endtask

  // Stop clk_ring and clock the ring domain from clk_core. Both clocks are low when
  // test_mode changes, so neither the bench nor the tile sees a short clock pulse.
  task automatic enter_test_mode();
    @(negedge clk_ring);
    ring_clock_stopped = 1;
    #(RING_PERIOD_NS);
    @(negedge clk_core);
    test_mode = 1'b1;
    note("test mode: clk_ring stopped, ring domain on clk_core");
    ring_reset(4);
  endtask

  task automatic leave_test_mode();
    @(negedge clk_core);
    test_mode = 1'b0;
    ring_clock_stopped = 0;
    note("test mode off: ring domain on clk_ring");
    ring_reset(4);
  endtask

  // Tests

  task automatic test_workload();
    int pattern_port;
    int virus_dest[PORTS];
    logic [63:0] pattern;
    real slowest;
    real rate;

    // the tile's part of the power virus: 0->1, 1->3, 2->0, 3->2
    virus_dest[0] = 2 * tile_number;
    virus_dest[1] = (2 * tile_number + 2) % AGENTS;
    virus_dest[2] = (2 * tile_number + AGENTS - 1) % AGENTS;
    virus_dest[3] = 2 * tile_number + 1;
    for (int port = 0; port < PORTS; port++) begin
      pattern = rng.next();
      for (int index = 0; index < 1400; index++)
        send_packet(port, make_virus_packet(port, virus_dest[port], 0, pattern));
    end

    // measure once every port streams
    wait_edge(reset_edge + 60);
    for (int port = 0; port < PORTS; port++) begin
      window_rx[port] = 0;
      window_tx[port] = 0;
      window_credit[port] = 0;
    end
    window_cycles = 0;
    window_on = 1;
    note("workload: measuring over 2000 cycles");
    $display("FIGURE virus_start_ns %.3f", $realtime);
    wait_core(2000);
    $display("FIGURE virus_end_ns %.3f", $realtime);
    window_on = 0;

    slowest = 1.0;
    for (int port = 0; port < PORTS; port++) begin
      rate = real'(window_rx[port]) / real'(window_cycles);
      if (rate < slowest)
        slowest = rate;
      rate = real'(window_tx[port]) / real'(window_cycles);
      if (rate < slowest)
        slowest = rate;
      note($sformatf("port %0d: rx %0d, tx %0d, credits %0d flits in %0d cycles", port,
                     window_rx[port], window_tx[port], window_credit[port], window_cycles));
    end
    $display("FIGURE port_gbps %.2f", slowest * 64.0 * 1.1);
    drain("workload");
  endtask

  task automatic test_latency();
    int order[PORTS];
    int dest;
    int length;
    latency_exact = 1;
    use_late_inputs();

    // every permutation of inputs to outputs, one packet each
    for (int a = 0; a < PORTS; a++)
      for (int b = 0; b < PORTS; b++)
        for (int c = 0; c < PORTS; c++)
          for (int d = 0; d < PORTS; d++) begin
            if (a == b || a == c || a == d || b == c || b == d || c == d)
              continue;
            order = '{a, b, c, d};
            for (int port = 0; port < PORTS; port++) begin
              dest = dest_for_output(order[port]);
              send(port, dest, rng.range(1, 4));
            end
            drain($sformatf("latency %0d%0d%0d%0d", a, b, c, d), 200);
          end

    // streams at full rate along one permutation
    note("latency: streams at full rate");
    for (int port = 0; port < PORTS; port++) begin
      dest = dest_for_output((port + 1) % PORTS);
      for (int index = 0; index < 40; index++)
        send(port, dest, rng.range(1, 5));
    end
    drain("latency streams");

    // back-to-back packets of each input to a new output, in lockstep
    for (int round = 0; round < 12; round++) begin
      length = rng.range(1, 3);
      for (int port = 0; port < PORTS; port++)
        send(port, dest_for_output((round + port) % PORTS), length);
    end
    drain("latency alternating outputs");
    latency_exact = 0;
    $display("FIGURE latency_cycles %0d", max_latency);
  endtask

  task automatic test_contention();
    int lengths[5] = '{1, 2, 3, 5, 8};
    int dest;
    use_late_inputs();
    use_frequent_scrub();

    note("contention: inputs 0, 1 and 2 to output 3");
    for (int index = 0; index < 30; index++)
      for (int port = 0; port < 3; port++)
        send(port, dest_for_output(3), lengths[rng.range(0, 4)]);
    drain("contention to output 3");

    note("contention: every input to output 1, receiver slow");
    partner[1].drain_percent = 50;
    for (int index = 0; index < 20; index++)
      for (int port = 0; port < PORTS; port++)
        send(port, dest_for_output(1), lengths[rng.range(0, 4)]);
    drain("contention to output 1");
    partner[1].drain_percent = 100;

    note("contention: two hot outputs, senders with gaps");
    for (int port = 0; port < PORTS; port++)
      partner[port].idle_percent = 20;
    for (int index = 0; index < 25; index++)
      for (int port = 0; port < PORTS; port++) begin
        dest = dest_for_output(port < 2 ? 2 : 0);
        send(port, dest, lengths[rng.range(0, 4)]);
      end
    drain("contention to outputs 0 and 2");

    note("contention: heads wait behind a held output");
    for (int port = 0; port < PORTS; port++)
      partner[port].idle_percent = 0;
    partner[3].hold_slots = 1;
    for (int port = 0; port < PORTS; port++)
      send(port, dest_for_output(3), 8);
    wait_core(60);
    partner[3].hold_slots = 0;
    drain("contention behind held output");
  endtask

  task automatic test_route_change();
    // tile 6 moves agents 0 and 1 from port 0 to port 3; the union of both tables
    // stays free of deadlock
    traffic_dests[1] = '{0, 1, 13, 4};
    traffic_dests[2] = '{0, 1, 12, 9};
    traffic_dests[0] = '{12, 13, 14};
    traffic_dests[3] = '{2, 5, 8, 11, 12};
    for (int port = 0; port < PORTS; port++)
      traffic_on[port] = 1;
    wait_core(300);
    note("route change: agents 0 and 1 to port 3");
    write_expect(0, 32'd3);
    write_expect(1, 32'd3);
    wait_core(300);
    read_expect(0);
    read_expect(1);
    note("route change: agents 0 and 1 back to port 0");
    write_expect(0, 32'd0);
    wait_core(50);
    write_expect(1, 32'd0);
    wait_core(300);
    traffic_stop();
    drain("route change");
    read_all_routes();
    note($sformatf("route change: traffic showed a new entry before its answer %0d times",
                   routed_by_new_entry));
  endtask

  task automatic test_core_reset();
    int enter_delay[PORTS];
    int leave_delay[PORTS];
    frame_t request;
    frame_t response;
    bit answered;
    longint issued_ring;
    int duration;
    logic [31:0] rdata;
    int addr;
    int done_count;
    int error_count;

    // a core reset alone in mid-traffic
    for (int port = 0; port < PORTS; port++)
      traffic_all_dests(port);
    traffic_max_length = 8;
    write_expect(9, 32'd1);
    wait_core(400);
    enter_delay = '{0, 3, 7, 5};
    leave_delay = '{7, 0, 4, 2};
    core_reset(20, enter_delay, leave_delay);

    // a ring access in the first ring cycle after the reset ends
    write_expect(9, 32'd1);
    read_expect(9);
    wait_core(400);

    // R6: a core reset at each core cycle of a ring read
    traffic_stop();
    drain("core reset traffic");
    request = frame_make(STATUS_REQUEST, 0, tile_number, ADDR_TILE_INFO, '0);
    issued_ring = ring_cycle;
    ring_request(request, response, answered);
    duration = int'(real'(ring_cycle - issued_ring) * RING_PERIOD_NS / core_half_ns / 2.0) + 8;
    done_count = 0;
    error_count = 0;
    note($sformatf("core reset during ring reads: a read spans about %0d core cycles", duration));
    enter_delay = '{0, 0, 0, 0};
    leave_delay = '{0, 0, 0, 0};
    for (int offset = 0; offset < duration; offset++) begin
      write_expect(9, 32'd1);
      addr = (offset % 2 == 0) ? 9 : ADDR_TILE_INFO;
      request = frame_make(STATUS_REQUEST, 0, tile_number, addr, '0);
      fork
        ring_request(request, response, answered);
        begin
          @(negedge ring_clock);
          wait_core(offset + 1);
          core_reset(16, enter_delay, leave_delay);
        end
      join
      wait_core_reset_end();
      if (answered && response[47:46] === STATUS_ERROR)
        error_count++;
      if (answered && answer_fields_ok(request, response) && response[47:46] === STATUS_DONE) begin
        done_count++;
        rdata = response[31:0];
        if (addr == 9 && rdata !== 32'd1 && rdata !== 32'(reset_route(tile_number, 9)))
          fail($sformatf("read of ROUTE[9] across a core reset gave 0x%08h", rdata));
        if (addr == ADDR_TILE_INFO && rdata !== tile_info(tile_number))
          fail($sformatf("read of TILE_INFO across a core reset gave 0x%08h", rdata));
      end
      wait_core(20);
    end
    note($sformatf("core reset during ring reads: %0d done, %0d error", done_count, error_count));
    if (done_count == 0 || error_count == 0)
      fail("core resets across a ring read never gave both outcomes, so the sweep missed the access");
    read_all_routes();
  endtask

  task automatic test_ring_reset();
    frame_t request;
    for (int port = 0; port < PORTS; port++)
      traffic_all_dests(port);
    wait_core(200);
    write_expect(15, 32'd0);
    wait_core(100);

    // a read in progress is lost with the ring node
    request = frame_make(STATUS_REQUEST, 0, tile_number, 15, '0);
    @(negedge ring_clock);
    ring_drive_queue.push_back(request);
    ring_drive_pass.push_back(0);
    ring_drive_request.push_back(0);
    wait_ring(1);
    fork
      ring_reset(4);
      begin
        // frames sent in reset are dropped
        @(negedge ring_clock);
        for (int index = 0; index < 3; index++) begin
          ring_drive_queue.push_back(frame_make(STATUS_REQUEST, 0, tile_number, 0, '0));
          ring_drive_pass.push_back(0);
          ring_drive_request.push_back(0);
          ring_drive_queue.push_back(frame_make(STATUS_REQUEST, 1, (tile_number + 1) % 8, 3,
                                                32'h1234_5678));
          ring_drive_pass.push_back(0);
          ring_drive_request.push_back(0);
        end
      end
    join

    // the first ring cycle after the reset ends: the table is kept
    read_expect(15);
    read_expect(ADDR_TILE_INFO);
    wait_core(300);

    // a longer ring reset, then a read in the first cycle after and a write
    ring_reset(10);
    read_expect(ADDR_TILE_INFO);
    write_expect(15, 32'd3);
    read_expect(15);
    wait_core(200);
    traffic_stop();
    drain("ring reset");
  endtask

  task automatic test_reset_pulse();
    int enter_delay[PORTS];
    int leave_delay[PORTS];
    for (int pulse = 0; pulse < 3; pulse++) begin
      for (int port = 0; port < PORTS; port++)
        traffic_all_dests(port);
      wait_core(300);
      case (pulse)
        0: begin
          enter_delay = '{7, 0, 3, 7};
          leave_delay = '{7, 7, 0, 1};
        end
        1: begin
          enter_delay = '{0, 7, 7, 2};
          leave_delay = '{-1, 7, 5, 7};
        end
        default: begin
          enter_delay = '{1, 2, 3, 4};
          leave_delay = '{4, 3, 2, 1};
        end
      endcase
      core_reset(16, enter_delay, leave_delay);
      wait_core_reset_end();
      wait_core(300);
      traffic_stop();
      drain($sformatf("reset pulse %0d", pulse));
    end
  endtask

  task automatic ring_access_sequence(string phase);
    int unmapped[7] = '{8'h14, 8'h1F, 8'h20, 8'h55, 8'h80, 8'hFE, 8'hFF};
    logic [1:0] port;
    traffic_dests[0] = '{0, 5, 9, 14};
    traffic_dests[3] = '{1, 2, 11, 15};
    traffic_on[0] = 1;
    traffic_on[3] = 1;

    note($sformatf("%s: route entries", phase));
    read_all_routes();
    for (int agent = 0; agent < AGENTS; agent++) begin
      port = 2'((reset_route(tile_number, agent) + 1) % 4);
      write_expect(agent, 32'hABCD_EF00 | 32'(port) | 32'(agent << 4));
    end
    read_all_routes();
    for (int agent = 0; agent < AGENTS; agent++)
      write_expect(agent, 32'(reset_route(tile_number, agent)));
    read_all_routes();

    note($sformatf("%s: mismatch counters and tile information", phase));
    for (int addr = ADDR_MISMATCH0; addr <= ADDR_MISMATCH2; addr++) begin
      read_expect(addr);
      write_expect(addr, 32'hFFFF_FFFF);
      read_expect(addr);
    end
    read_expect(ADDR_TILE_INFO);
    write_expect(ADDR_TILE_INFO, 32'h0000_0000);
    read_expect(ADDR_TILE_INFO);

    note($sformatf("%s: unmapped addresses", phase));
    foreach (unmapped[index]) begin
      read_expect(unmapped[index]);
      write_expect(unmapped[index], 32'h0000_0002);
    end
    read_all_routes();

    note($sformatf("%s: frames for other nodes", phase));
    ring_pass_burst(64);
    ring_pass_burst(1);
    traffic_stop();
    drain(phase);

    note($sformatf("%s: a second request while the tile holds one", phase));
    ring_busy_sweep(phase);
  endtask

  task automatic test_ring_access();
    ring_access_sequence("ring access");

    // the same accesses with the ring domain on clk_core
    enter_test_mode();
    ring_access_sequence("ring access in test mode");
    leave_test_mode();
    read_expect(ADDR_TILE_INFO);
    read_all_routes();
  endtask

  task automatic test_parity_error();
    frame_t request;
    frame_t response;
    bit answered;
    int addrs[4] = '{3, 3, ADDR_MISMATCH0, ADDR_TILE_INFO};
    bit writes[4] = '{0, 1, 1, 0};

    traffic_all_dests(1);
    foreach (addrs[index]) begin
      request = frame_make(STATUS_REQUEST, writes[index], tile_number, addrs[index],
                           32'h0000_0001 ^ 32'(reset_route(tile_number, 3)));
      request[44] = ~request[44];
      ring_request(request, response, answered);
      if (!answered)
        continue;
      if (response !== {STATUS_ERROR, request[45:0]})
        fail($sformatf("request with wrong parity %s answered %s, expected it back with error",
                       frame_text(request), frame_text(response)));
      if (ring_response_cycle > ring_request_sample_cycle + 3)
        fail($sformatf("request with wrong parity answered after %0d ring cycles",
                       ring_response_cycle - ring_request_sample_cycle));
    end
    read_expect(3);
    read_expect(ADDR_MISMATCH0);

    // a request with wrong parity for another node passes unchanged
    request = frame_make(STATUS_REQUEST, 1, (tile_number + 3) % 8, 3, 32'h5555_AAAA);
    request[44] = ~request[44];
    @(negedge ring_clock);
    ring_drive_queue.push_back(request);
    ring_drive_pass.push_back(1);
    ring_drive_request.push_back(0);
    wait_ring(6);
    read_all_routes();
    traffic_stop();
    drain("parity error");
  endtask

  task automatic test_headless();
    use_late_inputs();
    use_frequent_scrub();
    note("headless: body and tail flits at idle inputs");
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < 4; index++)
        send_headless(port, rng.range(0, AGENTS - 1), index == 3);
    drain("headless alone");

    note("headless: at one input while another holds a lock");
    send(0, dest_for_output(3), 12);
    wait_core(14);
    for (int index = 0; index < 6; index++)
      send_headless(1, dest_for_output(3), index % 2);
    send(1, dest_for_output(3), 2);
    drain("headless beside a lock");

    note("headless: between packets of one input");
    for (int round = 0; round < 12; round++)
      for (int port = 0; port < PORTS; port++) begin
        send(port, dest_for_output(rng.range(0, 3)), rng.range(1, 4));
        repeat (rng.range(1, 3))
          send_headless(port, rng.range(0, AGENTS - 1), rng.chance(50));
      end
    drain("headless between packets");
  endtask

  task automatic test_random();
    int action;
    logic [31:0] rdata;
    int addr;
    use_late_inputs();
    for (int port = 0; port < PORTS; port++) begin
      traffic_all_dests(port);
      partner[port].idle_percent = rng.range(0, 40);
      partner[port].drain_percent = rng.range(40, 100);
      note($sformatf("random: port %0d sends with %0d%% gaps and frees slots at %0d%%", port,
                     partner[port].idle_percent, partner[port].drain_percent));
    end
    traffic_max_length = 8;
    traffic_headless_percent = 2;
    scrub_period = 0;
    scrub_percent = 3;
    for (int step = 0; step < 40; step++) begin
      action = rng.range(0, 9);
      if (action < 4) begin
        write_expect(rng.range(0, AGENTS - 1), 32'(rng.next()));
      end else if (action < 7) begin
        read_expect(rng.range(0, ADDR_TILE_INFO));
      end else if (action < 8) begin
        write_expect(rng.range(ADDR_MISMATCH0, ADDR_MISMATCH2), 32'(rng.next()));
      end else begin
        addr = rng.range(ADDR_TILE_INFO + 1, 255);
        register_access(rng.chance(50), addr, 32'(rng.next()), rdata);
      end
      wait_core(rng.range(0, 120));
    end
    traffic_stop();
    traffic_headless_percent = 0;
    drain("random");
    for (int agent = 0; agent < AGENTS; agent++)
      write_expect(agent, 32'(reset_route(tile_number, agent)));
  endtask

  // Every run ends by reading the mismatch counters

  task automatic final_checks();
    logic [31:0] rdata;
    for (int addr = ADDR_MISMATCH0; addr <= ADDR_MISMATCH2; addr++) begin
      register_access(0, addr, '0, rdata);
      note($sformatf("MISMATCH%0d = %0d", addr - ADDR_MISMATCH0, rdata));
    end
  endtask

  // Main serial

  initial begin
    int default_tile;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed);
    case (test_name)
      "workload": default_tile = 7;
      "latency": default_tile = 5;
      "contention": default_tile = 2;
      "route_change": default_tile = 6;
      "core_reset": default_tile = 4;
      "ring_reset": default_tile = 1;
      "reset_pulse": default_tile = 0;
      "ring_access": default_tile = 5;
      "parity_error": default_tile = 6;
      "headless": default_tile = 3;
      default: default_tile = rng.range(0, 7);
    endcase
    if (!$value$plusargs("tile=%d", tile_number))
      tile_number = default_tile;
    tile_id = 3'(tile_number);
    note($sformatf("test %s, seed %0d, tile %0d", test_name, seed, tile_number));

    model = new(tile_number);
    scoreboard = new();
    for (int port = 0; port < PORTS; port++) begin
      partner[port] = new($sformatf("partner %0d", port), 64'(seed) * 16 + port);
      partner_reset_on[port] = -1;
      partner_reset_off[port] = -1;
      traffic_on[port] = 0;
    end

    // both resets from time zero, the ring first
    wait_ring(6);
    rst_ring_n = 1'b1;
    wait_ring(1);
    ring_in_reset = 0;
    wait_core(4);
    rst_core_n = 1'b1;
    reset_edge = cycle + 2;
    for (int port = 0; port < PORTS; port++)
      partner_reset_off[port] = reset_edge + 1;
    wait_core_reset_end();
    note("out of reset");

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "contention": test_contention();
      "route_change": test_route_change();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "reset_pulse": test_reset_pulse();
      "ring_access": test_ring_access();
      "parity_error": test_parity_error();
      "headless": test_headless();
      "random": test_random();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    drain("end of test");
    final_checks();
    note($sformatf("%0d packets, %0d flits delivered, longest port-to-port latency %0d cycles",
                   scoreboard.packets_delivered, scoreboard.flits_delivered, max_latency));
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "test failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
