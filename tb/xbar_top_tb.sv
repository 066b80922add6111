// Spine top testbench

module xbar_top_tb;

  import xbar_ref_model::*;
  import xbar_tb_link::*;

  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_OFFSET_NS = 1.303;
  // A core reset reaches the agent pins through the synchronizers, the tile's output
  // register and the spine stage, so the pins are judged idle from the fifth edge.
  localparam int IDLE_SLACK = 4;
  localparam int HOST_TIMEOUT = 1200;
  localparam int MARKER_CYCLES = 2 * TILES;
  localparam int HOLD_TIMEOUT = 1024;

  // Clocks and resets

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic test_mode = 1'b0;
  bit ring_clock_stopped = 0;
  bit core_clock_stopped = 0;
  real core_period_ns = 0.909;
  real core_half_ns;

  // In test_mode the ring domain and the host port run on clk_core, and so does the
  // host engine
  wire ring_clock = test_mode ? clk_core : clk_ring;

  // Top pins

  logic host_req_valid = 1'b0;
  wire host_req_ready;
  logic host_req_write = 1'b0;
  logic [3:0] host_req_node = '0;
  logic [7:0] host_req_addr = '0;
  logic [31:0] host_req_wdata = '0;
  wire host_rsp_valid;
  wire host_rsp_err;
  wire [31:0] host_rsp_rdata;
  wire [15:0] scan_out;
  logic [AGENTS-1:0] ag_rx_valid = '0;
  logic [AGENTS-1:0][65:0] ag_rx_flit = '0;
  wire [AGENTS-1:0] ag_rx_credit;
  wire [AGENTS-1:0] ag_tx_valid;
  wire [AGENTS-1:0][65:0] ag_tx_flit;
  logic [AGENTS-1:0] ag_tx_credit = '0;

  xbar_top dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_write (host_req_write),
    .host_req_node  (host_req_node),
    .host_req_addr  (host_req_addr),
    .host_req_wdata (host_req_wdata),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_err   (host_rsp_err),
    .host_rsp_rdata (host_rsp_rdata),
    .ag00_rx_valid  (ag_rx_valid[0]),
    .ag00_rx_flit   (ag_rx_flit[0]),
    .ag00_rx_credit (ag_rx_credit[0]),
    .ag00_tx_valid  (ag_tx_valid[0]),
    .ag00_tx_flit   (ag_tx_flit[0]),
    .ag00_tx_credit (ag_tx_credit[0]),
    .ag01_rx_valid  (ag_rx_valid[1]),
    .ag01_rx_flit   (ag_rx_flit[1]),
    .ag01_rx_credit (ag_rx_credit[1]),
    .ag01_tx_valid  (ag_tx_valid[1]),
    .ag01_tx_flit   (ag_tx_flit[1]),
    .ag01_tx_credit (ag_tx_credit[1]),
    .ag02_rx_valid  (ag_rx_valid[2]),
    .ag02_rx_flit   (ag_rx_flit[2]),
    .ag02_rx_credit (ag_rx_credit[2]),
    .ag02_tx_valid  (ag_tx_valid[2]),
    .ag02_tx_flit   (ag_tx_flit[2]),
    .ag02_tx_credit (ag_tx_credit[2]),
    .ag03_rx_valid  (ag_rx_valid[3]),
    .ag03_rx_flit   (ag_rx_flit[3]),
    .ag03_rx_credit (ag_rx_credit[3]),
    .ag03_tx_valid  (ag_tx_valid[3]),
    .ag03_tx_flit   (ag_tx_flit[3]),
    .ag03_tx_credit (ag_tx_credit[3]),
    .ag04_rx_valid  (ag_rx_valid[4]),
    .ag04_rx_flit   (ag_rx_flit[4]),
    .ag04_rx_credit (ag_rx_credit[4]),
    .ag04_tx_valid  (ag_tx_valid[4]),
    .ag04_tx_flit   (ag_tx_flit[4]),
    .ag04_tx_credit (ag_tx_credit[4]),
    .ag05_rx_valid  (ag_rx_valid[5]),
    .ag05_rx_flit   (ag_rx_flit[5]),
    .ag05_rx_credit (ag_rx_credit[5]),
    .ag05_tx_valid  (ag_tx_valid[5]),
    .ag05_tx_flit   (ag_tx_flit[5]),
    .ag05_tx_credit (ag_tx_credit[5]),
    .ag06_rx_valid  (ag_rx_valid[6]),
    .ag06_rx_flit   (ag_rx_flit[6]),
    .ag06_rx_credit (ag_rx_credit[6]),
    .ag06_tx_valid  (ag_tx_valid[6]),
    .ag06_tx_flit   (ag_tx_flit[6]),
    .ag06_tx_credit (ag_tx_credit[6]),
    .ag07_rx_valid  (ag_rx_valid[7]),
    .ag07_rx_flit   (ag_rx_flit[7]),
    .ag07_rx_credit (ag_rx_credit[7]),
    .ag07_tx_valid  (ag_tx_valid[7]),
    .ag07_tx_flit   (ag_tx_flit[7]),
    .ag07_tx_credit (ag_tx_credit[7]),
    .ag08_rx_valid  (ag_rx_valid[8]),
    .ag08_rx_flit   (ag_rx_flit[8]),
    .ag08_rx_credit (ag_rx_credit[8]),
    .ag08_tx_valid  (ag_tx_valid[8]),
    .ag08_tx_flit   (ag_tx_flit[8]),
    .ag08_tx_credit (ag_tx_credit[8]),
    .ag09_rx_valid  (ag_rx_valid[9]),
    .ag09_rx_flit   (ag_rx_flit[9]),
    .ag09_rx_credit (ag_rx_credit[9]),
    .ag09_tx_valid  (ag_tx_valid[9]),
    .ag09_tx_flit   (ag_tx_flit[9]),
    .ag09_tx_credit (ag_tx_credit[9]),
    .ag10_rx_valid  (ag_rx_valid[10]),
    .ag10_rx_flit   (ag_rx_flit[10]),
    .ag10_rx_credit (ag_rx_credit[10]),
    .ag10_tx_valid  (ag_tx_valid[10]),
    .ag10_tx_flit   (ag_tx_flit[10]),
    .ag10_tx_credit (ag_tx_credit[10]),
    .ag11_rx_valid  (ag_rx_valid[11]),
    .ag11_rx_flit   (ag_rx_flit[11]),
    .ag11_rx_credit (ag_rx_credit[11]),
    .ag11_tx_valid  (ag_tx_valid[11]),
    .ag11_tx_flit   (ag_tx_flit[11]),
    .ag11_tx_credit (ag_tx_credit[11]),
    .ag12_rx_valid  (ag_rx_valid[12]),
    .ag12_rx_flit   (ag_rx_flit[12]),
    .ag12_rx_credit (ag_rx_credit[12]),
    .ag12_tx_valid  (ag_tx_valid[12]),
    .ag12_tx_flit   (ag_tx_flit[12]),
    .ag12_tx_credit (ag_tx_credit[12]),
    .ag13_rx_valid  (ag_rx_valid[13]),
    .ag13_rx_flit   (ag_rx_flit[13]),
    .ag13_rx_credit (ag_rx_credit[13]),
    .ag13_tx_valid  (ag_tx_valid[13]),
    .ag13_tx_flit   (ag_tx_flit[13]),
    .ag13_tx_credit (ag_tx_credit[13]),
    .ag14_rx_valid  (ag_rx_valid[14]),
    .ag14_rx_flit   (ag_rx_flit[14]),
    .ag14_rx_credit (ag_rx_credit[14]),
    .ag14_tx_valid  (ag_tx_valid[14]),
    .ag14_tx_flit   (ag_tx_flit[14]),
    .ag14_tx_credit (ag_tx_credit[14]),
    .ag15_rx_valid  (ag_rx_valid[15]),
    .ag15_rx_flit   (ag_rx_flit[15]),
    .ag15_rx_credit (ag_rx_credit[15]),
    .ag15_tx_valid  (ag_tx_valid[15]),
    .ag15_tx_flit   (ag_tx_flit[15]),
    .ag15_tx_credit (ag_tx_credit[15])
  );

  // Bench state

  string test_name;
  int seed;
  int errors = 0;
  xbar_random rng;
  xbar_fabric_model fabric;
  xbar_scoreboard scoreboard;
  xbar_link_end agent[AGENTS];
  int packet_number[AGENTS][AGENTS];

  // core edges and the state of the core reset
  longint cycle = 0;
  bit core_in_reset = 1;
  longint reset_fall_edge = 0;
  longint reset_edge = -1;
  bit scoreboard_enabled = 0;
  longint agent_reset_on[AGENTS];
  longint agent_reset_off[AGENTS];
  flit_t last_tx_flit[AGENTS];
  longint first_credit_edge[AGENTS];
  int initial_credits[AGENTS];
  bit credits_checked = 1;

  // background traffic
  bit traffic_on[AGENTS];
  int traffic_dests[AGENTS][$];
  int traffic_min_length = 1;
  int traffic_max_length = 6;

  // figures
  bit latency_exact = 0;
  int max_latency = 0;
  int max_agent_edges = 0;
  longint latency_flits = 0;
  bit window_on = 0;
  longint window_cycles = 0;
  longint window_rx[AGENTS];
  longint window_tx[AGENTS];

  // heads delivered per agent, for the arbitration order
  bit log_heads = 0;
  int head_log[AGENTS][$];

  // memory-like agent
  bit memory_on = 0;
  int memory_agent = 0;
  int memory_source = -1;
  int memory_served = 0;
  bit memory_clients[AGENTS];
  int cluster_outstanding[AGENTS];
  int cluster_answered[AGENTS];

  // ring and host
  longint ring_cycle = 0;
  bit ring_in_reset = 1;
  longint ring_fall_cycle = 0;
  longint ready_not_before = 0;
  bit host_outstanding = 0;
  bit host_taken = 0;
  longint host_taken_cycle;
  bit host_answered = 0;
  bit host_answer_error;
  logic [31:0] host_answer_data;
  longint host_answer_cycle;
  bit host_rsp_previous = 0;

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
      forever begin
        #(core_half_ns);
        clk_core = core_clock_stopped ? 1'b0 : ~clk_core;
      end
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
  // At every clk_core edge: judge the agent ports, step the agents with the values
  // sampled now, and load the agents' registers, which drive the top's inputs.

  function automatic void judge_ports();
    for (int a = 0; a < AGENTS; a++) begin
      if (core_in_reset) begin
        if (cycle > reset_fall_edge + IDLE_SLACK &&
            (ag_tx_valid[a] !== 1'b0 || ag_rx_credit[a] !== 1'b0 || ag_tx_flit[a] !== '0))
          fail($sformatf("agent %02d port not idle in core reset: tx_valid %b rx_credit %b tx_flit %h",
                         a, ag_tx_valid[a], ag_rx_credit[a], ag_tx_flit[a]));
        continue;
      end
      if (ag_tx_valid[a] === 1'b1)
        last_tx_flit[a] = ag_tx_flit[a];
      else if (ag_tx_valid[a] !== 1'b0)
        fail($sformatf("ag%02d_tx_valid is %b", a, ag_tx_valid[a]));
      else if (ag_tx_flit[a] !== last_tx_flit[a])
        fail($sformatf("ag%02d_tx_flit changed to %h while ag%02d_tx_valid is low (held %h)", a,
                       ag_tx_flit[a], a, last_tx_flit[a]));
      if (ag_rx_credit[a] !== 1'b0 && ag_rx_credit[a] !== 1'b1)
        fail($sformatf("ag%02d_rx_credit is %b", a, ag_rx_credit[a]));
    end
  endfunction

  // The first credits after a core reset: five in a row, at the same edge on every agent
  function automatic void judge_initial_credits();
    if (credits_checked || core_in_reset)
      return;
    for (int a = 0; a < AGENTS; a++) begin
      if (ag_rx_credit[a] === 1'b1 && initial_credits[a] < FIFO_DEPTH) begin
        if (first_credit_edge[a] < 0)
          first_credit_edge[a] = cycle;
        if (cycle != first_credit_edge[a] + initial_credits[a])
          fail($sformatf("ag%02d_rx_credit: initial credit at edge R+%0d is not in a row with the first at R+%0d",
                         a, cycle - reset_edge, first_credit_edge[a] - reset_edge));
        initial_credits[a]++;
      end
    end
    if (cycle == reset_edge + 24) begin
      for (int a = 0; a < AGENTS; a++) begin
        if (initial_credits[a] != FIFO_DEPTH)
          fail($sformatf("ag%02d_rx_credit gave %0d initial credits, expected %0d", a,
                         initial_credits[a], FIFO_DEPTH));
        else if (first_credit_edge[a] != first_credit_edge[0])
          fail($sformatf("ag%02d gets its first credit at R+%0d, agent 00 at R+%0d", a,
                         first_credit_edge[a] - reset_edge, first_credit_edge[0] - reset_edge));
        else if (first_credit_edge[a] < reset_edge + 10 || first_credit_edge[a] > reset_edge + 13)
          fail($sformatf("ag%02d gets its first credit at R+%0d", a, first_credit_edge[a] - reset_edge));
      end
      note($sformatf("initial credits seen by the agents at edges R+%0d to R+%0d",
                     first_credit_edge[0] - reset_edge, first_credit_edge[0] - reset_edge + 4));
      credits_checked = 1;
    end
  endfunction

  function automatic void account_window();
    if (!window_on)
      return;
    window_cycles++;
    for (int a = 0; a < AGENTS; a++) begin
      if (ag_rx_valid[a] === 1'b1)
        window_rx[a]++;
      else
        fail($sformatf("workload: ag%02d_rx_valid idles", a));
      if (ag_tx_valid[a] === 1'b1)
        window_tx[a]++;
      else
        fail($sformatf("workload: ag%02d_tx_valid idles", a));
    end
  endfunction

  // Tiles crossed, the latency between agents and the port-to-port latency of each tile
  function automatic void account_latency(int source, int dest, longint sent_edge, flit_t flit);
    int crossed;
    int edges;
    int per_tile;
    crossed = fabric.tiles_crossed(source, dest);
    edges = int'(cycle - sent_edge);
    if (crossed == 0) begin
      fail($sformatf("no path from agent %0d to agent %0d in the model's tables", source, dest));
      return;
    end
    // agent register, then per tile a stage, a FIFO slot and an output register, then
    // the last stage and the agent's write
    per_tile = (edges - 4 - 2 * (crossed - 1) + crossed - 1) / crossed;
    latency_flits++;
    if (per_tile > max_latency)
      max_latency = per_tile;
    if (edges > max_agent_edges)
      max_agent_edges = edges;
    if (latency_exact && edges != 5 + 3 * (crossed - 1))
      fail($sformatf("flit %h from agent %0d to agent %0d across %0d tiles took %0d edges, expected %0d",
                     flit, source, dest, crossed, edges, 5 + 3 * (crossed - 1)));
  endfunction

  function automatic void memory_arrival(flit_t flit);
    xbar_packet packet;
    if (flit_head(flit))
      memory_source = flit_source(flit);
    if (flit_tail(flit) && memory_source >= 0 && memory_clients[memory_source]) begin
      // answer with six flits that carry the request's number
      packet = make_packet(rng, memory_agent, memory_source,
                           packet_number[memory_agent][memory_source], 6);
      packet_number[memory_agent][memory_source]++;
      scoreboard.expect_packet(packet);
      agent[memory_agent].queue(packet);
      memory_served++;
    end
  endfunction

  function automatic void step_agents();
    bit arrived;
    flit_t arrived_flit;
    longint sent_edge;
    string message;
    int source;
    logic [AGENTS-1:0] next_valid;
    logic [AGENTS-1:0][65:0] next_flit;
    logic [AGENTS-1:0] next_credit;

    for (int a = 0; a < AGENTS; a++) begin
      if (cycle == agent_reset_on[a])
        agent[a].set_reset(1);
      if (cycle == agent_reset_off[a])
        agent[a].set_reset(0);

      agent[a].step(ag_rx_credit[a], ag_tx_valid[a], ag_tx_flit[a], cycle, arrived, arrived_flit);
      if (agent[a].error != "")
        fail(agent[a].error);
      if (arrived && scoreboard_enabled) begin
        message = scoreboard.deliver(a, arrived_flit, sent_edge);
        if (message != "") begin
          fail($sformatf("agent %02d: %s", a, message));
        end else begin
          if (flit_head(arrived_flit)) begin
            source = flit_source(arrived_flit);
            if (log_heads)
              head_log[a].push_back(source);
          end
          if (sent_edge >= 0)
            account_latency(scoreboard.last_source, a, sent_edge, arrived_flit);
          if (memory_on && a == memory_agent)
            memory_arrival(arrived_flit);
          if (memory_on && a != memory_agent && flit_tail(arrived_flit) &&
              scoreboard.last_source == memory_agent) begin
            cluster_outstanding[a]--;
            cluster_answered[a]++;
          end
        end
      end
      next_valid[a] = agent[a].out_valid;
      next_flit[a] = agent[a].out_flit;
      next_credit[a] = agent[a].out_credit;
    end
    ag_rx_valid <= next_valid;
    ag_rx_flit <= next_flit;
    ag_tx_credit <= next_credit;
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    judge_ports();
    judge_initial_credits();
    account_window();
    if (core_in_reset && cycle == reset_edge) begin
      core_in_reset = 0;
      scoreboard.clear();
      scoreboard_enabled = 1;
      fabric.reset_core();
      for (int a = 0; a < AGENTS; a++) begin
        last_tx_flit[a] = '0;
        first_credit_edge[a] = -1;
        initial_credits[a] = 0;
      end
      credits_checked = 0;
    end
    step_agents();
  end

  // Host engine on the ring clock

  always @(posedge ring_clock) begin
    ring_cycle++;
    if (ring_in_reset) begin
      if (ring_cycle > ring_fall_cycle + IDLE_SLACK &&
          (host_req_ready !== 1'b0 || host_rsp_valid !== 1'b0))
        fail($sformatf("host port active in ring reset: ready %b rsp_valid %b", host_req_ready,
                       host_rsp_valid));
    end else begin
      if (ring_cycle <= ready_not_before && host_req_ready !== 1'b0)
        fail($sformatf("host_req_ready high %0d ring cycles after the ring reset, before a marker can return",
                       ring_cycle - ring_fall_cycle));
      if (host_rsp_valid === 1'b1) begin
        if (host_rsp_previous)
          fail("host_rsp_valid high for two ring cycles");
        if (!host_outstanding) begin
          fail("host_rsp_valid without a request outstanding");
        end else begin
          host_answered = 1;
          host_answer_error = host_rsp_err;
          host_answer_data = host_rsp_rdata;
          host_answer_cycle = ring_cycle;
          host_outstanding = 0;
        end
      end else if (host_rsp_valid !== 1'b0) begin
        fail($sformatf("host_rsp_valid is %b", host_rsp_valid));
      end
      if (host_outstanding && ring_cycle > host_taken_cycle + 0 && host_req_ready !== 1'b0)
        fail("host_req_ready high while a request is outstanding");
      if (host_req_valid && host_req_ready === 1'b1) begin
        host_taken = 1;
        host_taken_cycle = ring_cycle;
        host_outstanding = 1;
        host_req_valid <= 1'b0;
      end
    end
    host_rsp_previous = host_rsp_valid === 1'b1;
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

  // agent 2i sends to 2i+2 and agent 2i+1 to 2i-1
  function automatic int virus_dest(int source);
    return (source % 2 == 0) ? (source + 2) % AGENTS : (source + AGENTS - 2) % AGENTS;
  endfunction

  function automatic xbar_packet new_packet(int source, int dest, int length);
    xbar_packet packet;
    packet = make_packet(rng, source, dest, packet_number[source][dest], length);
    packet_number[source][dest] = (packet_number[source][dest] + 1) % 65536;
    return packet;
  endfunction

  function automatic void send_packet(int source, xbar_packet packet);
    packet.queued_edge = cycle;
    scoreboard.expect_packet(packet);
    agent[source].queue(packet);
  endfunction

  function automatic void send(int source, int dest, int length);
    send_packet(source, new_packet(source, dest, length));
  endfunction

  // Keep every agent with traffic on supplied with packets
  initial begin
    forever begin
      @(negedge clk_core);
      if (!core_in_reset && scoreboard_enabled)
        for (int a = 0; a < AGENTS; a++)
          if (traffic_on[a] && traffic_dests[a].size() > 0 && agent[a].send_queue.size() < 3)
            send(a, traffic_dests[a][rng.range(0, traffic_dests[a].size() - 1)],
                 rng.range(traffic_min_length, traffic_max_length));
    end
  end

  function automatic void traffic_everywhere(int exclude_self);
    for (int a = 0; a < AGENTS; a++) begin
      traffic_dests[a].delete();
      for (int dest = 0; dest < AGENTS; dest++)
        if (!(exclude_self && dest == a))
          traffic_dests[a].push_back(dest);
      traffic_on[a] = 1;
    end
  endfunction

  function automatic void traffic_stop();
    for (int a = 0; a < AGENTS; a++)
      traffic_on[a] = 0;
  endfunction

  // Wait until every packet is delivered and every credit is back
  task automatic drain(string phase, int limit = 6000, bit quiet = 0);
    int waited;
    bit settled;
    waited = 0;
    settled = 0;
    while (!settled && waited < limit) begin
      @(negedge clk_core);
      waited++;
      settled = !core_in_reset && scoreboard.outstanding() == 0;
      for (int a = 0; a < AGENTS; a++)
        settled &= !agent[a].sending() && agent[a].slots.size() == 0 &&
                   agent[a].credits == FIFO_DEPTH;
    end
    if (!settled) begin
      fail($sformatf("%s: not drained after %0d cycles: %s", phase, limit,
                     scoreboard.first_outstanding()));
      for (int a = 0; a < AGENTS; a++)
        if (agent[a].sending() || agent[a].credits != FIFO_DEPTH || agent[a].slots.size() != 0)
          note($sformatf("agent %02d: credits %0d, slots %0d, flits to send %0d", a,
                         agent[a].credits, agent[a].slots.size(), agent[a].flits_waiting()));
    end else if (!quiet) begin
      note($sformatf("%s: drained, %0d packets delivered", phase, scoreboard.packets_delivered));
    end
    wait_core(4);
  endtask

  // Test helpers: resets

  // Pulse rst_core_n low for a number of core edges. Agent a enters reset
  // enter_delay[a] edges after the top and leaves it leave_delay[a] edges after R.
  task automatic core_reset(int length, int enter_delay[AGENTS], int leave_delay[AGENTS]);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    reset_fall_edge = cycle;
    reset_edge = -1;
    core_in_reset = 1;
    scoreboard_enabled = 0;
    scoreboard.clear();
    for (int a = 0; a < AGENTS; a++) begin
      agent_reset_on[a] = cycle + 1 + enter_delay[a];
      agent_reset_off[a] = -1;
    end
    note($sformatf("core reset for %0d cycles", length));
    wait_core(length);
    rst_core_n = 1'b1;
    reset_edge = cycle + 2;
    for (int a = 0; a < AGENTS; a++)
      agent_reset_off[a] = reset_edge + leave_delay[a] + 1;
  endtask

  task automatic wait_core_reset_end();
    wait_edge(reset_edge + 1);
  endtask

  // Pulse rst_ring_n low; returns in the ring cycle in which it rises
  task automatic ring_reset(int length);
    @(negedge ring_clock);
    rst_ring_n = 1'b0;
    ring_in_reset = 1;
    ring_fall_cycle = ring_cycle;
    host_outstanding = 0;
    note($sformatf("ring reset for %0d ring cycles", length));
    wait_ring(length);
    rst_ring_n = 1'b1;
    // the master leaves reset two ring edges later and then sends its marker round
    ready_not_before = ring_cycle + 2 + MARKER_CYCLES;
    ring_in_reset = 0;
  endtask

  // Test helpers: host accesses

  task automatic host_request(bit write, int node, int addr, logic [31:0] wdata,
                              output bit answered, output bit error, output logic [31:0] rdata);
    int waited;
    @(negedge ring_clock);
    host_req_write = write;
    host_req_node = 4'(node);
    host_req_addr = 8'(addr);
    host_req_wdata = wdata;
    host_req_valid = 1'b1;
    host_taken = 0;
    host_answered = 0;
    waited = 0;
    while (!host_answered && waited < HOST_TIMEOUT) begin
      @(negedge ring_clock);
      waited++;
    end
    answered = host_answered;
    error = host_answer_error;
    rdata = host_answer_data;
    if (!answered) begin
      fail($sformatf("no answer to %s of node %0d addr 0x%02h within %0d ring cycles",
                     write ? "write" : "read", node, addr, HOST_TIMEOUT));
      host_req_valid = 1'b0;
      host_outstanding = 0;
      return;
    end
    if (node > NODE_TOP && host_answer_cycle != host_taken_cycle + 1)
      fail($sformatf("request to node %0d ended %0d ring cycles after it was taken", node,
                     host_answer_cycle - host_taken_cycle));
  endtask

  // A host access whose outcome the model predicts
  task automatic host_expect(bit write, int node, int addr, logic [31:0] wdata);
    bit answered;
    bit error;
    logic [31:0] rdata;
    bit expect_error;
    logic [31:0] expect_data;
    logic [31:0] mask;
    expect_error = fabric.access(write, node, addr, wdata, expect_data);
    host_request(write, node, addr, wdata, answered, error, rdata);
    if (!answered)
      return;
    mask = '1;
    if (node == NODE_TOP)
      mask = (addr == ADDR_SCRUB_INTERVAL) ? 32'h0000_FFFF : 32'h0000_0001;
    if (error !== expect_error)
      fail($sformatf("%s of node %0d addr 0x%02h ended with err %b, expected %b",
                     write ? "write" : "read", node, addr, error, expect_error));
    else if (!error && !write && (rdata & mask) !== (expect_data & mask))
      fail($sformatf("read of node %0d addr 0x%02h gave 0x%08h, expected 0x%08h", node, addr,
                     rdata, expect_data));
    else if ((error || write) && rdata !== '0)
      fail($sformatf("%s of node %0d addr 0x%02h returned data 0x%08h, expected zero",
                     write ? "write" : "read", node, addr, rdata));
  endtask

  task automatic read_mismatch_counters();
    for (int node = 0; node < TILES; node++)
      for (int addr = ADDR_MISMATCH0; addr <= ADDR_MISMATCH2; addr++)
        host_expect(0, node, addr, '0);
  endtask

  // Tests

  task automatic test_workload();
    logic [63:0] pattern;
    int dest;
    real slowest;
    real rate;
    int slowest_agent;

    // agent 2i to 2i+2 and 2i+1 to 2i-1, so every crossbar is a permutation
    for (int a = 0; a < AGENTS; a++) begin
      dest = virus_dest(a);
      pattern = rng.next();
      for (int index = 0; index < 1300; index++)
        send_packet(a, make_virus_packet(a, dest, 0, pattern));
    end
    wait_edge(reset_edge + 120);
    for (int a = 0; a < AGENTS; a++) begin
      window_rx[a] = 0;
      window_tx[a] = 0;
    end
    window_cycles = 0;
    window_on = 1;
    note("workload: measuring over 2000 cycles");
    $display("FIGURE virus_start_ns %.3f", $realtime);
    wait_core(2000);
    $display("FIGURE virus_end_ns %.3f", $realtime);
    window_on = 0;

    slowest = 1.0;
    slowest_agent = 0;
    for (int a = 0; a < AGENTS; a++) begin
      rate = real'(window_rx[a] < window_tx[a] ? window_rx[a] : window_tx[a]) / real'(window_cycles);
      if (rate < slowest) begin
        slowest = rate;
        slowest_agent = a;
      end
    end
    note($sformatf("workload: slowest agent port %02d at %0.4f flits per cycle", slowest_agent, slowest));
    $display("FIGURE port_gbps %.2f", slowest * 64.0 * 1.1);
    drain("workload");
  endtask

  task automatic test_latency();
    latency_exact = 1;

    // one packet at a time, from every agent across one to eight tiles
    for (int a = 0; a < AGENTS; a++)
      for (int step = 0; step < 4; step++) begin
        send(a, (a + 1 + 4 * step + rng.range(0, 3)) % AGENTS, rng.range(1, 4));
        drain($sformatf("latency from agent %02d", a), 200);
      end

    // every tile swaps its two agents at full rate
    note("latency: agents of each tile stream to each other");
    for (int a = 0; a < AGENTS; a++)
      for (int index = 0; index < 20; index++)
        send(a, a ^ 1, rng.range(1, 5));
    drain("latency swaps");

    // the power-virus permutation, across two tiles at full rate
    note("latency: streams of the power-virus permutation");
    for (int a = 0; a < AGENTS; a++)
      for (int index = 0; index < 20; index++)
        send(a, virus_dest(a), rng.range(1, 5));
    drain("latency permutation");
    latency_exact = 0;
    note($sformatf("latency: %0d flits, longest %0d edges agent to agent", latency_flits,
                   max_agent_edges));
    $display("FIGURE latency_cycles %0d", max_latency);
  endtask

  task automatic test_contention();
    int lengths[5] = '{1, 2, 3, 5, 8};
    int sources[3] = '{4, 7, 8};
    int next_source[AGENTS];
    int delivered[AGENTS];
    int count;
    int checked;

    // agents 4, 7 and 8 reach agent 6 through inputs 0, 2 and 3 of tile 3
    note("contention: agents 4, 7 and 8 to agent 6");
    log_heads = 1;
    head_log[6].delete();
    foreach (sources[index])
      for (int packet = 0; packet < 40; packet++)
        send(sources[index], 6, lengths[rng.range(0, 4)]);
    drain("contention to agent 6");
    log_heads = 0;

    // round-robin order while all three hold packets
    next_source[4] = 7;
    next_source[7] = 8;
    next_source[8] = 4;
    foreach (sources[index])
      delivered[sources[index]] = 0;
    count = 0;
    checked = 0;
    foreach (head_log[6][index]) begin
      if (index >= 4 && delivered[4] < 38 && delivered[7] < 38 && delivered[8] < 38) begin
        checked++;
        if (head_log[6][index] != next_source[head_log[6][index - 1]])
          fail($sformatf("contention: packet %0d at agent 6 from agent %0d follows agent %0d",
                         index, head_log[6][index], head_log[6][index - 1]));
      end
      delivered[head_log[6][index]]++;
    end
    note($sformatf("contention: round-robin order held over %0d of %0d packets", checked,
                   head_log[6].size()));
    if (checked < 60)
      fail("contention: too few packets with all three inputs loaded");

    // many agents to two hot spots, with slow receivers
    note("contention: every agent to agents 0 and 15");
    agent[0].drain_percent = 60;
    agent[15].drain_percent = 40;
    for (int a = 0; a < AGENTS; a++)
      for (int packet = 0; packet < 8; packet++)
        send(a, (packet % 2 == 0) ? 0 : 15, lengths[rng.range(0, 4)]);
    drain("contention to hot spots", 12000);
    agent[0].drain_percent = 100;
    agent[15].drain_percent = 100;

    // Each agent gets packets from itself, its partner and the agents of the same
    // parity on both neighbouring tiles, so every agent's output arbitrates among all
    // four inputs, and slow receivers leave the links without credits.
    note("contention: every agent from four inputs, receivers slow");
    for (int a = 0; a < AGENTS; a++)
      agent[a].drain_percent = 30 + 3 * a;
    for (int packet = 0; packet < 25; packet++)
      for (int a = 0; a < AGENTS; a++) begin
        send(a, a, lengths[rng.range(0, 4)]);
        send(a, a ^ 1, lengths[rng.range(0, 4)]);
        send(a, (a + 2) % AGENTS, lengths[rng.range(0, 4)]);
        send(a, (a + AGENTS - 2) % AGENTS, lengths[rng.range(0, 4)]);
      end
    drain("contention from four inputs", 20000);
    for (int a = 0; a < AGENTS; a++)
      agent[a].drain_percent = 100;

    arbitration_patterns();
  endtask

  // Every round-robin case at every output. Heads from input w fill the slots behind the
  // output and leave its pointer at w+1, then heads from inputs x and i wait together for
  // a credit, with x at or after the pointer and before i, and no other input between
  // them. The head from x must leave first. A link output has five more slots behind it
  // (the next tile's FIFO), and only the inputs that the route tables send to it.
  task automatic arbitration_patterns();
    int source[PORTS];
    int dest;
    int fillers;
    int pointer;
    int first;
    int second;
    int filler;
    int count;
    int checked;
    bit settled;

    note("contention: every round-robin case at every output");
    checked = 0;
    log_heads = 1;
    for (int tile = 0; tile < TILES; tile++)
      for (int port = 0; port < PORTS; port++) begin
        // Sources on inputs 0 to 3, or -1 where no packet for this output can arrive.
        // Packets cross the link between tiles 7 and 0 only to end at the far tile.
        source[1] = 2 * tile;
        source[2] = 2 * tile + 1;
        case (port)
          0: begin
            source[0] = -1;
            source[3] = (tile > 0 && tile < 7) ? 2 * tile + 3 : -1;
          end
          3: begin
            source[0] = (tile > 0 && tile < 7) ? 2 * tile - 2 : -1;
            source[3] = -1;
          end
          default: begin
            source[0] = (2 * tile + AGENTS - 2) % AGENTS + port - 1;
            source[3] = (2 * tile + 2) % AGENTS + port - 1;
          end
        endcase
        case (port)
          0: dest = (2 * tile + AGENTS - 1) % AGENTS;
          1: dest = 2 * tile;
          2: dest = 2 * tile + 1;
          default: dest = (2 * tile + 2) % AGENTS;
        endcase
        fillers = (port == 1 || port == 2) ? FIFO_DEPTH : 2 * FIFO_DEPTH;
        for (int winner = 0; winner < PORTS; winner++)
          for (int distance = 1; distance < PORTS; distance++)
            for (int gap = 1; gap <= distance; gap++) begin
              pointer = (winner - distance + PORTS) % PORTS;
              first = (winner - gap + PORTS) % PORTS;
              second = winner;
              filler = (pointer + PORTS - 1) % PORTS;
              if (source[first] < 0 || source[second] < 0 || source[filler] < 0)
                continue;
              agent[dest].hold_slots = 1;
              repeat (fillers)
                send(source[filler], dest, 1);
              settled = 0;
              for (int waited = 0; waited < 200 && !settled; waited++) begin
                @(negedge clk_core);
                settled = agent[dest].slots.size() == FIFO_DEPTH &&
                          !agent[source[filler]].sending();
              end
              wait_core(12);
              head_log[dest].delete();
              send(source[first], dest, 1);
              send(source[second], dest, 1);
              wait_core(12);
              agent[dest].hold_slots = 0;
              drain("arbitration case", 400, 1);
              count = head_log[dest].size();
              checked++;
              if (!settled || count != fillers - FIFO_DEPTH + 2 ||
                  head_log[dest][count - 2] != source[first] ||
                  head_log[dest][count - 1] != source[second])
                fail($sformatf("contention: tile %0d output %0d with the pointer at input %0d delivered heads from agents %p to agent %02d, expected %0d then %0d last",
                               tile, port, pointer, head_log[dest], dest, source[first],
                               source[second]));
            end
      end
    log_heads = 0;
    note($sformatf("contention: %0d round-robin cases checked", checked));
  endtask

  task automatic test_route_change();
    // tile 6 moves agents 0 and 1 from port 0 to port 3; the union of both tables
    // stays free of deadlock. Packets of agents 12 and 13 to them may overtake.
    traffic_everywhere(1);
    for (int source = 12; source <= 13; source++)
      for (int dest = 0; dest <= 1; dest++) begin
        scoreboard.allow_reorder(source, dest, 1);
        traffic_dests[source].push_back(dest);
        traffic_dests[source].push_back(dest);
        traffic_dests[source].push_back(dest);
      end
    wait_core(400);
    note("route change: tile 6 sends agents 0 and 1 east");
    host_expect(1, 6, 0, 32'd3);
    host_expect(1, 6, 1, 32'd3);
    wait_core(500);
    host_expect(0, 6, 0, '0);
    note("route change: tile 6 sends agents 0 and 1 west again");
    host_expect(1, 6, 0, 32'd0);
    host_expect(1, 6, 1, 32'd0);
    wait_core(400);
    traffic_stop();
    drain("route change");
    for (int dest = 0; dest < AGENTS; dest++)
      host_expect(0, 6, dest, '0);
  endtask

  task automatic test_core_reset();
    int enter_delay[AGENTS];
    int leave_delay[AGENTS];
    bit answered;
    bit error;
    logic [31:0] rdata;
    int done_count;
    int error_count;

    // tile 6 sending agent 0 east is an allowed change, so it may be written under traffic
    traffic_everywhere(0);
    traffic_max_length = 8;
    scoreboard.allow_reorder(12, 0, 1);
    scoreboard.allow_reorder(13, 0, 1);
    host_expect(1, 6, 0, 32'd3);
    wait_core(500);
    for (int a = 0; a < AGENTS; a++) begin
      enter_delay[a] = rng.range(0, 7);
      leave_delay[a] = rng.range(-1, 7);
    end
    traffic_stop();
    core_reset(20, enter_delay, leave_delay);

    // a host write in the first ring cycle after the reset ends, and a flit from every
    // agent at the first credit it gets
    fork
      host_request(1, 6, 0, 32'd3, answered, error, rdata);
      begin
        wait_edge(reset_edge);
        @(negedge clk_core);
        for (int a = 0; a < AGENTS; a++)
          send(a, a ^ 1, 2);
      end
    join
    note($sformatf("core reset: write in the first ring cycle after ended with err %b", error));
    if (!error)
      fabric.tiles[6].route[0] = 2'd3;
    host_expect(0, 6, 0, '0);
    drain("first flits after the core reset");

    // once every agent has granted its slots, flits of the power-virus permutation
    // cross two tiles each without contention
    latency_exact = 1;
    for (int a = 0; a < AGENTS; a++)
      send(a, virus_dest(a), 3);
    drain("exact latency after the core reset");
    latency_exact = 0;
    traffic_everywhere(0);
    wait_core(400);

    // R6: core resets across host reads
    traffic_stop();
    drain("core reset traffic");
    for (int a = 0; a < AGENTS; a++) begin
      enter_delay[a] = 0;
      leave_delay[a] = 0;
    end
    done_count = 0;
    error_count = 0;
    for (int offset = 0; offset < 160; offset += 4) begin
      fork
        host_request(0, 2, ADDR_TILE_INFO, '0, answered, error, rdata);
        begin
          @(negedge ring_clock);
          wait_core(offset + 1);
          core_reset(16, enter_delay, leave_delay);
        end
      join
      wait_core_reset_end();
      if (answered && error)
        error_count++;
      if (answered && !error) begin
        done_count++;
        if (rdata !== tile_info(2))
          fail($sformatf("read of TILE_INFO across a core reset gave 0x%08h", rdata));
      end
      wait_core(20);
    end
    note($sformatf("core reset during host reads: %0d done, %0d error", done_count, error_count));
    if (done_count == 0 || error_count == 0)
      fail("core resets across a host read never gave both outcomes, so the sweep missed the access");
  endtask

  task automatic test_ring_reset();
    bit answered;
    bit error;
    logic [31:0] rdata;

    traffic_everywhere(0);
    for (int source = 12; source <= 13; source++)
      for (int dest = 0; dest <= 1; dest++)
        scoreboard.allow_reorder(source, dest, 1);
    host_expect(1, 6, 0, 32'd3);
    host_expect(1, 6, 1, 32'd3);
    host_expect(1, NODE_TOP, ADDR_SCRUB_INTERVAL, 32'd64);
    wait_core(300);
    for (int length = 4; length <= 12; length += 8) begin
      ring_reset(length);
      // the host asks in the first ring cycle after the reset and waits for ready
      host_expect(0, 6, 0, '0);
      host_expect(0, 6, 1, '0);
      host_expect(0, NODE_TOP, ADDR_SCRUB_INTERVAL, '0);
      wait_core(300);
    end
    host_expect(1, 6, 0, 32'd0);
    host_expect(1, 6, 1, 32'd0);
    traffic_stop();
    drain("ring reset");
  endtask

  task automatic test_reset_pulse();
    int enter_delay[AGENTS];
    int leave_delay[AGENTS];
    for (int pulse = 0; pulse < 3; pulse++) begin
      traffic_everywhere(0);
      wait_core(300);
      for (int a = 0; a < AGENTS; a++) begin
        case (pulse)
          0: begin
            enter_delay[a] = 7;
            leave_delay[a] = 7;
          end
          1: begin
            enter_delay[a] = (a % 2 == 0) ? 0 : 7;
            leave_delay[a] = (a % 2 == 0) ? 7 : -1;
          end
          default: begin
            enter_delay[a] = rng.range(0, 7);
            leave_delay[a] = rng.range(-1, 7);
          end
        endcase
      end
      core_reset(16, enter_delay, leave_delay);
      wait_core_reset_end();
      wait_core(300);
      traffic_stop();
      drain($sformatf("reset pulse %0d", pulse));
    end
  endtask

  task automatic host_access_sequence(string phase);
    int unmapped[3] = '{8'h14, 8'h80, 8'hFF};
    logic [1:0] port;

    for (int node = 0; node < TILES; node++) begin
      note($sformatf("%s: node %0d", phase, node));
      for (int addr = 0; addr <= ADDR_TILE_INFO; addr++)
        host_expect(0, node, addr, '0);
      for (int dest = 0; dest < AGENTS; dest++) begin
        port = 2'((reset_route(node, dest) + 1 + node) % 4);
        host_expect(1, node, dest, 32'h5A5A_5A00 | 32'(port));
      end
      for (int dest = 0; dest < AGENTS; dest++)
        host_expect(0, node, dest, '0);
      for (int dest = 0; dest < AGENTS; dest++)
        host_expect(1, node, dest, 32'(reset_route(node, dest)));
      for (int addr = ADDR_MISMATCH0; addr <= ADDR_MISMATCH2; addr++) begin
        host_expect(0, node, addr, '0);
        host_expect(1, node, addr, 32'hFFFF_FFFF);
      end
      host_expect(1, node, ADDR_TILE_INFO, 32'h0);
      foreach (unmapped[index]) begin
        host_expect(0, node, unmapped[index], '0);
        host_expect(1, node, unmapped[index], 32'h3);
      end
    end

    note($sformatf("%s: node 8", phase));
    host_expect(0, NODE_TOP, ADDR_SCRUB_INTERVAL, '0);
    host_expect(0, NODE_TOP, ADDR_SCRUB_ENABLE, '0);
    host_expect(1, NODE_TOP, ADDR_SCRUB_INTERVAL, 32'd40);
    host_expect(0, NODE_TOP, ADDR_SCRUB_INTERVAL, '0);
    host_expect(1, NODE_TOP, ADDR_SCRUB_ENABLE, 32'd0);
    host_expect(0, NODE_TOP, ADDR_SCRUB_ENABLE, '0);
    host_expect(1, NODE_TOP, ADDR_SCRUB_ENABLE, 32'd1);
    host_expect(0, NODE_TOP, 2, '0);
    host_expect(1, NODE_TOP, 8'hFF, 32'd1);

    note($sformatf("%s: nodes 9 to 15", phase));
    for (int node = 9; node < 16; node++) begin
      host_expect(0, node, 0, '0);
      host_expect(1, node, ADDR_TILE_INFO, 32'd7);
    end
  endtask

  // Hold k flits in one input FIFO of every tile while the walkers scrub it, with k from
  // 1 to 4 and five rounds of each. Each round moves the oldest flit on by k slots, so
  // the walkers pass from every slot to every other one. Route 0 holds them at inputs 1
  // and 2 (agents to themselves), route 1 at input 0 and route 2 at input 3.
  task automatic scrub_patterns();
    int target[AGENTS];
    string inputs[3] = '{"inputs 1 and 2", "input 0", "input 3"};
    bit settled;
    host_expect(1, NODE_TOP, ADDR_SCRUB_INTERVAL, 32'd4);
    for (int route = 0; route < 3; route++) begin
      note($sformatf("scrub patterns: flits held at %s of every tile", inputs[route]));
      for (int a = 0; a < AGENTS; a++)
        case (route)
          0: target[a] = a;
          1: target[a] = (a % 2 == 0) ? (a + 2) % AGENTS : -1;
          default: target[a] = (a % 2 == 1) ? (a + AGENTS - 2) % AGENTS : -1;
        endcase
      for (int held = 1; held < FIFO_DEPTH; held++)
        for (int round = 0; round < FIFO_DEPTH; round++) begin
          for (int a = 0; a < AGENTS; a++)
            if (target[a] >= 0) begin
              agent[target[a]].hold_slots = 1;
              repeat (FIFO_DEPTH + held)
                send(a, target[a], 1);
            end

          // let the receivers fill, then leave the rest in the FIFOs for the walkers
          settled = 0;
          for (int waited = 0; waited < 200 && !settled; waited++) begin
            @(negedge clk_core);
            settled = 1;
            for (int a = 0; a < AGENTS; a++)
              if (target[a] >= 0)
                settled &= !agent[a].sending() && agent[target[a]].slots.size() == FIFO_DEPTH;
          end
          if (!settled)
            fail("scrub patterns: the receivers never filled");
          wait_core(48);
          for (int a = 0; a < AGENTS; a++)
            agent[a].hold_slots = 0;
          drain($sformatf("scrub patterns, route %0d, %0d held, round %0d", route, held, round),
                6000, 1);
        end
    end
  endtask

  // Requests while clk_core is stopped. A tile then holds its request until the master
  // ends it by the timeout, and a second request for that tile meets the held one.
  task automatic host_held_requests();
    bit answered;
    bit error;
    logic [31:0] rdata;
    longint took;
    longint timed_out;

    @(negedge clk_core);
    core_clock_stopped = 1;
    note("held requests: clk_core stopped");
    wait_ring(2);
    for (int node = 0; node < TILES; node++) begin
      host_request(0, node, 1, '0, answered, error, rdata);
      timed_out = host_answer_cycle - host_taken_cycle;
      if (answered && (!error || timed_out < HOLD_TIMEOUT || timed_out > HOLD_TIMEOUT + 10))
        fail($sformatf("read of node %0d with clk_core stopped ended with err %b after %0d ring cycles, expected an error after %0d",
                       node, error, timed_out, HOLD_TIMEOUT));

      // the read is still held, so this write is refused and has no effect
      host_request(1, node, 2, 32'(reset_route(node, 2) ^ 2'b11), answered, error, rdata);
      took = host_answer_cycle - host_taken_cycle;
      if (answered && (!error || took > 4 * TILES + 16))
        fail($sformatf("write to node %0d while it held a read ended with err %b after %0d ring cycles, expected an error at once",
                       node, error, took));
      note($sformatf("held requests: node %0d timed out after %0d ring cycles, then refused a write after %0d",
                     node, timed_out, took));
    end

    // the held reads complete once the clock runs, and the master drops their answers
    @(negedge clk_ring);
    core_clock_stopped = 0;
    note("held requests: clk_core running again");
    wait_ring(40);
    for (int node = 0; node < TILES; node++) begin
      host_expect(0, node, 2, '0);
      host_expect(0, node, 1, '0);
    end
  endtask

  // Stop clk_ring and run the ring domain and host port on clk_core. Both clocks are
  // low when test_mode changes, so no short clock pulse reaches either side.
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

  task automatic test_host_access();
    host_access_sequence("host access");

    note("host access: traffic with a scrub step every 40 cycles");
    traffic_everywhere(0);
    wait_core(600);

    note("host access: slow receivers with a scrub step every 8 cycles");
    host_expect(1, NODE_TOP, ADDR_SCRUB_INTERVAL, 32'd8);
    for (int a = 0; a < AGENTS; a++)
      agent[a].drain_percent = 35 + 4 * a;
    wait_core(1000);
    traffic_stop();
    drain("host access traffic", 12000);
    for (int a = 0; a < AGENTS; a++)
      agent[a].drain_percent = 100;

    scrub_patterns();
    host_expect(1, NODE_TOP, ADDR_SCRUB_INTERVAL, 32'd256);

    // the same accesses with the ring domain on clk_core
    enter_test_mode();
    host_access_sequence("host access in test mode");
    leave_test_mode();

    host_held_requests();
  endtask

  task automatic test_memory_agent();
    int clusters[2] = '{15, 8};
    int limit;

    // agent 0 answers requests of agents 15 and 8 with six flits each; background
    // traffic shares their links, and every agent accepts every flit sent to it
    memory_on = 1;
    memory_agent = 0;
    limit = 3;
    memory_clients[8] = 1;
    memory_clients[15] = 1;
    for (int a = 1; a < AGENTS; a++) begin
      if (a == 8 || a == 15)
        continue;
      agent[a].idle_percent = 30;
      traffic_dests[a].delete();
      for (int dest = 0; dest < AGENTS; dest++)
        if (dest != a)
          traffic_dests[a].push_back(dest);
      traffic_on[a] = 1;
    end
    foreach (clusters[index]) begin
      cluster_outstanding[clusters[index]] = 0;
      cluster_answered[clusters[index]] = 0;
    end
    for (int round = 0; round < 20000 &&
         (cluster_answered[15] < 40 || cluster_answered[8] < 40); round++) begin
      @(negedge clk_core);
      foreach (clusters[index])
        if (cluster_outstanding[clusters[index]] < limit &&
            cluster_answered[clusters[index]] + cluster_outstanding[clusters[index]] < 40 &&
            agent[clusters[index]].send_queue.size() == 0) begin
          send(clusters[index], memory_agent, 2);
          cluster_outstanding[clusters[index]]++;
        end
    end
    traffic_stop();
    drain("memory agent", 8000);
    note($sformatf("memory agent: %0d requests served, %0d and %0d answers at agents 15 and 8",
                   memory_served, cluster_answered[15], cluster_answered[8]));
    if (cluster_answered[15] != 40 || cluster_answered[8] != 40)
      fail("memory agent: not every request was answered");
    memory_on = 0;
  endtask

  task automatic test_random();
    int action;
    for (int a = 0; a < AGENTS; a++) begin
      agent[a].idle_percent = rng.range(0, 40);
      agent[a].drain_percent = rng.range(30, 100);
    end
    traffic_everywhere(0);
    traffic_max_length = 8;
    for (int step = 0; step < 24; step++) begin
      action = rng.range(0, 9);
      if (action < 5)
        host_expect(0, rng.range(0, 15), rng.range(0, ADDR_TILE_INFO + 1), '0);
      else if (action < 7)
        host_expect(1, rng.range(0, TILES - 1), rng.range(ADDR_MISMATCH0, ADDR_MISMATCH2),
                    32'(rng.next()));
      else if (action < 8)
        host_expect(1, NODE_TOP, ADDR_SCRUB_INTERVAL, 32'(rng.range(8, 300)));
      else
        host_expect(1, NODE_TOP, ADDR_SCRUB_ENABLE, 32'(rng.range(0, 1)));
      wait_core(rng.range(0, 150));
    end
    traffic_stop();
    drain("random", 20000);
  endtask

  // Main sequence

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed);
    note($sformatf("test %s, seed %0d", test_name, seed));

    fabric = new();
    scoreboard = new();
    for (int a = 0; a < AGENTS; a++) begin
      agent[a] = new($sformatf("agent %02d", a), 64'(seed) * 32 + a);
      agent_reset_on[a] = -1;
      agent_reset_off[a] = -1;
      traffic_on[a] = 0;
      last_tx_flit[a] = '0;
      first_credit_edge[a] = -1;
    end

    // both resets from time zero, the ring first
    wait_ring(6);
    rst_ring_n = 1'b1;
    ready_not_before = ring_cycle + 2 + MARKER_CYCLES;
    ring_in_reset = 0;
    wait_core(4);
    rst_core_n = 1'b1;
    reset_edge = cycle + 2;
    for (int a = 0; a < AGENTS; a++)
      agent_reset_off[a] = reset_edge + 1;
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
      "host_access": test_host_access();
      "memory_agent": test_memory_agent();
      "random": test_random();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    drain("end of test");
    read_mismatch_counters();
    note($sformatf("%0d packets, %0d flits delivered, longest port-to-port latency %0d cycles per tile",
                   scoreboard.packets_delivered, scoreboard.flits_delivered, max_latency));
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "test failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
