// Upset testbench of the switch tile

`timescale 1ns/1ps

module xbar_upset_tb;

  import xbar_pkg::*;

  localparam logic [2:0] TILE = 3'd2;
  localparam real CORE_HALF_NS = 0.454;
  localparam real RING_HALF_NS = 2.5;
  localparam real RING_OFFSET_NS = 1.303;
  localparam int RING_WAIT_LIMIT = 200;
  localparam logic [FRAME_WIDTH-1:0] ANSWER_DATA_MASK = {3'b000, 1'b1, 12'h000, 32'hFFFF_FFFF};

  // The handshake holds the last read data until the next access, and the
  // counter reads differ between the tiles, so that field is left out when
  // the upset tile is compared with the reference.
  localparam logic [CORE_STATE_WIDTH-1:0] HANDSHAKE_COMPARED = ~(CORE_STATE_WIDTH'({DATA_WIDTH{1'b1}}) << REQUEST_WIDTH);

  // Clocks and resets

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    fork
      forever #(CORE_HALF_NS) clk_core = ~clk_core;
      begin
        #(RING_OFFSET_NS);
        forever #(RING_HALF_NS) clk_ring = ~clk_ring;
      end
    join_none
  end

  // Shared stimulus

  logic                             scrub_step = 1'b0;
  logic [FRAME_WIDTH-1:0]           ring_in = '0;
  logic [PORTS-1:0]                 rx_valid = '0;
  logic [PORTS-1:0][FLIT_WIDTH-1:0] rx_flit = '0;
  logic [PORTS-1:0]                 tx_credit = '0;

  // Outputs of both tiles

  wire [FRAME_WIDTH-1:0]           reference_ring_out;
  wire [7:0]                       reference_scan_out;
  wire [PORTS-1:0]                 reference_rx_credit;
  wire [PORTS-1:0]                 reference_tx_valid;
  wire [PORTS-1:0][FLIT_WIDTH-1:0] reference_tx_flit;
  wire [FRAME_WIDTH-1:0]           upset_ring_out;
  wire [7:0]                       upset_scan_out;
  wire [PORTS-1:0]                 upset_rx_credit;
  wire [PORTS-1:0]                 upset_tx_valid;
  wire [PORTS-1:0][FLIT_WIDTH-1:0] upset_tx_flit;

  // The reference tile is never upset.
  xbar_tile u_reference (
    .clk_core   (clk_core),
    .clk_ring   (clk_ring),
    .rst_core_n (rst_core_n),
    .rst_ring_n (rst_ring_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (reference_scan_out),
    .tile_id    (TILE),
    .scrub_step (scrub_step),
    .ring_in    (ring_in),
    .ring_out   (reference_ring_out),
    .rx0_valid  (rx_valid[0]),
    .rx0_flit   (rx_flit[0]),
    .rx0_credit (reference_rx_credit[0]),
    .tx0_valid  (reference_tx_valid[0]),
    .tx0_flit   (reference_tx_flit[0]),
    .tx0_credit (tx_credit[0]),
    .rx1_valid  (rx_valid[1]),
    .rx1_flit   (rx_flit[1]),
    .rx1_credit (reference_rx_credit[1]),
    .tx1_valid  (reference_tx_valid[1]),
    .tx1_flit   (reference_tx_flit[1]),
    .tx1_credit (tx_credit[1]),
    .rx2_valid  (rx_valid[2]),
    .rx2_flit   (rx_flit[2]),
    .rx2_credit (reference_rx_credit[2]),
    .tx2_valid  (reference_tx_valid[2]),
    .tx2_flit   (reference_tx_flit[2]),
    .tx2_credit (tx_credit[2]),
    .rx3_valid  (rx_valid[3]),
    .rx3_flit   (rx_flit[3]),
    .rx3_credit (reference_rx_credit[3]),
    .tx3_valid  (reference_tx_valid[3]),
    .tx3_flit   (reference_tx_flit[3]),
    .tx3_credit (tx_credit[3])
  );

  xbar_tile u_upset (
    .clk_core   (clk_core),
    .clk_ring   (clk_ring),
    .rst_core_n (rst_core_n),
    .rst_ring_n (rst_ring_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (upset_scan_out),
    .tile_id    (TILE),
    .scrub_step (scrub_step),
    .ring_in    (ring_in),
    .ring_out   (upset_ring_out),
    .rx0_valid  (rx_valid[0]),
    .rx0_flit   (rx_flit[0]),
    .rx0_credit (upset_rx_credit[0]),
    .tx0_valid  (upset_tx_valid[0]),
    .tx0_flit   (upset_tx_flit[0]),
    .tx0_credit (tx_credit[0]),
    .rx1_valid  (rx_valid[1]),
    .rx1_flit   (rx_flit[1]),
    .rx1_credit (upset_rx_credit[1]),
    .tx1_valid  (upset_tx_valid[1]),
    .tx1_flit   (upset_tx_flit[1]),
    .tx1_credit (tx_credit[1]),
    .rx2_valid  (rx_valid[2]),
    .rx2_flit   (rx_flit[2]),
    .rx2_credit (upset_rx_credit[2]),
    .tx2_valid  (upset_tx_valid[2]),
    .tx2_flit   (upset_tx_flit[2]),
    .tx2_credit (tx_credit[2]),
    .rx3_valid  (rx_valid[3]),
    .rx3_flit   (rx_flit[3]),
    .rx3_credit (upset_rx_credit[3]),
    .tx3_valid  (upset_tx_valid[3]),
    .tx3_flit   (upset_tx_flit[3]),
    .tx3_credit (tx_credit[3])
  );

  // FIFO slots of every copy, and the voted occupancy

  logic [FLIT_WIDTH-1:0] reference_slot [COPIES][PORTS][FIFO_DEPTH];
  logic [FLIT_WIDTH-1:0] upset_slot     [COPIES][PORTS][FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] occupancy      [PORTS];
  logic [FIFO_DEPTH-1:0] read_pointer   [PORTS];

`define XBAR_UPSET_PROBE_PORT(PORT) \
  assign occupancy[PORT] = u_reference.u_copy0.u_input``PORT.occupancy; \
  assign read_pointer[PORT] = u_reference.u_copy0.u_input``PORT.voted_read_pointer; \
  for (genvar s = 0; s < FIFO_DEPTH; s++) begin : g_probe``PORT \
    assign reference_slot[0][PORT][s] = u_reference.u_copy0.u_input``PORT.slot[s]; \
    assign reference_slot[1][PORT][s] = u_reference.u_copy1.u_input``PORT.slot[s]; \
    assign reference_slot[2][PORT][s] = u_reference.u_copy2.u_input``PORT.slot[s]; \
    assign upset_slot[0][PORT][s] = u_upset.u_copy0.u_input``PORT.slot[s]; \
    assign upset_slot[1][PORT][s] = u_upset.u_copy1.u_input``PORT.slot[s]; \
    assign upset_slot[2][PORT][s] = u_upset.u_copy2.u_input``PORT.slot[s]; \
  end

  `XBAR_UPSET_PROBE_PORT(0)
  `XBAR_UPSET_PROBE_PORT(1)
  `XBAR_UPSET_PROBE_PORT(2)
  `XBAR_UPSET_PROBE_PORT(3)

`undef XBAR_UPSET_PROBE_PORT

  // Bench state

  string test_name;
  int errors = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  bit links_on = 0;
  bit ring_on = 0;

  // expected counts of the upset tile, one for each copy
  int expected_count [COPIES];

  // the edge at which a deposit may still show, in each clock
  longint grace_edge = -1;
  longint ring_grace_edge = -1;

  // checks that a case may suspend while it expects a difference
  bit check_state_reference = 1;
  bit check_output_copies = 1;
  bit slot_exempt [PORTS][FIFO_DEPTH];
  bit exposure_expected = 0;
  int exposure_edges = 0;
  string exposure_text = "";

  // link partners
  logic [FLIT_WIDTH-1:0] send_queue [PORTS][$];
  int sender_credits [PORTS];
  int receiver_owed [PORTS];
  bit receiver_stall [PORTS];
  longint flits_delivered [PORTS];
  longint heads_delivered [PORTS];

  // background traffic
  bit traffic_on [PORTS];
  int traffic_dests [PORTS][$];
  int traffic_min_length = 1;
  int traffic_max_length = 5;
  int scrub_period = 0;

  // ring
  logic [FRAME_WIDTH-1:0] ring_send = '0;
  bit ring_send_pending = 0;
  logic [FRAME_WIDTH-1:0] ring_mask = '0;
  bit ring_waiting = 0;
  bit answered_reference = 0;
  bit answered_upset = 0;
  logic [FRAME_WIDTH-1:0] answer_reference;
  logic [FRAME_WIDTH-1:0] answer_upset;

  // Reports

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %t edge %0d: %s", $realtime, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic void note(string message);
    $display("[%t edge %0d] %s", $realtime, cycle, message);
  endfunction

  // Deposit an upset in a stored value, as a particle flips a flop. A voted
  // register reloads the vote at its next edge, and a FIFO slot keeps the
  // flipped bit until it is written again. A slot stores the complement of its
  // flit, so a flipped bit there flips the same bit of the flit.
`define XBAR_UPSET(TARGET, MASK, COPY) \
  begin \
    TARGET = TARGET ^ (MASK); \
    grace_edge = cycle + 1; \
    if ((COPY) >= 0) expected_count[COPY]++; \
    note($sformatf("upset %s ^ %0h", `"TARGET`", (MASK))); \
  end

`define XBAR_RING_UPSET(TARGET, MASK, COPY) \
  begin \
    TARGET = TARGET ^ (MASK); \
    ring_grace_edge = ring_cycle + 1; \
    if ((COPY) >= 0) expected_count[COPY]++; \
    note($sformatf("upset %s ^ %0h in the ring domain", `"TARGET`", (MASK))); \
  end

  // Watchdog

  initial begin
    #(400000.0);
    fail("watchdog: the case did not end within 400 us");
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // Core edge: compare the tiles, then step the link partners

  function automatic void compare_outputs();
    logic [PORTS-1:0] valid_difference;
    logic [PORTS-1:0] credit_difference;
    string text;
    valid_difference = reference_tx_valid ^ upset_tx_valid;
    credit_difference = reference_rx_credit ^ upset_rx_credit;
    text = "";
    for (int port = 0; port < PORTS; port++) begin
      if (valid_difference[port] !== 1'b0)
        text = {text, $sformatf(" tx%0d_valid %b/%b", port, reference_tx_valid[port], upset_tx_valid[port])};
      if (credit_difference[port] !== 1'b0)
        text = {text, $sformatf(" rx%0d_credit %b/%b", port, reference_rx_credit[port], upset_rx_credit[port])};
      if (reference_tx_flit[port] !== upset_tx_flit[port])
        text = {text, $sformatf(" tx%0d_flit differs in bits %h", port, reference_tx_flit[port] ^ upset_tx_flit[port])};
    end
    if (reference_scan_out !== upset_scan_out)
      text = {text, " scan_out"};
    if (text == "")
      return;
    if (exposure_expected) begin
      exposure_edges++;
      exposure_text = {exposure_text, $sformatf(" edge %0d:%s;", cycle, text)};
    end else begin
      fail($sformatf("outputs differ (reference/upset):%s", text));
    end
  endfunction

  function automatic void compare_state();
    if (cycle == grace_edge)
      return;

    // voted state of the switch copies
    if (u_upset.copy0_state !== u_upset.copy1_state || u_upset.copy0_state !== u_upset.copy2_state)
      fail("the copies' voted switch state differs");
    if (check_state_reference && u_upset.copy0_state !== u_reference.copy0_state)
      fail("the upset tile's voted switch state differs from the reference");

    // voted state of the core side of the handshake
    if (u_upset.u_ring_core.state0 !== u_upset.u_ring_core.state1 ||
        u_upset.u_ring_core.state0 !== u_upset.u_ring_core.state2)
      fail("the copies' handshake state differs");
    if (check_state_reference &&
        (u_upset.u_ring_core.state0 & HANDSHAKE_COMPARED) !== (u_reference.u_ring_core.state0 & HANDSHAKE_COMPARED))
      fail("the upset tile's handshake state differs from the reference");

    // output registers of the copies
    if (check_output_copies) begin
      if (u_upset.copy0_tx_flit !== u_upset.copy1_tx_flit || u_upset.copy0_tx_flit !== u_upset.copy2_tx_flit ||
          u_upset.copy0_tx_valid !== u_upset.copy1_tx_valid || u_upset.copy0_tx_valid !== u_upset.copy2_tx_valid ||
          u_upset.copy0_rx_credit !== u_upset.copy1_rx_credit || u_upset.copy0_rx_credit !== u_upset.copy2_rx_credit)
        fail("the copies' output registers differ");
    end
  endfunction

  // Occupied slots must match in every copy of both tiles, except a slot that
  // a case has upset and that waits for its scrub or departure.
  function automatic void compare_slots();
    for (int port = 0; port < PORTS; port++) begin
      for (int slot = 0; slot < FIFO_DEPTH; slot++) begin
        if (occupancy[port][slot] !== 1'b1) begin
          slot_exempt[port][slot] = 0;
          continue;
        end
        if (slot_exempt[port][slot])
          continue;
        for (int copy = 0; copy < COPIES; copy++) begin
          if (reference_slot[copy][port][slot] !== reference_slot[0][port][slot])
            fail($sformatf("reference copy %0d FIFO %0d slot %0d differs", copy, port, slot));
          if (upset_slot[copy][port][slot] !== reference_slot[0][port][slot])
            fail($sformatf("upset tile copy %0d FIFO %0d slot %0d differs in bits %h", copy, port, slot,
                           upset_slot[copy][port][slot] ^ reference_slot[0][port][slot]));
        end
      end
    end
  endfunction

  function automatic void step_partners();
    for (int port = 0; port < PORTS; port++) begin
      // send while holding a credit, counting one that arrives now
      if (reference_rx_credit[port] === 1'b1)
        sender_credits[port]++;
      if (send_queue[port].size() > 0 && sender_credits[port] > 0) begin
        rx_valid[port] <= 1'b1;
        rx_flit[port] <= send_queue[port].pop_front();
        sender_credits[port]--;
      end else begin
        rx_valid[port] <= 1'b0;
      end

      // take every flit and return its credit unless stalled
      if (reference_tx_valid[port] === 1'b1) begin
        flits_delivered[port]++;
        if (reference_tx_flit[port][FLIT_HEAD])
          heads_delivered[port]++;
        receiver_owed[port]++;
      end
      if (!receiver_stall[port] && receiver_owed[port] > 0) begin
        tx_credit[port] <= 1'b1;
        receiver_owed[port]--;
      end else begin
        tx_credit[port] <= 1'b0;
      end
    end

    // scrub steps
    if (scrub_period > 0)
      scrub_step <= (cycle % scrub_period) == 0;
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    if (links_on) begin
      compare_outputs();
      compare_state();
      compare_slots();
      step_partners();
    end
  end

  // Ring edge: compare the tiles, catch answers and drive the next frame

  always @(posedge clk_ring) begin
    ring_cycle++;
    if (ring_on) begin
      if ((reference_ring_out & ~ring_mask) !== (upset_ring_out & ~ring_mask))
        fail($sformatf("ring_out differs: reference %h, upset %h", reference_ring_out, upset_ring_out));
      if (ring_cycle != ring_grace_edge &&
          (u_upset.u_ring_node.out0 !== u_upset.u_ring_node.out1 ||
           u_upset.u_ring_node.out0 !== u_upset.u_ring_node.out2))
        fail("the copies' ring output registers differ");
    end
    if (ring_waiting) begin
      if (!answered_reference && reference_ring_out[FRAME_STATUS_HI:FRAME_STATUS_LO] !== STATUS_IDLE) begin
        answer_reference = reference_ring_out;
        answered_reference = 1;
      end
      if (!answered_upset && upset_ring_out[FRAME_STATUS_HI:FRAME_STATUS_LO] !== STATUS_IDLE) begin
        answer_upset = upset_ring_out;
        answered_upset = 1;
      end
    end
    ring_in <= ring_send_pending ? ring_send : '0;
    ring_send_pending = 0;
  end

  // Time

  task automatic wait_core(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(negedge clk_ring);
  endtask

  // Traffic

  function automatic void queue_packet(int port, int dest, int length);
    logic [FLIT_WIDTH-1:0] flit;
    for (int index = 0; index < length; index++) begin
      flit[PAYLOAD_WIDTH-1:0] = {$urandom, $urandom};
      flit[FLIT_HEAD] = index == 0;
      flit[FLIT_TAIL] = index == length - 1;
      if (index == 0)
        flit[DEST_WIDTH-1:0] = DEST_WIDTH'(dest);
      send_queue[port].push_back(flit);
    end
  endfunction

  // Keep each port with traffic on supplied with packets
  initial begin
    forever begin
      @(negedge clk_core);
      for (int port = 0; port < PORTS; port++)
        if (traffic_on[port] && traffic_dests[port].size() > 0 && send_queue[port].size() < 8)
          queue_packet(port, traffic_dests[port][$urandom_range(traffic_dests[port].size() - 1)],
                       $urandom_range(traffic_max_length, traffic_min_length));
    end
  end

  function automatic void traffic_to(int port, int dests[$]);
    traffic_dests[port] = dests;
    traffic_on[port] = 1;
  endfunction

  function automatic void traffic_everywhere();
    int dests[$];
    for (int agent = 0; agent < AGENTS; agent++)
      dests.push_back(agent);
    for (int port = 0; port < PORTS; port++)
      traffic_to(port, dests);
  endfunction

  // Wait until every flit has left and every credit is back
  task automatic drain();
    int waited;
    int quiet;
    for (int port = 0; port < PORTS; port++) begin
      traffic_on[port] = 0;
      receiver_stall[port] = 0;
    end
    waited = 0;
    quiet = 0;
    while (quiet < 20 && waited < 4000) begin
      wait_core(1);
      waited++;
      quiet++;
      for (int port = 0; port < PORTS; port++)
        if (send_queue[port].size() > 0 || occupancy[port] !== '0 || reference_tx_valid[port] !== 1'b0 ||
            receiver_owed[port] > 0)
          quiet = 0;
    end
    if (quiet < 20)
      fail("traffic did not drain within 4000 cycles");
    else
      note($sformatf("drained, flits delivered on outputs 0 to 3: %0d %0d %0d %0d", flits_delivered[0],
                     flits_delivered[1], flits_delivered[2], flits_delivered[3]));
  endtask

  // Resets

  // Hold both resets for 40 core cycles (more than 16 core and 4 ring cycles),
  // then grant each output five credits eight cycles after the tile leaves reset.
  task automatic reset_tiles();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    wait_core(8);
    links_on = 1;
    ring_on = 1;
    wait_core(32);
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    while (u_reference.core_reset !== 1'b0)
      wait_core(1);
    wait_core(8);
    for (int port = 0; port < PORTS; port++)
      receiver_owed[port] = FIFO_DEPTH;
    note("out of reset");
  endtask

  // Ring accesses

  function automatic logic [FRAME_WIDTH-1:0] request_frame(bit write, logic [7:0] address, logic [31:0] data);
    logic [FRAME_WIDTH-1:0] frame;
    frame = '0;
    frame[FRAME_STATUS_HI:FRAME_STATUS_LO] = STATUS_REQUEST;
    frame[FRAME_WRITE] = write;
    frame[FRAME_NODE_HI:FRAME_NODE_LO] = {1'b0, TILE};
    frame[FRAME_ADDR_HI:FRAME_ADDR_LO] = address;
    frame[FRAME_DATA_HI:FRAME_DATA_LO] = write ? data : 32'd0;
    frame[FRAME_PARITY] = ^frame[FRAME_WRITE:0];
    return frame;
  endfunction

  // Send one request to both tiles and wait for both answers. Bits set in
  // mask may differ between the two answers.
  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] data,
                             logic [FRAME_WIDTH-1:0] mask = '0);
    int waited;
    wait_ring(1);
    answered_reference = 0;
    answered_upset = 0;
    ring_mask = mask;
    ring_send = request_frame(write, address, data);
    ring_send_pending = 1;
    ring_waiting = 1;
    waited = 0;
    while (!(answered_reference && answered_upset) && waited < RING_WAIT_LIMIT) begin
      wait_ring(1);
      waited++;
    end
    ring_waiting = 0;
    if (!(answered_reference && answered_upset)) begin
      fail($sformatf("no answer to the access of address %h within %0d ring cycles", address, RING_WAIT_LIMIT));
      answer_reference = '0;
      answer_upset = '0;
    end
    wait_ring(1);
    ring_mask = '0;
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] reference_data, output logic [31:0] upset_data,
                           input logic [FRAME_WIDTH-1:0] mask = '0);
    ring_access(0, address, 32'd0, mask);
    if (answer_reference[FRAME_STATUS_HI:FRAME_STATUS_LO] !== STATUS_DONE ||
        answer_upset[FRAME_STATUS_HI:FRAME_STATUS_LO] !== STATUS_DONE)
      fail($sformatf("read of address %h did not end done: reference %h, upset %h", address, answer_reference,
                     answer_upset));
    reference_data = answer_reference[FRAME_DATA_HI:FRAME_DATA_LO];
    upset_data = answer_upset[FRAME_DATA_HI:FRAME_DATA_LO];
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    ring_access(1, address, data);
    if (answer_reference[FRAME_STATUS_HI:FRAME_STATUS_LO] !== STATUS_DONE)
      fail($sformatf("write of address %h did not end done: %h", address, answer_reference));
  endtask

  // Read MISMATCH0 to MISMATCH2 of both tiles. Only their data may differ.
  task automatic read_counters(output int reference_count[COPIES], output int upset_count[COPIES]);
    logic [31:0] reference_data;
    logic [31:0] upset_data;
    for (int copy = 0; copy < COPIES; copy++) begin
      ring_read(ADDR_MISMATCH0 + 8'(copy), reference_data, upset_data, ANSWER_DATA_MASK);
      reference_count[copy] = int'(reference_data);
      upset_count[copy] = int'(upset_data);
    end
  endtask

  task automatic check_counters_zero(string phase);
    int reference_count[COPIES];
    int upset_count[COPIES];
    read_counters(reference_count, upset_count);
    for (int copy = 0; copy < COPIES; copy++)
      if (reference_count[copy] != 0 || upset_count[copy] != 0)
        fail($sformatf("%s: MISMATCH%0d reads %0d in the reference and %0d in the upset tile, expected 0", phase,
                       copy, reference_count[copy], upset_count[copy]));
    note($sformatf("%s: every counter reads 0", phase));
  endtask

  task automatic check_counters_expected();
    int reference_count[COPIES];
    int upset_count[COPIES];
    read_counters(reference_count, upset_count);
    note($sformatf("MISMATCH0 to 2 of the upset tile: %0d %0d %0d, expected %0d %0d %0d", upset_count[0],
                   upset_count[1], upset_count[2], expected_count[0], expected_count[1], expected_count[2]));
    for (int copy = 0; copy < COPIES; copy++) begin
      if (reference_count[copy] != 0)
        fail($sformatf("reference MISMATCH%0d reads %0d, expected 0", copy, reference_count[copy]));
      if (upset_count[copy] != expected_count[copy])
        fail($sformatf("upset tile MISMATCH%0d reads %0d, expected %0d", copy, upset_count[copy],
                       expected_count[copy]));
    end
  endtask

  // Cases: voted state

  task automatic case_fifo_write_pointer();
    traffic_everywhere();
    wait_core(60);
    `XBAR_UPSET(u_upset.u_copy1.u_input0.write_pointer, 5'b00011, 1)
    wait_core(40);
  endtask

  task automatic case_fifo_occupancy();
    logic [FIFO_DEPTH-1:0] free;
    traffic_everywhere();
    wait_core(60);
    while (occupancy[1] === '1)
      wait_core(1);
    free = ~occupancy[1];
    `XBAR_UPSET(u_upset.u_copy2.u_input1.occupied, free & -free, 2)
    receiver_stall[3] = 1;
    wait_core(20);
    while (occupancy[1] === '0)
      wait_core(1);
    `XBAR_UPSET(u_upset.u_copy2.u_input1.occupied, occupancy[1] & -occupancy[1], 2)
    receiver_stall[3] = 0;
    wait_core(40);
  endtask

  task automatic case_fifo_read_pointer();
    traffic_everywhere();
    wait_core(60);
    `XBAR_UPSET(u_upset.u_copy0.u_input2.read_pointer, 5'b01000, 0)
    wait_core(40);
  endtask

  task automatic case_output_lock();
    traffic_min_length = 10;
    traffic_max_length = 10;
    traffic_to(0, '{9});
    traffic_to(1, '{10, 11});
    wait_core(30);
    while (u_reference.u_copy0.u_output3.voted_lock === '0)
      wait_core(1);
    `XBAR_UPSET(u_upset.u_copy1.u_output3.lock, 4'b0001, 1)
    wait_core(25);
    while (u_reference.u_copy0.u_output3.voted_lock === '0)
      wait_core(1);
    `XBAR_UPSET(u_upset.u_copy1.u_output3.lock, 4'b1111, 1)
    wait_core(40);
  endtask

  task automatic case_round_robin();
    traffic_max_length = 2;
    for (int port = 0; port < PORTS; port++)
      traffic_to(port, '{6, 7, 8, 9});
    wait_core(60);
    `XBAR_UPSET(u_upset.u_copy2.u_output3.round_robin, 4'b0110, 2)
    wait_core(40);
  endtask

  task automatic case_credit_counter();
    traffic_everywhere();
    wait_core(60);
    `XBAR_UPSET(u_upset.u_copy0.u_output1.credit_count, 3'b100, 0)
    wait_core(30);
    `XBAR_UPSET(u_upset.u_copy0.u_output3.credit_available, 1'b1, 0)
    wait_core(40);
  endtask

  task automatic case_scrub_pointer();
    scrub_period = 7;
    traffic_everywhere();
    wait_core(60);
    `XBAR_UPSET(u_upset.u_copy1.u_scrub0.pointer, 5'b00110, 1)
    wait_core(40);
  endtask

  task automatic case_scrub_pending();
    scrub_period = 9;
    traffic_everywhere();
    wait_core(60);
    while (u_reference.u_copy0.u_scrub3.voted_pending !== 1'b0)
      wait_core(1);
    `XBAR_UPSET(u_upset.u_copy2.u_scrub3.pending, 1'b1, 2)
    wait_core(20);
    while (u_reference.u_copy0.u_scrub3.voted_pending !== 1'b1)
      wait_core(1);
    `XBAR_UPSET(u_upset.u_copy2.u_scrub3.pending, 1'b1, 2)
    wait_core(40);
  endtask

  // The sequencer runs only in the cycles after reset, so its upsets are
  // started before the reset and land before the counters can first be read.
  task automatic credit_start_upsets();
    while (u_reference.u_copy0.u_credit_start.voted !== 4'd8 || u_reference.core_reset !== 1'b0)
      wait_core(1);
    `XBAR_UPSET(u_upset.u_copy1.u_credit_start.count, 4'b1000, 1)
    wait_core(1);
    `XBAR_UPSET(u_upset.u_copy2.u_credit_start.count, 4'b0011, 2)
  endtask

  task automatic case_credit_start();
    wait_core(20);
    for (int port = 0; port < PORTS; port++)
      if (sender_credits[port] != FIFO_DEPTH)
        fail($sformatf("port %0d granted %0d initial credits, expected %0d", port, sender_credits[port], FIFO_DEPTH));
    traffic_everywhere();
    wait_core(60);
  endtask

  task automatic case_route_table();
    traffic_to(0, '{4, 6, 7});
    traffic_to(1, '{6, 0});
    traffic_to(2, '{6});
    wait_core(60);
    `XBAR_UPSET(u_upset.u_copy2.u_route.entry, 32'h1 << 12, 2)
    wait_core(30);
    `XBAR_UPSET(u_upset.u_copy0.u_route.entry, 32'h2 << 8, 0)
    wait_core(40);
  endtask

  task automatic case_handshake_core();
    logic [31:0] reference_data;
    logic [31:0] upset_data;
    traffic_everywhere();
    wait_core(20);

    // upset each register while an access uses it
    fork
      ring_read(ADDR_TILE_INFO, reference_data, upset_data);
      begin
        while (u_upset.u_ring_core.u_copy0.voted_captured !== 1'b1)
          wait_core(1);
        `XBAR_UPSET(u_upset.u_ring_core.u_copy2.captured, 1'b1, 2)
      end
    join
    fork
      ring_read(8'h05, reference_data, upset_data);
      begin
        while (u_upset.u_ring_core.u_copy0.voted_checked !== 1'b1)
          wait_core(1);
        `XBAR_UPSET(u_upset.u_ring_core.u_copy0.checked, 1'b1, 0)
        while (u_upset.u_ring_core.u_copy0.voted_ack !== 1'b1)
          wait_core(1);
        `XBAR_UPSET(u_upset.u_ring_core.u_copy1.ack, 1'b1, 1)
      end
    join
    fork
      ring_read(ADDR_TILE_INFO, reference_data, upset_data);
      begin
        while (u_upset.u_ring_core.u_copy0.voted_ack !== 1'b1)
          wait_core(1);
        `XBAR_UPSET(u_upset.u_ring_core.u_copy0.read_data, 32'h0000_0100, 0)
      end
    join
    fork
      ring_write(8'h06, 32'd3);
      begin
        while (u_upset.u_ring_core.u_copy0.voted_captured !== 1'b1)
          wait_core(1);
        `XBAR_UPSET(u_upset.u_ring_core.u_copy1.held, 46'h1 << FRAME_ADDR_LO, 1)
      end
    join
    fork
      ring_access(0, 8'h14, 32'd0);
      begin
        while (u_upset.u_ring_core.u_copy0.voted_ack !== 1'b1)
          wait_core(1);
        `XBAR_UPSET(u_upset.u_ring_core.u_copy2.error, 1'b1, 2)
      end
    join
    if (answer_reference[FRAME_STATUS_HI:FRAME_STATUS_LO] !== STATUS_ERROR)
      fail("read of an unmapped address did not end with the error status");
    wait_core(20);
    `XBAR_UPSET(u_upset.u_ring_core.u_copy0.held, 46'h1 << 3, 0)
    wait_core(40);
  endtask

  // Cases: FIFO data

  // Output 3 is stalled from reset, so that a four-flit packet for agent 9
  // waits in FIFO 0. Return the slot of its third flit.
  task automatic park_packet(output int slot);
    queue_packet(0, 9, 4);
    while ($countones(occupancy[0]) != 4)
      wait_core(1);
    wait_core(2);
    slot = 0;
    for (int index = 0; index < FIFO_DEPTH; index++)
      if (read_pointer[0][index])
        slot = (index + 2) % FIFO_DEPTH;
    note($sformatf("a four-flit packet waits in FIFO 0, its third flit in slot %0d", slot));
  endtask

  task automatic case_fifo_payload_scrub();
    int slot;
    int steps;
    park_packet(slot);
    slot_exempt[0][slot] = 1;
    case (slot)
      0: `XBAR_UPSET(u_upset.u_copy1.u_input0.g_slot[0].u_slot.data, 66'h1 << 40, 1)
      1: `XBAR_UPSET(u_upset.u_copy1.u_input0.g_slot[1].u_slot.data, 66'h1 << 40, 1)
      2: `XBAR_UPSET(u_upset.u_copy1.u_input0.g_slot[2].u_slot.data, 66'h1 << 40, 1)
      3: `XBAR_UPSET(u_upset.u_copy1.u_input0.g_slot[3].u_slot.data, 66'h1 << 40, 1)
      default: `XBAR_UPSET(u_upset.u_copy1.u_input0.g_slot[4].u_slot.data, 66'h1 << 40, 1)
    endcase
    wait_core(10);
    if (upset_slot[1][0][slot] !== (reference_slot[0][0][slot] ^ (66'h1 << 40)))
      fail("the upset slot does not hold the flipped bit");

    // step the scrub until the walker reaches the slot
    steps = 0;
    while (slot_exempt[0][slot] && steps < 8) begin
      @(posedge clk_core);
      scrub_step <= 1'b1;
      @(posedge clk_core);
      scrub_step <= 1'b0;
      while (u_reference.u_copy0.u_scrub0.voted_pending !== 1'b0)
        wait_core(1);
      steps++;
      wait_core(2);
      if (upset_slot[1][0][slot] === reference_slot[0][0][slot]) begin
        slot_exempt[0][slot] = 0;
        note($sformatf("scrub step %0d restored slot %0d", steps, slot));
      end
    end
    if (slot_exempt[0][slot])
      fail("the scrub did not restore the slot");
    wait_core(20);
    receiver_stall[3] = 0;
    wait_core(40);
  endtask

  task automatic case_fifo_payload_departure();
    int slot;
    park_packet(slot);
    slot_exempt[0][slot] = 1;
    check_output_copies = 0;
    case (slot)
      0: `XBAR_UPSET(u_upset.u_copy1.u_input0.g_slot[0].u_slot.data, 66'h1 << 40, 1)
      1: `XBAR_UPSET(u_upset.u_copy1.u_input0.g_slot[1].u_slot.data, 66'h1 << 40, 1)
      2: `XBAR_UPSET(u_upset.u_copy1.u_input0.g_slot[2].u_slot.data, 66'h1 << 40, 1)
      3: `XBAR_UPSET(u_upset.u_copy1.u_input0.g_slot[3].u_slot.data, 66'h1 << 40, 1)
      default: `XBAR_UPSET(u_upset.u_copy1.u_input0.g_slot[4].u_slot.data, 66'h1 << 40, 1)
    endcase
    wait_core(30);
    if (upset_slot[1][0][slot] !== (reference_slot[0][0][slot] ^ (66'h1 << 40)))
      fail("the upset slot does not hold the flipped bit");
    receiver_stall[3] = 0;
    while (occupancy[0][slot] !== 1'b0)
      wait_core(1);
    wait_core(2);
    check_output_copies = 1;
    note("the upset flit has left");
    wait_core(40);
  endtask

  // A head for agent 4 (output 1, stalled) waits in FIFO 2 while input 0
  // streams ten-flit packets to output 3. The upset turns the destination
  // into 12, which output 3 would serve.
  task automatic case_head_destination();
    int slot;
    longint heads_before;
    queue_packet(2, 4, 3);
    while (occupancy[2] === '0)
      wait_core(1);
    wait_core(2);
    slot = 0;
    for (int index = 0; index < FIFO_DEPTH; index++)
      if (read_pointer[2][index])
        slot = index;
    traffic_min_length = 10;
    traffic_max_length = 10;
    traffic_to(0, '{9});
    wait_core(15);
    heads_before = heads_delivered[3];
    slot_exempt[2][slot] = 1;
    check_output_copies = 0;
    case (slot)
      0: `XBAR_UPSET(u_upset.u_copy1.u_input2.g_slot[0].u_slot.data, 66'h8, 1)
      1: `XBAR_UPSET(u_upset.u_copy1.u_input2.g_slot[1].u_slot.data, 66'h8, 1)
      2: `XBAR_UPSET(u_upset.u_copy1.u_input2.g_slot[2].u_slot.data, 66'h8, 1)
      3: `XBAR_UPSET(u_upset.u_copy1.u_input2.g_slot[3].u_slot.data, 66'h8, 1)
      default: `XBAR_UPSET(u_upset.u_copy1.u_input2.g_slot[4].u_slot.data, 66'h8, 1)
    endcase
    wait_core(2);
    if (u_upset.u_copy1.u_input2.control[DEST_WIDTH-1:0] !== 4'd12)
      fail("copy 1 does not see destination 12 at the head of FIFO 2");
    wait_core(100);
    note($sformatf("%0d packets won output 3 while the upset head waited",
                   heads_delivered[3] - heads_before));
    if (heads_delivered[3] - heads_before < 5)
      fail("fewer than five arbitration boundaries passed on output 3");
    receiver_stall[1] = 0;
    while (occupancy[2][slot] !== 1'b0)
      wait_core(1);
    wait_core(2);
    check_output_copies = 1;
    wait_core(40);
  endtask

  // Cases: output registers

  task automatic case_output_register();
    traffic_everywhere();
    check_output_copies = 1;
    wait_core(60);
    `XBAR_UPSET(u_upset.u_copy2.u_output0.tx_flit, 66'h1 << 17, 2)
    wait_core(20);
    `XBAR_UPSET(u_upset.u_copy2.u_output2.tx_valid, 1'b1, 2)
    wait_core(20);
    `XBAR_UPSET(u_upset.u_copy2.u_input3.rx_credit, 1'b1, 2)
    wait_core(20);
    `XBAR_UPSET(u_upset.u_copy0.u_output1.tx_flit, 66'h3 << 64, 0)
    wait_core(40);
  endtask

  // Cases: synchronizers

  task automatic case_reset_sync();
    traffic_everywhere();
    scrub_period = 11;
    wait_core(60);

    // second stage of copy 1: that copy asserts reset for one cycle
    `XBAR_UPSET(u_upset.u_core_reset_sync.u_sync1.stage2, 1'b1, -1)
    #0.1;
    if (u_upset.u_core_reset_sync.u_sync1.q !== 1'b0)
      fail("copy 1 of the core reset synchronizer does not assert reset");
    wait_core(20);

    // first stage of copy 0: that copy asserts reset one cycle later
    `XBAR_UPSET(u_upset.u_core_reset_sync.u_sync0.stage1, 1'b1, -1)
    wait_core(1);
    if (u_upset.u_core_reset_sync.u_sync0.q !== 1'b0)
      fail("copy 0 of the core reset synchronizer does not assert reset");
    wait_core(20);

    // ring reset into the core side of the handshake
    `XBAR_UPSET(u_upset.u_ring_core.u_reset_sync.u_sync2.stage2, 1'b1, -1)
    #0.1;
    if (u_upset.u_ring_core.u_reset_sync.u_sync2.q !== 1'b0)
      fail("copy 2 of the handshake's ring reset synchronizer does not assert reset");
    wait_core(20);

    // ring reset of the ring node
    wait_ring(1);
    `XBAR_RING_UPSET(u_upset.u_ring_node.u_reset_sync.u_sync0.stage1, 1'b1, -1)
    wait_ring(1);
    if (u_upset.u_ring_node.u_reset_sync.u_sync0.q !== 1'b0)
      fail("copy 0 of the ring node's reset synchronizer does not assert reset");
    wait_ring(2);
    `XBAR_RING_UPSET(u_upset.u_ring_node.u_reset_sync.u_sync1.stage2, 1'b1, -1)
    wait_core(40);
  endtask

  // One copy samples the rising edge of the request a cycle after the others,
  // and in the next access another copy samples the falling edge late.
  task automatic case_request_sync_skew();
    logic [31:0] reference_data;
    logic [31:0] upset_data;
    traffic_everywhere();
    wait_core(20);
    fork
      ring_read(ADDR_TILE_INFO, reference_data, upset_data);
      begin
        @(posedge u_upset.u_ring_core.u_request_sync.u_sync1.stage1);
        @(negedge clk_core);
        `XBAR_UPSET(u_upset.u_ring_core.u_request_sync.u_sync1.stage1, 1'b1, -1)
        wait_core(1);
        if (u_upset.u_ring_core.u_request_sync.u_sync0.q !== 1'b1 ||
            u_upset.u_ring_core.u_request_sync.u_sync1.q !== 1'b0)
          fail("copy 1 of the request synchronizer did not see the rising edge a cycle late");
      end
    join
    fork
      ring_write(8'h07, 32'd3);
      begin
        @(posedge u_upset.u_ring_core.u_request_sync.u_sync2.stage1);
        @(negedge u_upset.u_ring_core.u_request_sync.u_sync2.stage1);
        @(negedge clk_core);
        `XBAR_UPSET(u_upset.u_ring_core.u_request_sync.u_sync2.stage1, 1'b1, -1)
        wait_core(1);
        if (u_upset.u_ring_core.u_request_sync.u_sync0.q !== 1'b0 ||
            u_upset.u_ring_core.u_request_sync.u_sync2.q !== 1'b1)
          fail("copy 2 of the request synchronizer did not see the falling edge a cycle late");
      end
    join
    wait_core(40);
  endtask

  // Cases: ring

  // Flip a bit of the request that the ring node holds, after its parity
  // check and before the core side captures it. The core side must refuse it.
  task automatic held_request_upset(logic [7:0] address, logic [31:0] data, logic [REQUEST_WIDTH-1:0] mask);
    check_state_reference = 0;
    fork
      ring_access(1, address, data, {2'b11, 1'b0, 1'b1, 4'h0, 8'hFF, 32'hFFFF_FFFF});
      begin
        @(posedge u_upset.u_ring_node.request);
        #0.2;
        `XBAR_RING_UPSET(u_upset.u_ring_node.frame, mask, -1)
        ring_grace_edge = -1;
      end
    join
    if (answer_reference[FRAME_STATUS_HI:FRAME_STATUS_LO] !== STATUS_DONE)
      fail($sformatf("the reference tile did not complete the write: %h", answer_reference));
    if (answer_upset[FRAME_STATUS_HI:FRAME_STATUS_LO] !== STATUS_ERROR)
      fail($sformatf("the upset tile did not end the write with the error status: %h", answer_upset));
    else
      note($sformatf("the upset tile answered with the error status: %h", answer_upset));
  endtask

  task automatic expect_route(logic [7:0] address, logic [31:0] reference_value, logic [31:0] upset_value);
    logic [31:0] reference_data;
    logic [31:0] upset_data;
    ring_read(address, reference_data, upset_data, ANSWER_DATA_MASK);
    if (reference_data !== reference_value || upset_data !== upset_value)
      fail($sformatf("ROUTE[%0d] reads %0d in the reference and %0d in the upset tile, expected %0d and %0d",
                     address, reference_data, upset_data, reference_value, upset_value));
  endtask

  task automatic case_ring_held_request();
    // address bit: the write to ROUTE[9] would land on ROUTE[8]
    held_request_upset(8'h09, 32'd1, 46'h1 << FRAME_ADDR_LO);
    expect_route(8'h09, 32'd1, 32'd3);
    expect_route(8'h08, 32'd3, 32'd3);

    // data bit: the write of 0 to ROUTE[10] would write 2
    held_request_upset(8'h0A, 32'd0, 46'h2);
    expect_route(8'h0A, 32'd0, 32'd3);

    // restore the tables in both tiles and check that they agree again
    ring_write(8'h09, 32'd3);
    ring_write(8'h0A, 32'd3);
    expect_route(8'h09, 32'd3, 32'd3);
    expect_route(8'h0A, 32'd3, 32'd3);
    wait_core(4);
    check_state_reference = 1;
    traffic_everywhere();
    wait_core(100);
  endtask

  task automatic case_ring_output_register();
    wait_ring(2);
    `XBAR_RING_UPSET(u_upset.u_ring_node.u_out1.q, 48'h1 << 30, 1)
    wait_ring(6);
    `XBAR_RING_UPSET(u_upset.u_ring_node.u_out2.q, 48'h1 << 46, 2)
    wait_ring(6);
  endtask

  // Case: the series output voter

  // A transient at the voter output around the capture edge reaches the pin,
  // and every copy then disagrees with the vote once.
  logic [FLIT_WIDTH+1:0] forced_value;

  task automatic case_voter_exposure();
    longint forced_edge;
    traffic_to(0, '{9});
    traffic_to(1, '{8});
    traffic_min_length = 4;
    traffic_max_length = 4;
    wait_core(60);
    while (!(reference_tx_valid[3] === 1'b1 && u_reference.u_copy0.u_output3.sent === 1'b1))
      wait_core(1);
    exposure_expected = 1;
    forced_edge = cycle + 1;
    #(CORE_HALF_NS - 0.1);
    forced_value = u_upset.u_port3_voter.voted ^ (68'h1 << 20);
    force u_upset.u_port3_voter.voted = forced_value;
    @(posedge clk_core);
    #0.1;
    release u_upset.u_port3_voter.voted;
    note("forced tx3_flit bit 20 at the voter output across one edge");
    for (int copy = 0; copy < COPIES; copy++)
      expected_count[copy]++;
    wait_core(4);
    exposure_expected = 0;
    note($sformatf("differences seen at the pins:%s", exposure_text));
    if (exposure_edges != 1)
      fail($sformatf("expected the pin to differ at exactly one edge, saw %0d", exposure_edges));
    else if (exposure_text != $sformatf(" edge %0d: tx3_flit differs in bits %h;", forced_edge, 66'h1 << 20))
      fail("the difference is not the forced bit of tx3_flit alone");
    wait_core(40);
  endtask

  // Run

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      sender_credits[port] = 0;
      receiver_owed[port] = 0;
      receiver_stall[port] = 0;
      flits_delivered[port] = 0;
      heads_delivered[port] = 0;
      traffic_on[port] = 0;
      for (int slot = 0; slot < FIFO_DEPTH; slot++)
        slot_exempt[port][slot] = 0;
    end
    for (int copy = 0; copy < COPIES; copy++)
      expected_count[copy] = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    note($sformatf("case %s", test_name));

    // stall the outputs that a case needs blocked before any credit is granted
    if (test_name == "fifo_payload_scrub" || test_name == "fifo_payload_departure")
      receiver_stall[3] = 1;
    if (test_name == "head_destination")
      receiver_stall[1] = 1;
    if (test_name == "credit_start")
      fork
        credit_start_upsets();
      join_none

    reset_tiles();
    if (test_name != "credit_start")
      check_counters_zero("after reset");

    case (test_name)
      "fifo_write_pointer": case_fifo_write_pointer();
      "fifo_occupancy": case_fifo_occupancy();
      "fifo_read_pointer": case_fifo_read_pointer();
      "output_lock": case_output_lock();
      "round_robin": case_round_robin();
      "credit_counter": case_credit_counter();
      "scrub_pointer": case_scrub_pointer();
      "scrub_pending": case_scrub_pending();
      "credit_start": case_credit_start();
      "route_table": case_route_table();
      "handshake_core": case_handshake_core();
      "fifo_payload_scrub": case_fifo_payload_scrub();
      "fifo_payload_departure": case_fifo_payload_departure();
      "head_destination": case_head_destination();
      "output_register": case_output_register();
      "reset_sync": case_reset_sync();
      "request_sync_skew": case_request_sync_skew();
      "ring_held_request": case_ring_held_request();
      "ring_output_register": case_ring_output_register();
      "voter_exposure": case_voter_exposure();
      default: begin
        fail($sformatf("no case named '%s'", test_name));
        $display("BENCH FAIL");
        $fatal(1, "unknown case");
      end
    endcase

    drain();
    if (u_upset.core_reset !== 1'b0 || u_upset.u_ring_core.reset !== 1'b0)
      fail("the upset tile is in reset");
    check_counters_expected();

    if (errors == 0) begin
      $display("BENCH PASS %s", test_name);
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $fatal(1, "case failed");
    end
  end

  // A synchronizer upset must never reset the tile
  always @(posedge u_upset.core_reset)
    if (rst_core_n === 1'b1 && links_on)
      fail("the upset tile entered core reset");

  always @(posedge u_upset.u_ring_core.reset)
    if (rst_ring_n === 1'b1 && ring_on)
      fail("the core side of the upset tile's handshake entered ring reset");

  always @(posedge u_upset.u_ring_node.reset)
    if (rst_ring_n === 1'b1 && ring_on)
      fail("the upset tile's ring node entered ring reset");

endmodule
