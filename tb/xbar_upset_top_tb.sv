// Upset testbench of the ring at the top

`timescale 1ns/1ps

module xbar_upset_top_tb;

  import xbar_pkg::*;

  localparam real CORE_HALF_NS = 0.454;
  localparam real RING_HALF_NS = 2.5;
  localparam real RING_OFFSET_NS = 1.303;
  localparam int HOST_WAIT_LIMIT = 1500;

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

  // Shared stimulus. The agents stay idle, so only the ring carries traffic.

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic        host_req_valid = 1'b0;
  logic        host_req_write = 1'b0;
  logic [3:0]  host_req_node = '0;
  logic [7:0]  host_req_addr = '0;
  logic [31:0] host_req_wdata = '0;

`define XBAR_UPSET_AGENT_INPUTS(A) \
  logic ag``A``_rx_valid = 1'b0; \
  logic [FLIT_WIDTH-1:0] ag``A``_rx_flit = '0; \
  logic ag``A``_tx_credit = 1'b0;

  `XBAR_UPSET_AGENT_INPUTS(00)
  `XBAR_UPSET_AGENT_INPUTS(01)
  `XBAR_UPSET_AGENT_INPUTS(02)
  `XBAR_UPSET_AGENT_INPUTS(03)
  `XBAR_UPSET_AGENT_INPUTS(04)
  `XBAR_UPSET_AGENT_INPUTS(05)
  `XBAR_UPSET_AGENT_INPUTS(06)
  `XBAR_UPSET_AGENT_INPUTS(07)
  `XBAR_UPSET_AGENT_INPUTS(08)
  `XBAR_UPSET_AGENT_INPUTS(09)
  `XBAR_UPSET_AGENT_INPUTS(10)
  `XBAR_UPSET_AGENT_INPUTS(11)
  `XBAR_UPSET_AGENT_INPUTS(12)
  `XBAR_UPSET_AGENT_INPUTS(13)
  `XBAR_UPSET_AGENT_INPUTS(14)
  `XBAR_UPSET_AGENT_INPUTS(15)

`undef XBAR_UPSET_AGENT_INPUTS

  // Outputs of both tops

  wire [15:0]                      reference_scan_out;
  wire                             reference_host_req_ready;
  wire                             reference_host_rsp_valid;
  wire                             reference_host_rsp_err;
  wire [31:0]                      reference_host_rsp_rdata;
  wire [AGENTS-1:0]                reference_rx_credit;
  wire [AGENTS-1:0]                reference_tx_valid;
  wire [AGENTS-1:0][FLIT_WIDTH-1:0] reference_tx_flit;
  wire [15:0]                      upset_scan_out;
  wire                             upset_host_req_ready;
  wire                             upset_host_rsp_valid;
  wire                             upset_host_rsp_err;
  wire [31:0]                      upset_host_rsp_rdata;
  wire [AGENTS-1:0]                upset_rx_credit;
  wire [AGENTS-1:0]                upset_tx_valid;
  wire [AGENTS-1:0][FLIT_WIDTH-1:0] upset_tx_flit;

`define XBAR_UPSET_AGENT_OUTPUTS(NAME, A) \
    .ag``A``_rx_credit (NAME``_rx_credit[A]), \
    .ag``A``_tx_valid  (NAME``_tx_valid[A]), \
    .ag``A``_tx_flit   (NAME``_tx_flit[A]),

  // The reference top is never upset.
  xbar_top u_reference (
    `XBAR_UPSET_AGENT_OUTPUTS(reference, 00)
    `XBAR_UPSET_AGENT_OUTPUTS(reference, 01)
    `XBAR_UPSET_AGENT_OUTPUTS(reference, 02)
    `XBAR_UPSET_AGENT_OUTPUTS(reference, 03)
    `XBAR_UPSET_AGENT_OUTPUTS(reference, 04)
    `XBAR_UPSET_AGENT_OUTPUTS(reference, 05)
    `XBAR_UPSET_AGENT_OUTPUTS(reference, 06)
    `XBAR_UPSET_AGENT_OUTPUTS(reference, 07)
    `XBAR_UPSET_AGENT_OUTPUTS(reference, 08)
    `XBAR_UPSET_AGENT_OUTPUTS(reference, 09)
    `XBAR_UPSET_AGENT_OUTPUTS(reference, 10)
    `XBAR_UPSET_AGENT_OUTPUTS(reference, 11)
    `XBAR_UPSET_AGENT_OUTPUTS(reference, 12)
    `XBAR_UPSET_AGENT_OUTPUTS(reference, 13)
    `XBAR_UPSET_AGENT_OUTPUTS(reference, 14)
    `XBAR_UPSET_AGENT_OUTPUTS(reference, 15)
    .scan_out       (reference_scan_out),
    .host_req_ready (reference_host_req_ready),
    .host_rsp_valid (reference_host_rsp_valid),
    .host_rsp_err   (reference_host_rsp_err),
    .host_rsp_rdata (reference_host_rsp_rdata),
    .*
  );

  xbar_top u_upset (
    `XBAR_UPSET_AGENT_OUTPUTS(upset, 00)
    `XBAR_UPSET_AGENT_OUTPUTS(upset, 01)
    `XBAR_UPSET_AGENT_OUTPUTS(upset, 02)
    `XBAR_UPSET_AGENT_OUTPUTS(upset, 03)
    `XBAR_UPSET_AGENT_OUTPUTS(upset, 04)
    `XBAR_UPSET_AGENT_OUTPUTS(upset, 05)
    `XBAR_UPSET_AGENT_OUTPUTS(upset, 06)
    `XBAR_UPSET_AGENT_OUTPUTS(upset, 07)
    `XBAR_UPSET_AGENT_OUTPUTS(upset, 08)
    `XBAR_UPSET_AGENT_OUTPUTS(upset, 09)
    `XBAR_UPSET_AGENT_OUTPUTS(upset, 10)
    `XBAR_UPSET_AGENT_OUTPUTS(upset, 11)
    `XBAR_UPSET_AGENT_OUTPUTS(upset, 12)
    `XBAR_UPSET_AGENT_OUTPUTS(upset, 13)
    `XBAR_UPSET_AGENT_OUTPUTS(upset, 14)
    `XBAR_UPSET_AGENT_OUTPUTS(upset, 15)
    .scan_out       (upset_scan_out),
    .host_req_ready (upset_host_req_ready),
    .host_rsp_valid (upset_host_rsp_valid),
    .host_rsp_err   (upset_host_rsp_err),
    .host_rsp_rdata (upset_host_rsp_rdata),
    .*
  );

`undef XBAR_UPSET_AGENT_OUTPUTS

  // Bench state

  string test_name;
  int errors = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  bit compare_on = 0;

  // host responses of both tops
  bit responded_reference;
  bit responded_upset;
  bit response_err_reference;
  bit response_err_upset;
  logic [31:0] response_data_reference;
  logic [31:0] response_data_upset;

  // ring cycles at which the master of the upset top saw each frame
  bit watching = 0;
  longint spurious_seen = -1;
  longint answer_seen = -1;
  logic [3:0] watched_node = '0;

  // Reports

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %t ring edge %0d: %s", $realtime, ring_cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic void note(string message);
    $display("[%t ring edge %0d] %s", $realtime, ring_cycle, message);
  endfunction

  // Watchdog

  initial begin
    #(200000.0);
    fail("watchdog: the case did not end within 200 us");
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // Compare both tops at every edge of each clock

  always @(posedge clk_core) begin
    cycle++;
    if (compare_on) begin
      if (reference_rx_credit !== upset_rx_credit || reference_tx_valid !== upset_tx_valid ||
          reference_tx_flit !== upset_tx_flit || reference_scan_out !== upset_scan_out)
        fail("agent outputs differ between the tops");
    end
  end

  always @(posedge clk_ring) begin
    ring_cycle++;
    if (compare_on) begin
      if (reference_host_req_ready !== upset_host_req_ready)
        fail($sformatf("host_req_ready differs: reference %b, upset %b", reference_host_req_ready,
                       upset_host_req_ready));
      if (reference_host_rsp_valid !== upset_host_rsp_valid || reference_host_rsp_err !== upset_host_rsp_err ||
          reference_host_rsp_rdata !== upset_host_rsp_rdata)
        fail($sformatf("host response differs: reference valid %b err %b data %h, upset valid %b err %b data %h",
                       reference_host_rsp_valid, reference_host_rsp_err, reference_host_rsp_rdata,
                       upset_host_rsp_valid, upset_host_rsp_err, upset_host_rsp_rdata));
    end
    if (reference_host_rsp_valid === 1'b1 && !responded_reference) begin
      responded_reference = 1;
      response_err_reference = reference_host_rsp_err;
      response_data_reference = reference_host_rsp_rdata;
    end
    if (upset_host_rsp_valid === 1'b1 && !responded_upset) begin
      responded_upset = 1;
      response_err_upset = upset_host_rsp_err;
      response_data_upset = upset_host_rsp_rdata;
    end
  end

  // Record when the upset frame and the answer reach the upset top's master.
  // The upset frame is an idle frame with its status set, all else zero.
  always @(posedge clk_ring) begin
    logic [FRAME_WIDTH-1:0] frame;
    frame = u_upset.ring_link[TILES];
    if (watching && frame[FRAME_STATUS_HI:FRAME_STATUS_LO] !== STATUS_IDLE) begin
      if (frame[FRAME_WRITE:0] === FRAME_IDLE[FRAME_WRITE:0] && spurious_seen < 0) begin
        spurious_seen = ring_cycle;
        note($sformatf("the upset frame reaches the master: %h", frame));
      end else if (frame[FRAME_STATUS_HI:FRAME_STATUS_LO] === STATUS_DONE &&
                   frame[FRAME_NODE_HI:FRAME_NODE_LO] === watched_node && answer_seen < 0) begin
        answer_seen = ring_cycle;
        note($sformatf("the answer reaches the master: %h", frame));
      end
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

  // Present one request to both tops and wait for both responses
  task automatic host_access(bit write, logic [3:0] node, logic [7:0] address, logic [31:0] data);
    int waited;
    wait_ring(1);
    responded_reference = 0;
    responded_upset = 0;
    host_req_valid = 1'b1;
    host_req_write = write;
    host_req_node = node;
    host_req_addr = address;
    host_req_wdata = data;
    waited = 0;
    @(posedge clk_ring);
    while (reference_host_req_ready !== 1'b1 && waited < HOST_WAIT_LIMIT) begin
      @(posedge clk_ring);
      waited++;
    end
    wait_ring(1);
    host_req_valid = 1'b0;
    while (!(responded_reference && responded_upset) && waited < HOST_WAIT_LIMIT) begin
      wait_ring(1);
      waited++;
    end
    if (!(responded_reference && responded_upset))
      fail($sformatf("no response to the access of node %0d address %h within %0d ring cycles", node, address,
                     HOST_WAIT_LIMIT));
  endtask

  task automatic host_read(logic [3:0] node, logic [7:0] address, logic [31:0] expected);
    host_access(0, node, address, 32'd0);
    note($sformatf("read of node %0d address %h: reference err %b data %h, upset err %b data %h", node, address,
                   response_err_reference, response_data_reference, response_err_upset, response_data_upset));
    if (response_err_reference !== 1'b0 || response_data_reference !== expected)
      fail($sformatf("the reference top read %h with err %b, expected %h", response_data_reference,
                     response_err_reference, expected));
    if (response_err_upset !== 1'b0 || response_data_upset !== expected)
      fail($sformatf("the upset top read %h with err %b, expected %h", response_data_upset, response_err_upset,
                     expected));
  endtask

  // Resets

  task automatic reset_tops();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    wait_core(8);
    compare_on = 1;
    wait_core(32);
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    while (reference_host_req_ready !== 1'b1)
      wait_ring(1);
    note("out of reset, the marker has returned");
  endtask

  // Upset an idle frame in one tile's input ring register while a read waits
  // for its answer. The master must drop the upset frame and take the answer.

`define XBAR_IDLE_UPSET(TILE_NAME, HOLDER_NAME, STATUS) \
  begin \
    while (u_upset.HOLDER_NAME.u_ring_node.request !== 1'b1) \
      wait_ring(1); \
    while (u_upset.TILE_NAME.u_ring_node.in_frame !== FRAME_IDLE) \
      wait_ring(1); \
    u_upset.TILE_NAME.u_ring_node.in_frame = u_upset.TILE_NAME.u_ring_node.in_frame ^ {STATUS, 46'd0}; \
    watching = 1; \
    note($sformatf("upset %s.u_ring_node.in_frame status to %0d", `"TILE_NAME`", STATUS)); \
  end

  task automatic idle_upset_read(logic [3:0] node, logic [7:0] address, logic [31:0] expected, int choice);
    watched_node = node;
    watching = 0;
    spurious_seen = -1;
    answer_seen = -1;
    fork
      host_read(node, address, expected);
      case (choice)
        0: `XBAR_IDLE_UPSET(u_tile6, u_tile5, STATUS_DONE)
        1: `XBAR_IDLE_UPSET(u_tile6, u_tile5, STATUS_REQUEST)
        default: `XBAR_IDLE_UPSET(u_tile3, u_tile0, STATUS_DONE)
      endcase
    join
    watching = 0;
    if (spurious_seen < 0)
      fail("the upset frame never reached the master");
    else if (answer_seen >= 0 && spurious_seen >= answer_seen)
      fail("the upset frame reached the master after the answer, so the case tested nothing");
    else if (answer_seen < 0)
      fail("the answer never reached the master");
  endtask

  // Cases

  task automatic case_ring_idle_status();
    host_read(4'd5, ADDR_TILE_INFO, 32'h0000_0505);
    idle_upset_read(4'd5, ADDR_TILE_INFO, 32'h0000_0505, 0);
    idle_upset_read(4'd5, ADDR_TILE_INFO, 32'h0000_0505, 1);
    for (int copy = 0; copy < COPIES; copy++)
      host_read(4'd6, ADDR_MISMATCH0 + 8'(copy), 32'd0);
  endtask

  // The same upset while the outstanding read is of ROUTE[0] of tile 0, whose
  // node, address and write bit are all zero, as in an idle frame.
  task automatic case_ring_idle_status_zero();
    host_read(4'd0, 8'h00, 32'd1);
    idle_upset_read(4'd0, 8'h00, 32'd1, 2);
  endtask

  // Run

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    note($sformatf("case %s", test_name));
    reset_tops();

    case (test_name)
      "ring_idle_status": case_ring_idle_status();
      "ring_idle_status_zero": case_ring_idle_status_zero();
      default: begin
        fail($sformatf("no case named '%s'", test_name));
        $display("BENCH FAIL");
        $fatal(1, "unknown case");
      end
    endcase

    wait_ring(20);
    if (errors == 0) begin
      $display("BENCH PASS %s", test_name);
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $fatal(1, "case failed");
    end
  end

endmodule
