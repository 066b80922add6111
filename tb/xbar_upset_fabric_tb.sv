// Upset testbench of the whole fabric

// Strike requests from the bench to the clock gate probes
package xbar_upset_fabric_strike;
  string target = "";
  bit request = 1'b0;
  int struck = 0;
endpackage

// Clock gate probe
//
// The sign-off mutant build flattens the design and keeps the names of kit cell
// instances only, so upsets are forced at clock gates, which have the same
// place in both builds. A probe is bound into every clock gate, and the probe
// whose instance path matches the target holds the gate's enable high for one
// rising edge. A FIFO slot then loads its write data, which is zero while no
// flit arrives and no scrub writes.
module xbar_upset_fabric_probe (
  input logic clock
);

  string place;
  string full;
  string clean;
  int first;
  int last;

  // reduce the path to the gate's place under dut
  initial begin
    full = $sformatf("%m");
    clean = "";
    for (int i = 0; i < full.len(); i++)
      if (full[i] != "\\" && full[i] != " ")
        clean = {clean, string'(full[i])};
    first = 0;
    last = clean.len();
    for (int i = 0; i + 4 <= clean.len(); i++)
      if (first == 0 && clean.substr(i, i + 3) == "dut.")
        first = i + 4;
    for (int i = 0; i + 14 <= clean.len(); i++)
      if (clean.substr(i, i + 13) == ".u_upset_probe")
        last = i;
    place = clean.substr(first, last - 1);
  end

  always @(posedge xbar_upset_fabric_strike::request) begin
    if (place == xbar_upset_fabric_strike::target) begin
      xbar_upset_fabric_strike::struck++;
      @(negedge clock);
      force ICGx2_ASAP7_75t_L.ENA = 1'b1;
      @(posedge clock);
      release ICGx2_ASAP7_75t_L.ENA;
    end
  end

endmodule

bind ICGx2_ASAP7_75t_L xbar_upset_fabric_probe u_upset_probe (.clock(CLK));

module xbar_upset_fabric_tb;

  import xbar_ref_model::*;
  import xbar_tb_link::*;

  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_OFFSET_NS = 1.303;
  localparam int HOST_TIMEOUT = 1200;
  localparam int COPIES = 3;
  localparam int ROUNDS = 6;
  localparam int SCRUB_FAST = 32;
  localparam int HOLD_CYCLES = 60;
  localparam int WALKS = 7;

  // Clocks and resets

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  real core_period_ns = 0.909;
  real core_half_ns;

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

`define XBAR_FABRIC_AGENT(A, I) \
    .ag``A``_rx_valid  (ag_rx_valid[I]), \
    .ag``A``_rx_flit   (ag_rx_flit[I]), \
    .ag``A``_rx_credit (ag_rx_credit[I]), \
    .ag``A``_tx_valid  (ag_tx_valid[I]), \
    .ag``A``_tx_flit   (ag_tx_flit[I]), \
    .ag``A``_tx_credit (ag_tx_credit[I]),

  xbar_top dut (
    `XBAR_FABRIC_AGENT(00, 0)
    `XBAR_FABRIC_AGENT(01, 1)
    `XBAR_FABRIC_AGENT(02, 2)
    `XBAR_FABRIC_AGENT(03, 3)
    `XBAR_FABRIC_AGENT(04, 4)
    `XBAR_FABRIC_AGENT(05, 5)
    `XBAR_FABRIC_AGENT(06, 6)
    `XBAR_FABRIC_AGENT(07, 7)
    `XBAR_FABRIC_AGENT(08, 8)
    `XBAR_FABRIC_AGENT(09, 9)
    `XBAR_FABRIC_AGENT(10, 10)
    `XBAR_FABRIC_AGENT(11, 11)
    `XBAR_FABRIC_AGENT(12, 12)
    `XBAR_FABRIC_AGENT(13, 13)
    `XBAR_FABRIC_AGENT(14, 14)
    `XBAR_FABRIC_AGENT(15, 15)
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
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
    .host_rsp_rdata (host_rsp_rdata)
  );

`undef XBAR_FABRIC_AGENT

  // Bench state

  string test_name;
  int round;
  int errors = 0;
  xbar_random rng;
  xbar_scoreboard scoreboard;
  xbar_link_end agent[AGENTS];
  int packet_number[AGENTS][AGENTS];
  longint cycle = 0;
  longint reset_edge = -1;
  bit scoreboard_enabled = 0;

  // background traffic
  bit traffic_on[AGENTS];
  int traffic_dests[AGENTS][$];

  // upsets of this round, per tile
  int parker[TILES];
  int holder[TILES];
  int parker_pushes[TILES];
  int first_copy[TILES];
  int second_copy[TILES];
  int expected_count[TILES][COPIES];

  // host engine
  bit host_outstanding = 0;
  bit host_answered = 0;
  bit host_answer_error;
  logic [31:0] host_answer_data;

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
    // Keep core edges on even picoseconds, apart from the ring edges on odd ones.
    core_half_ns = 2.0 * $floor(core_period_ns * 1000.0 / 4.0) / 1000.0;
    fork
      forever #(core_half_ns) clk_core = ~clk_core;
      begin
        #(RING_OFFSET_NS);
        forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
      end
    join_none
  end

  // Watchdog

  initial begin
    #(150000.0);
    fail("watchdog: run did not end within 150 us");
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // Core engine: judge the agent pins, step the agents and drive their registers

  always @(posedge clk_core) begin
    bit arrived;
    flit_t arrived_flit;
    longint sent_edge;
    string message;
    logic [AGENTS-1:0] next_valid;
    logic [AGENTS-1:0][65:0] next_flit;
    logic [AGENTS-1:0] next_credit;

    cycle++;
    if (cycle == reset_edge)
      scoreboard_enabled = 1;
    for (int a = 0; a < AGENTS; a++) begin
      if (cycle == reset_edge + 1)
        agent[a].set_reset(0);
      if (scoreboard_enabled && ag_tx_valid[a] !== 1'b0 && ag_tx_valid[a] !== 1'b1)
        fail($sformatf("ag%02d_tx_valid is %b", a, ag_tx_valid[a]));
      agent[a].step(ag_rx_credit[a], ag_tx_valid[a], ag_tx_flit[a], cycle, arrived, arrived_flit);
      if (agent[a].error != "")
        fail(agent[a].error);
      if (arrived && scoreboard_enabled) begin
        message = scoreboard.deliver(a, arrived_flit, sent_edge);
        if (message != "")
          fail($sformatf("agent %02d: %s", a, message));
      end
      next_valid[a] = agent[a].out_valid;
      next_flit[a] = agent[a].out_flit;
      next_credit[a] = agent[a].out_credit;
    end
    ag_rx_valid <= next_valid;
    ag_rx_flit <= next_flit;
    ag_tx_credit <= next_credit;
  end

  // Host engine on the ring clock

  always @(posedge clk_ring) begin
    if (rst_ring_n !== 1'b1)
      host_outstanding = 0;
    else if (host_rsp_valid === 1'b1) begin
      if (!host_outstanding) begin
        fail("host_rsp_valid without a request outstanding");
      end else begin
        host_answered = 1;
        host_answer_error = host_rsp_err;
        host_answer_data = host_rsp_rdata;
        host_outstanding = 0;
      end
    end
    if (host_req_valid && host_req_ready === 1'b1) begin
      host_outstanding = 1;
      host_req_valid <= 1'b0;
    end
  end

  // Time

  task automatic wait_core(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(negedge clk_ring);
  endtask

  // Host accesses

  task automatic host_access(bit write, int node, int addr, logic [31:0] wdata,
                             output bit error, output logic [31:0] rdata);
    int waited;
    @(negedge clk_ring);
    host_req_write = write;
    host_req_node = 4'(node);
    host_req_addr = 8'(addr);
    host_req_wdata = wdata;
    host_req_valid = 1'b1;
    host_answered = 0;
    waited = 0;
    while (!host_answered && waited < HOST_TIMEOUT) begin
      @(negedge clk_ring);
      waited++;
    end
    error = host_answer_error;
    rdata = host_answer_data;
    if (!host_answered) begin
      fail($sformatf("no answer to %s of node %0d addr 0x%02h within %0d ring cycles",
                     write ? "write" : "read", node, addr, HOST_TIMEOUT));
      host_req_valid = 1'b0;
      host_outstanding = 0;
      error = 1;
    end
  endtask

  task automatic host_write(int node, int addr, logic [31:0] wdata);
    bit error;
    logic [31:0] rdata;
    host_access(1, node, addr, wdata, error, rdata);
    if (error)
      fail($sformatf("write of node %0d addr 0x%02h ended with an error", node, addr));
  endtask

  task automatic read_counter(int tile, int copy, output int count);
    bit error;
    logic [31:0] rdata;
    host_access(0, tile, ADDR_MISMATCH0 + copy, '0, error, rdata);
    if (error)
      fail($sformatf("read of MISMATCH%0d of tile %0d ended with an error", copy, tile));
    count = int'(rdata);
  endtask

  task automatic set_scrub(bit enable);
    host_write(NODE_TOP, ADDR_SCRUB_ENABLE, 32'(enable));
    // let a step that is already pending end
    wait_core(8);
  endtask

  // Traffic

  function automatic void send(int source, int dest, int length);
    xbar_packet packet;
    packet = make_packet(rng, source, dest, packet_number[source][dest], length);
    packet_number[source][dest] = (packet_number[source][dest] + 1) % 65536;
    packet.queued_edge = cycle;
    scoreboard.expect_packet(packet);
    agent[source].queue(packet);
  endfunction

  // keep every agent with traffic on supplied with packets
  initial begin
    forever begin
      @(negedge clk_core);
      if (scoreboard_enabled)
        for (int a = 0; a < AGENTS; a++)
          if (traffic_on[a] && traffic_dests[a].size() > 0 && agent[a].send_queue.size() < 2)
            send(a, traffic_dests[a][rng.range(0, traffic_dests[a].size() - 1)], rng.range(1, 6));
    end
  end

  task automatic drain(string phase);
    int waited;
    bit settled;
    waited = 0;
    settled = 0;
    while (!settled && waited < 8000) begin
      @(negedge clk_core);
      waited++;
      settled = scoreboard.outstanding() == 0;
      for (int a = 0; a < AGENTS; a++)
        settled &= !agent[a].sending() && agent[a].slots.size() == 0 && agent[a].credits == FIFO_DEPTH;
    end
    if (!settled)
      fail($sformatf("%s: not drained after %0d cycles: %s", phase, waited, scoreboard.first_outstanding()));
    else
      note($sformatf("%s: drained, %0d packets delivered", phase, scoreboard.packets_delivered));
  endtask

  // Upsets

  function automatic string slot_gate(int tile, int copy, int port, int slot);
    return $sformatf("u_tile%0d.u_copy%0d.u_input%0d.g_slot[%0d].u_slot.u_gate.u_icg", tile, copy, port, slot);
  endfunction

  // Open one clock gate for one edge, and check that exactly one probe took it
  task automatic strike(string place);
    int struck_before;
    struck_before = xbar_upset_fabric_strike::struck;
    @(negedge clk_core);
    xbar_upset_fabric_strike::target = place;
    xbar_upset_fabric_strike::request = 1'b1;
    wait_core(3);
    xbar_upset_fabric_strike::request = 1'b0;
    wait_core(1);
    if (xbar_upset_fabric_strike::struck != struck_before + 1)
      fail($sformatf("%0d probes took the strike at %s", xbar_upset_fabric_strike::struck - struck_before, place));
    else
      note($sformatf("upset %s", place));
  endtask

  // input port of a tile that the parker's link enters
  function automatic int parker_port(int tile);
    return parker[tile] - 2 * tile + 1;
  endfunction

  // The rule for this round. Every tile is struck in two copies, and over
  // three rounds in turn every copy of every tile is struck first and second.
  // The agent whose FIFO holds the parked packet alternates after three rounds.
  function automatic void plan_round();
    for (int tile = 0; tile < TILES; tile++) begin
      first_copy[tile] = (tile + round) % COPIES;
      second_copy[tile] = (first_copy[tile] + 1) % COPIES;
      parker[tile] = 2 * tile + (tile + round / COPIES) % 2;
      holder[tile] = 4 * tile + 1 - parker[tile];
      parker_pushes[tile] = 0;
      for (int copy = 0; copy < COPIES; copy++)
        expected_count[tile][copy] = 0;
      note($sformatf("tile %0d: agent %02d parks in FIFO %0d, upsets in copy %0d then %0d", tile, parker[tile],
                     parker_port(tile), first_copy[tile], second_copy[tile]));
    end
  endfunction

  // In each tile the holder keeps its slots, and the parker sends five flits
  // that fill them and then a packet that waits in the parker's FIFO. Single
  // flits to the next tile go first, so that the waiting head lands in the
  // slot asked for. The holders meanwhile send to the parkers two and five
  // tiles on.
  task automatic park_packets(int head_slot[TILES], int length[TILES]);
    int waited;
    bit parked;
    int fillers;
    for (int tile = 0; tile < TILES; tile++) begin
      agent[holder[tile]].hold_slots = 1;
      fillers = (head_slot[tile] - parker_pushes[tile] % FIFO_DEPTH + FIFO_DEPTH) % FIFO_DEPTH;
      for (int index = 0; index < fillers; index++)
        send(parker[tile], parker[(tile + 1) % TILES], 1);
      send(parker[tile], holder[tile], FIFO_DEPTH);
      send(parker[tile], holder[tile], length[tile]);
      parker_pushes[tile] += fillers + FIFO_DEPTH + length[tile];
      traffic_dests[holder[tile]].delete();
      traffic_dests[holder[tile]].push_back(parker[(tile + 2) % TILES]);
      traffic_dests[holder[tile]].push_back(parker[(tile + 5) % TILES]);
      traffic_on[holder[tile]] = 1;
    end
    waited = 0;
    parked = 0;
    while (!parked && waited < 2000) begin
      wait_core(1);
      waited++;
      parked = 1;
      for (int tile = 0; tile < TILES; tile++)
        parked &= !agent[parker[tile]].sending() && agent[holder[tile]].slots.size() == FIFO_DEPTH;
    end
    wait_core(20);
    if (!parked)
      fail("the parked packets did not reach their FIFOs");
  endtask

  // let the holders take their flits, and check every flit at the agents
  task automatic release_packets(string phase);
    for (int tile = 0; tile < TILES; tile++) begin
      agent[holder[tile]].hold_slots = 0;
      traffic_on[holder[tile]] = 0;
    end
    drain(phase);
  endtask

  // Step the scrub quickly for a while, then stop it again
  task automatic scrub_for(int steps);
    set_scrub(1);
    wait_core(steps * SCRUB_FAST + 16);
    set_scrub(0);
  endtask

  task automatic check_counters(string phase, bit all_copies);
    int count;
    for (int tile = 0; tile < TILES; tile++)
      for (int copy = 0; copy < COPIES; copy++)
        if (all_copies || copy == first_copy[tile]) begin
          read_counter(tile, copy, count);
          if (count != expected_count[tile][copy])
            fail($sformatf("%s: MISMATCH%0d of tile %0d reads %0d, expected %0d", phase, copy, tile, count,
                           expected_count[tile][copy]));
        end
    note($sformatf("%s: every counter read holds its expected count", phase));
  endtask

  // A head in slot 0 and a body flit behind it. The head is struck in the
  // first copy and held, then scrubbed back, then struck in the second copy,
  // which the vote masks only if the first copy is back in step.
  task automatic head_and_body();
    int head_slot[TILES];
    int length[TILES];
    for (int tile = 0; tile < TILES; tile++) begin
      head_slot[tile] = 0;
      length[tile] = 2 + (tile + round) % 3;
    end
    park_packets(head_slot, length);
    note("a head waits in slot 0 of one FIFO of every tile");

    for (int tile = 0; tile < TILES; tile++) begin
      strike(slot_gate(tile, first_copy[tile], parker_port(tile), 0));
      expected_count[tile][first_copy[tile]]++;
    end
    wait_core(HOLD_CYCLES);
    scrub_for(2 * FIFO_DEPTH);
    check_counters("head upset", 0);

    for (int tile = 0; tile < TILES; tile++) begin
      strike(slot_gate(tile, second_copy[tile], parker_port(tile), 0));
      strike(slot_gate(tile, first_copy[tile], parker_port(tile), 1));
      expected_count[tile][second_copy[tile]]++;
      expected_count[tile][first_copy[tile]]++;
    end
    wait_core(HOLD_CYCLES);
    scrub_for(2 * FIFO_DEPTH);
    release_packets("head and body upsets");
  endtask

  // Heads of one to four flit packets. Over three rounds every FIFO that
  // parks sees each length from each slot, so the scrub walks round it past
  // every run of empty slots. The head is struck in each copy in turn, and a
  // copy that the scrub failed to restore makes the next strike win the vote.
  task automatic walks();
    int head_slot[TILES];
    int length[TILES];
    int copy[TILES];
    int sweep;
    for (int walk = 0; walk < WALKS; walk++) begin
      sweep = (round % COPIES) * WALKS + walk;
      for (int tile = 0; tile < TILES; tile++) begin
        head_slot[tile] = (sweep + tile) % FIFO_DEPTH;
        length[tile] = 1 + (sweep / FIFO_DEPTH) % 4;
        copy[tile] = (first_copy[tile] + walk) % COPIES;
      end
      park_packets(head_slot, length);
      for (int pass = 0; pass < COPIES; pass++) begin
        for (int tile = 0; tile < TILES; tile++) begin
          strike(slot_gate(tile, (copy[tile] + pass) % COPIES, parker_port(tile), head_slot[tile]));
          expected_count[tile][(copy[tile] + pass) % COPIES]++;
        end
        wait_core(HOLD_CYCLES / 4);
        scrub_for(FIFO_DEPTH + 2);
      end
      release_packets($sformatf("walk %0d, %0d-flit packets", walk, length[0]));
    end
  endtask

  task automatic run_round();
    plan_round();
    host_write(NODE_TOP, ADDR_SCRUB_INTERVAL, SCRUB_FAST);
    set_scrub(0);
    head_and_body();
    walks();
    check_counters("end of round", 1);
  endtask

  // Run

  initial begin
    // take the round from the case name, fabric_round0 to fabric_round5
    if (!$value$plusargs("test=%s", test_name))
      test_name = "fabric_round0";
    round = -1;
    if (test_name.len() == 13 && test_name.substr(0, 11) == "fabric_round" && test_name[12] >= "0" &&
        test_name[12] < "0" + ROUNDS)
      round = test_name[12] - "0";
    rng = new(64'(round) + 11);
    note($sformatf("case %s", test_name));

    scoreboard = new();
    for (int a = 0; a < AGENTS; a++) begin
      agent[a] = new($sformatf("agent %02d", a), 64'(round) * 32 + a);
      traffic_on[a] = 0;
    end

    // both resets from time zero, the ring first
    wait_ring(6);
    rst_ring_n = 1'b1;
    wait_core(4);
    rst_core_n = 1'b1;
    reset_edge = cycle + 2;
    while (host_req_ready !== 1'b1)
      wait_ring(1);
    note("out of reset, the marker has returned");

    if (round >= 0)
      run_round();
    else
      fail($sformatf("no case named %s", test_name));

    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "test failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
