// Four-state reset simulation

`timescale 1ns/1ps

module xbar_xstate_tb #(
  parameter bit TOP_LEVEL = 0
);

  import xbar_pkg::*;

  localparam real CORE_HALF_NS = 0.454;
  localparam real RING_HALF_NS = 2.5;
  localparam real RING_OFFSET_NS = 1.303;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int LINKS = TOP_LEVEL ? AGENTS : PORTS;
  localparam string LEVEL = TOP_LEVEL ? "top" : "tile";

  // Clocks and resets, low from time zero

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

  // Link partners: index p is a tile port or an agent

  logic [LINKS-1:0]                 in_valid = '0;
  logic [LINKS-1:0][FLIT_WIDTH-1:0] in_flit = '0;
  logic [LINKS-1:0]                 out_credit = '0;
  wire  [LINKS-1:0]                 in_credit;
  wire  [LINKS-1:0]                 out_valid;
  wire  [LINKS-1:0][FLIT_WIDTH-1:0] out_flit;

  // Ring or host port

  logic [FRAME_WIDTH-1:0] ring_in = '0;
  wire  [FRAME_WIDTH-1:0] ring_out;
  logic        host_req_valid = 1'b0;
  logic        host_req_write = 1'b0;
  logic [3:0]  host_req_node = '0;
  logic [7:0]  host_req_addr = '0;
  logic [31:0] host_req_wdata = '0;
  wire         host_req_ready;
  wire         host_rsp_valid;
  wire         host_rsp_err;
  wire  [31:0] host_rsp_rdata;

  if (!TOP_LEVEL) begin : g_tile
    wire [7:0] scan_out;

    xbar_tile u_tile (
      .clk_core   (clk_core),
      .clk_ring   (clk_ring),
      .rst_core_n (rst_core_n),
      .rst_ring_n (rst_ring_n),
      .scan_en    (1'b0),
      .test_mode  (1'b0),
      .scan_in    (8'h00),
      .scan_out   (scan_out),
      .tile_id    (3'd4),
      .scrub_step (1'b0),
      .ring_in    (ring_in),
      .ring_out   (ring_out),
      .rx0_valid  (in_valid[0]),
      .rx0_flit   (in_flit[0]),
      .rx0_credit (in_credit[0]),
      .tx0_valid  (out_valid[0]),
      .tx0_flit   (out_flit[0]),
      .tx0_credit (out_credit[0]),
      .rx1_valid  (in_valid[1]),
      .rx1_flit   (in_flit[1]),
      .rx1_credit (in_credit[1]),
      .tx1_valid  (out_valid[1]),
      .tx1_flit   (out_flit[1]),
      .tx1_credit (out_credit[1]),
      .rx2_valid  (in_valid[2]),
      .rx2_flit   (in_flit[2]),
      .rx2_credit (in_credit[2]),
      .tx2_valid  (out_valid[2]),
      .tx2_flit   (out_flit[2]),
      .tx2_credit (out_credit[2]),
      .rx3_valid  (in_valid[3]),
      .rx3_flit   (in_flit[3]),
      .rx3_credit (in_credit[3]),
      .tx3_valid  (out_valid[3]),
      .tx3_flit   (out_flit[3]),
      .tx3_credit (out_credit[3])
    );

    assign host_req_ready = 1'b0;
    assign host_rsp_valid = 1'b0;
    assign host_rsp_err = 1'b0;
    assign host_rsp_rdata = '0;
  end else begin : g_top
    wire [15:0] scan_out;

`define XBAR_XSTATE_AGENT(A) \
      .ag``A``_rx_valid  (in_valid[A]), \
      .ag``A``_rx_flit   (in_flit[A]), \
      .ag``A``_rx_credit (in_credit[A]), \
      .ag``A``_tx_valid  (out_valid[A]), \
      .ag``A``_tx_flit   (out_flit[A]), \
      .ag``A``_tx_credit (out_credit[A]),

    xbar_top u_top (
      `XBAR_XSTATE_AGENT(00)
      `XBAR_XSTATE_AGENT(01)
      `XBAR_XSTATE_AGENT(02)
      `XBAR_XSTATE_AGENT(03)
      `XBAR_XSTATE_AGENT(04)
      `XBAR_XSTATE_AGENT(05)
      `XBAR_XSTATE_AGENT(06)
      `XBAR_XSTATE_AGENT(07)
      `XBAR_XSTATE_AGENT(08)
      `XBAR_XSTATE_AGENT(09)
      `XBAR_XSTATE_AGENT(10)
      `XBAR_XSTATE_AGENT(11)
      `XBAR_XSTATE_AGENT(12)
      `XBAR_XSTATE_AGENT(13)
      `XBAR_XSTATE_AGENT(14)
      `XBAR_XSTATE_AGENT(15)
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

`undef XBAR_XSTATE_AGENT

    assign ring_out = '0;
  end

  // Bench state

  int unknowns = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint core_checked = 0;
  longint ring_checked = 0;
  bit core_checking = 0;
  bit ring_checking = 0;
  bit [LINKS-1:0] flit_seen = '0;
  bit frame_seen = 0;
  bit response_seen = 0;
  int sender_credits [LINKS];
  int receiver_owed [LINKS];
  int flits_to_send [LINKS];
  longint flits_received = 0;
  int answers = 0;

  function automatic void unknown(string what);
    unknowns++;
    if (unknowns <= 20)
      $display("BENCH FAIL %t: %s is unknown", $realtime, what);
  endfunction

  // Check the core-domain outputs at every core edge

  always @(posedge clk_core) begin
    cycle++;
    if (core_checking) begin
      core_checked++;
      for (int link = 0; link < LINKS; link++) begin
        if ($isunknown(out_valid[link]))
          unknown($sformatf("%s valid of link %0d", LEVEL, link));
        if ($isunknown(in_credit[link]))
          unknown($sformatf("%s credit of link %0d", LEVEL, link));
        if (out_valid[link] === 1'b1)
          flit_seen[link] = 1;
        if (flit_seen[link] && $isunknown(out_flit[link]))
          unknown($sformatf("%s flit of link %0d after its valid", LEVEL, link));
      end
    end

    // step the link partners
    for (int link = 0; link < LINKS; link++) begin
      if (in_credit[link] === 1'b1)
        sender_credits[link]++;
      if (rst_core_n === 1'b1 && flits_to_send[link] > 0 && sender_credits[link] > 0) begin
        in_valid[link] <= 1'b1;
        in_flit[link] <= {flits_to_send[link] == 2, flits_to_send[link] == 1, 60'(link), 4'(link + 5)};
        flits_to_send[link]--;
        sender_credits[link]--;
      end else begin
        in_valid[link] <= 1'b0;
      end
      if (out_valid[link] === 1'b1) begin
        flits_received++;
        receiver_owed[link]++;
      end
      if (receiver_owed[link] > 0) begin
        out_credit[link] <= 1'b1;
        receiver_owed[link]--;
      end else begin
        out_credit[link] <= 1'b0;
      end
    end
  end

  // Check the ring-domain outputs at every ring edge

  always @(posedge clk_ring) begin
    ring_cycle++;
    if (ring_checking) begin
      ring_checked++;
      if (!TOP_LEVEL) begin
        if ($isunknown(ring_out[FRAME_STATUS_HI:FRAME_STATUS_LO]))
          unknown("ring_out status");
        if (ring_out[FRAME_STATUS_HI:FRAME_STATUS_LO] !== STATUS_IDLE)
          frame_seen = 1;
        if (frame_seen && $isunknown(ring_out))
          unknown("ring_out after its first frame");
        if (ring_out[FRAME_STATUS_HI:FRAME_STATUS_LO] === STATUS_DONE)
          answers++;
      end else begin
        if ($isunknown(host_req_ready))
          unknown("host_req_ready");
        if ($isunknown(host_rsp_valid))
          unknown("host_rsp_valid");
        if ($isunknown(host_rsp_err))
          unknown("host_rsp_err");
        if (host_rsp_valid === 1'b1) begin
          response_seen = 1;
          answers++;
        end
        if (response_seen && $isunknown(host_rsp_rdata))
          unknown("host_rsp_rdata after its valid");
      end
    end
  end

  // Ring or host requests

  task automatic tile_read(logic [7:0] address);
    logic [FRAME_WIDTH-1:0] frame;
    frame = '0;
    frame[FRAME_STATUS_HI:FRAME_STATUS_LO] = STATUS_REQUEST;
    frame[FRAME_NODE_HI:FRAME_NODE_LO] = 4'd4;
    frame[FRAME_ADDR_HI:FRAME_ADDR_LO] = address;
    frame[FRAME_PARITY] = ^frame[FRAME_WRITE:0];
    @(negedge clk_ring);
    ring_in = frame;
    @(negedge clk_ring);
    ring_in = '0;
    repeat (60) @(negedge clk_ring);
  endtask

  task automatic host_read(logic [3:0] node, logic [7:0] address);
    int waited;
    @(negedge clk_ring);
    host_req_valid = 1'b1;
    host_req_node = node;
    host_req_addr = address;
    waited = 0;
    @(posedge clk_ring);
    while (host_req_ready !== 1'b1 && waited < 200) begin
      @(posedge clk_ring);
      waited++;
    end
    @(negedge clk_ring);
    host_req_valid = 1'b0;
    repeat (60) @(negedge clk_ring);
  endtask

  // Run

  initial begin
    for (int link = 0; link < LINKS; link++) begin
      sender_credits[link] = 0;
      receiver_owed[link] = 0;
      flits_to_send[link] = 0;
    end
    $display("xstate %s: every register starts unknown, both resets low from time 0", LEVEL);

    // the outputs must start unknown, or the run does not test the reset
    @(posedge clk_core);
    #0.1;
    if (!$isunknown({out_valid, in_credit, ring_out, host_req_ready, host_rsp_valid}))
      unknown_start_failed();

    // check from the end of each reset's minimum length on
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk_core);
        core_checking = 1;
        $display("xstate %s: core outputs checked from core edge %0d", LEVEL, cycle);
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge clk_ring);
        ring_checking = 1;
        $display("xstate %s: ring outputs checked from ring edge %0d", LEVEL, ring_cycle);
      end
    join
    repeat (40) @(negedge clk_core);
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    $display("xstate %s: resets released at core edge %0d", LEVEL, cycle);

    // grant each receiver's credits and send a two-flit packet on every link
    repeat (12) @(negedge clk_core);
    for (int link = 0; link < LINKS; link++) begin
      receiver_owed[link] = FIFO_DEPTH;
      flits_to_send[link] = 2;
    end
    if (TOP_LEVEL) begin
      host_read(4'd3, ADDR_TILE_INFO);
      host_read(4'd8, ADDR_SCRUB_INTERVAL);
    end else begin
      tile_read(ADDR_TILE_INFO);
      tile_read(8'h05);
    end
    repeat (200) @(negedge clk_core);

    $display("xstate %s: %0d core edges and %0d ring edges checked, %0d flits and %0d answers seen, %0d unknown",
             LEVEL, core_checked, ring_checked, flits_received, answers, unknowns);
    if (flits_received < LINKS || answers < 2)
      $display("BENCH FAIL: the run did not raise every valid it checks");
    if (unknowns == 0 && flits_received >= LINKS && answers >= 2) begin
      $display("BENCH PASS xstate %s", LEVEL);
      $finish;
    end else begin
      $fatal(1, "unknown outputs after reset");
    end
  end

  function automatic void unknown_start_failed();
    $display("BENCH FAIL: the outputs are known before reset has acted, so the run did not start unknown");
    $fatal(1, "known start");
  endfunction

endmodule
