// Spine top

module xbar_top
  import xbar_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic         host_req_write,
  input  logic [3:0]   host_req_node,
  input  logic [7:0]   host_req_addr,
  input  logic [31:0]  host_req_wdata,
  output logic         host_rsp_valid,
  output logic         host_rsp_err,
  output logic [31:0]  host_rsp_rdata,
  input  logic         ag00_rx_valid,
  input  logic [65:0]  ag00_rx_flit,
  output logic         ag00_rx_credit,
  output logic         ag00_tx_valid,
  output logic [65:0]  ag00_tx_flit,
  input  logic         ag00_tx_credit,
  input  logic         ag01_rx_valid,
  input  logic [65:0]  ag01_rx_flit,
  output logic         ag01_rx_credit,
  output logic         ag01_tx_valid,
  output logic [65:0]  ag01_tx_flit,
  input  logic         ag01_tx_credit,
  input  logic         ag02_rx_valid,
  input  logic [65:0]  ag02_rx_flit,
  output logic         ag02_rx_credit,
  output logic         ag02_tx_valid,
  output logic [65:0]  ag02_tx_flit,
  input  logic         ag02_tx_credit,
  input  logic         ag03_rx_valid,
  input  logic [65:0]  ag03_rx_flit,
  output logic         ag03_rx_credit,
  output logic         ag03_tx_valid,
  output logic [65:0]  ag03_tx_flit,
  input  logic         ag03_tx_credit,
  input  logic         ag04_rx_valid,
  input  logic [65:0]  ag04_rx_flit,
  output logic         ag04_rx_credit,
  output logic         ag04_tx_valid,
  output logic [65:0]  ag04_tx_flit,
  input  logic         ag04_tx_credit,
  input  logic         ag05_rx_valid,
  input  logic [65:0]  ag05_rx_flit,
  output logic         ag05_rx_credit,
  output logic         ag05_tx_valid,
  output logic [65:0]  ag05_tx_flit,
  input  logic         ag05_tx_credit,
  input  logic         ag06_rx_valid,
  input  logic [65:0]  ag06_rx_flit,
  output logic         ag06_rx_credit,
  output logic         ag06_tx_valid,
  output logic [65:0]  ag06_tx_flit,
  input  logic         ag06_tx_credit,
  input  logic         ag07_rx_valid,
  input  logic [65:0]  ag07_rx_flit,
  output logic         ag07_rx_credit,
  output logic         ag07_tx_valid,
  output logic [65:0]  ag07_tx_flit,
  input  logic         ag07_tx_credit,
  input  logic         ag08_rx_valid,
  input  logic [65:0]  ag08_rx_flit,
  output logic         ag08_rx_credit,
  output logic         ag08_tx_valid,
  output logic [65:0]  ag08_tx_flit,
  input  logic         ag08_tx_credit,
  input  logic         ag09_rx_valid,
  input  logic [65:0]  ag09_rx_flit,
  output logic         ag09_rx_credit,
  output logic         ag09_tx_valid,
  output logic [65:0]  ag09_tx_flit,
  input  logic         ag09_tx_credit,
  input  logic         ag10_rx_valid,
  input  logic [65:0]  ag10_rx_flit,
  output logic         ag10_rx_credit,
  output logic         ag10_tx_valid,
  output logic [65:0]  ag10_tx_flit,
  input  logic         ag10_tx_credit,
  input  logic         ag11_rx_valid,
  input  logic [65:0]  ag11_rx_flit,
  output logic         ag11_rx_credit,
  output logic         ag11_tx_valid,
  output logic [65:0]  ag11_tx_flit,
  input  logic         ag11_tx_credit,
  input  logic         ag12_rx_valid,
  input  logic [65:0]  ag12_rx_flit,
  output logic         ag12_rx_credit,
  output logic         ag12_tx_valid,
  output logic [65:0]  ag12_tx_flit,
  input  logic         ag12_tx_credit,
  input  logic         ag13_rx_valid,
  input  logic [65:0]  ag13_rx_flit,
  output logic         ag13_rx_credit,
  output logic         ag13_tx_valid,
  output logic [65:0]  ag13_tx_flit,
  input  logic         ag13_tx_credit,
  input  logic         ag14_rx_valid,
  input  logic [65:0]  ag14_rx_flit,
  output logic         ag14_rx_credit,
  output logic         ag14_tx_valid,
  output logic [65:0]  ag14_tx_flit,
  input  logic         ag14_tx_credit,
  input  logic         ag15_rx_valid,
  input  logic [65:0]  ag15_rx_flit,
  output logic         ag15_rx_credit,
  output logic         ag15_tx_valid,
  output logic [65:0]  ag15_tx_flit,
  input  logic         ag15_tx_credit
);

  // clocks and resets
  logic ring_clock;
  logic core_reset;
  logic ring_reset;
  logic ring_reset_core;

  // tile link wires, indexed by tile and port
  logic                  tile_rx_valid  [TILES][PORTS];
  logic [FLIT_WIDTH-1:0] tile_rx_flit   [TILES][PORTS];
  logic                  tile_rx_credit [TILES][PORTS];
  logic                  tile_tx_valid  [TILES][PORTS];
  logic [FLIT_WIDTH-1:0] tile_tx_flit   [TILES][PORTS];
  logic                  tile_tx_credit [TILES][PORTS];

  // ring, scrub and scan wires
  logic [FRAME_WIDTH-1:0] ring_link [TILES+1];
  logic [TILES-1:0]       scrub_step;
  logic [7:0]             tile_scan_in  [TILES];
  logic [7:0]             tile_scan_out [TILES];

  // top register handshake
  logic        local_request;
  logic        local_write;
  logic [7:0]  local_addr;
  logic [31:0] local_wdata;
  logic        local_parity;
  logic [2:0]  local_ack_copy;
  logic        local_err;
  logic [31:0] local_rdata;
  logic [15:0] interval_copy0;
  logic [15:0] interval_copy1;
  logic [15:0] interval_copy2;
  logic [2:0]  enable_copy;

  // Clock the ring domain from clk_core in test_mode, so that its chains
  // shift with the rest of the top.
  xbar_clock_mux u_ring_clock_mux (
    .clk_func  (clk_ring),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk_out   (ring_clock)
  );

  // synchronize the resets for the top's own logic
  xbar_top_reset_sync u_core_reset_sync (
    .clk     (clk_core),
    .reset_n (rst_core_n),
    .reset   (core_reset)
  );

  xbar_top_reset_sync u_ring_reset_sync (
    .clk     (ring_clock),
    .reset_n (rst_ring_n),
    .reset   (ring_reset)
  );

  xbar_top_reset_sync u_ring_reset_core_sync (
    .clk     (clk_core),
    .reset_n (rst_ring_n),
    .reset   (ring_reset_core)
  );

  // Tiles take the raw reset pins and synchronize them themselves.
  xbar_tile u_tile0 (
    .clk_core   (clk_core),
    .clk_ring   (clk_ring),
    .rst_core_n (rst_core_n),
    .rst_ring_n (rst_ring_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[0]),
    .scan_out   (tile_scan_out[0]),
    .tile_id    (3'd0),
    .scrub_step (scrub_step[0]),
    .ring_in    (ring_link[0]),
    .ring_out   (ring_link[1]),
    .rx0_valid  (tile_rx_valid[0][0]),
    .rx0_flit   (tile_rx_flit[0][0]),
    .rx0_credit (tile_rx_credit[0][0]),
    .tx0_valid  (tile_tx_valid[0][0]),
    .tx0_flit   (tile_tx_flit[0][0]),
    .tx0_credit (tile_tx_credit[0][0]),
    .rx1_valid  (tile_rx_valid[0][1]),
    .rx1_flit   (tile_rx_flit[0][1]),
    .rx1_credit (tile_rx_credit[0][1]),
    .tx1_valid  (tile_tx_valid[0][1]),
    .tx1_flit   (tile_tx_flit[0][1]),
    .tx1_credit (tile_tx_credit[0][1]),
    .rx2_valid  (tile_rx_valid[0][2]),
    .rx2_flit   (tile_rx_flit[0][2]),
    .rx2_credit (tile_rx_credit[0][2]),
    .tx2_valid  (tile_tx_valid[0][2]),
    .tx2_flit   (tile_tx_flit[0][2]),
    .tx2_credit (tile_tx_credit[0][2]),
    .rx3_valid  (tile_rx_valid[0][3]),
    .rx3_flit   (tile_rx_flit[0][3]),
    .rx3_credit (tile_rx_credit[0][3]),
    .tx3_valid  (tile_tx_valid[0][3]),
    .tx3_flit   (tile_tx_flit[0][3]),
    .tx3_credit (tile_tx_credit[0][3])
  );

  xbar_tile u_tile1 (
    .clk_core   (clk_core),
    .clk_ring   (clk_ring),
    .rst_core_n (rst_core_n),
    .rst_ring_n (rst_ring_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[1]),
    .scan_out   (tile_scan_out[1]),
    .tile_id    (3'd1),
    .scrub_step (scrub_step[1]),
    .ring_in    (ring_link[1]),
    .ring_out   (ring_link[2]),
    .rx0_valid  (tile_rx_valid[1][0]),
    .rx0_flit   (tile_rx_flit[1][0]),
    .rx0_credit (tile_rx_credit[1][0]),
    .tx0_valid  (tile_tx_valid[1][0]),
    .tx0_flit   (tile_tx_flit[1][0]),
    .tx0_credit (tile_tx_credit[1][0]),
    .rx1_valid  (tile_rx_valid[1][1]),
    .rx1_flit   (tile_rx_flit[1][1]),
    .rx1_credit (tile_rx_credit[1][1]),
    .tx1_valid  (tile_tx_valid[1][1]),
    .tx1_flit   (tile_tx_flit[1][1]),
    .tx1_credit (tile_tx_credit[1][1]),
    .rx2_valid  (tile_rx_valid[1][2]),
    .rx2_flit   (tile_rx_flit[1][2]),
    .rx2_credit (tile_rx_credit[1][2]),
    .tx2_valid  (tile_tx_valid[1][2]),
    .tx2_flit   (tile_tx_flit[1][2]),
    .tx2_credit (tile_tx_credit[1][2]),
    .rx3_valid  (tile_rx_valid[1][3]),
    .rx3_flit   (tile_rx_flit[1][3]),
    .rx3_credit (tile_rx_credit[1][3]),
    .tx3_valid  (tile_tx_valid[1][3]),
    .tx3_flit   (tile_tx_flit[1][3]),
    .tx3_credit (tile_tx_credit[1][3])
  );

  xbar_tile u_tile2 (
    .clk_core   (clk_core),
    .clk_ring   (clk_ring),
    .rst_core_n (rst_core_n),
    .rst_ring_n (rst_ring_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[2]),
    .scan_out   (tile_scan_out[2]),
    .tile_id    (3'd2),
    .scrub_step (scrub_step[2]),
    .ring_in    (ring_link[2]),
    .ring_out   (ring_link[3]),
    .rx0_valid  (tile_rx_valid[2][0]),
    .rx0_flit   (tile_rx_flit[2][0]),
    .rx0_credit (tile_rx_credit[2][0]),
    .tx0_valid  (tile_tx_valid[2][0]),
    .tx0_flit   (tile_tx_flit[2][0]),
    .tx0_credit (tile_tx_credit[2][0]),
    .rx1_valid  (tile_rx_valid[2][1]),
    .rx1_flit   (tile_rx_flit[2][1]),
    .rx1_credit (tile_rx_credit[2][1]),
    .tx1_valid  (tile_tx_valid[2][1]),
    .tx1_flit   (tile_tx_flit[2][1]),
    .tx1_credit (tile_tx_credit[2][1]),
    .rx2_valid  (tile_rx_valid[2][2]),
    .rx2_flit   (tile_rx_flit[2][2]),
    .rx2_credit (tile_rx_credit[2][2]),
    .tx2_valid  (tile_tx_valid[2][2]),
    .tx2_flit   (tile_tx_flit[2][2]),
    .tx2_credit (tile_tx_credit[2][2]),
    .rx3_valid  (tile_rx_valid[2][3]),
    .rx3_flit   (tile_rx_flit[2][3]),
    .rx3_credit (tile_rx_credit[2][3]),
    .tx3_valid  (tile_tx_valid[2][3]),
    .tx3_flit   (tile_tx_flit[2][3]),
    .tx3_credit (tile_tx_credit[2][3])
  );

  xbar_tile u_tile3 (
    .clk_core   (clk_core),
    .clk_ring   (clk_ring),
    .rst_core_n (rst_core_n),
    .rst_ring_n (rst_ring_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[3]),
    .scan_out   (tile_scan_out[3]),
    .tile_id    (3'd3),
    .scrub_step (scrub_step[3]),
    .ring_in    (ring_link[3]),
    .ring_out   (ring_link[4]),
    .rx0_valid  (tile_rx_valid[3][0]),
    .rx0_flit   (tile_rx_flit[3][0]),
    .rx0_credit (tile_rx_credit[3][0]),
    .tx0_valid  (tile_tx_valid[3][0]),
    .tx0_flit   (tile_tx_flit[3][0]),
    .tx0_credit (tile_tx_credit[3][0]),
    .rx1_valid  (tile_rx_valid[3][1]),
    .rx1_flit   (tile_rx_flit[3][1]),
    .rx1_credit (tile_rx_credit[3][1]),
    .tx1_valid  (tile_tx_valid[3][1]),
    .tx1_flit   (tile_tx_flit[3][1]),
    .tx1_credit (tile_tx_credit[3][1]),
    .rx2_valid  (tile_rx_valid[3][2]),
    .rx2_flit   (tile_rx_flit[3][2]),
    .rx2_credit (tile_rx_credit[3][2]),
    .tx2_valid  (tile_tx_valid[3][2]),
    .tx2_flit   (tile_tx_flit[3][2]),
    .tx2_credit (tile_tx_credit[3][2]),
    .rx3_valid  (tile_rx_valid[3][3]),
    .rx3_flit   (tile_rx_flit[3][3]),
    .rx3_credit (tile_rx_credit[3][3]),
    .tx3_valid  (tile_tx_valid[3][3]),
    .tx3_flit   (tile_tx_flit[3][3]),
    .tx3_credit (tile_tx_credit[3][3])
  );

  xbar_tile u_tile4 (
    .clk_core   (clk_core),
    .clk_ring   (clk_ring),
    .rst_core_n (rst_core_n),
    .rst_ring_n (rst_ring_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[4]),
    .scan_out   (tile_scan_out[4]),
    .tile_id    (3'd4),
    .scrub_step (scrub_step[4]),
    .ring_in    (ring_link[4]),
    .ring_out   (ring_link[5]),
    .rx0_valid  (tile_rx_valid[4][0]),
    .rx0_flit   (tile_rx_flit[4][0]),
    .rx0_credit (tile_rx_credit[4][0]),
    .tx0_valid  (tile_tx_valid[4][0]),
    .tx0_flit   (tile_tx_flit[4][0]),
    .tx0_credit (tile_tx_credit[4][0]),
    .rx1_valid  (tile_rx_valid[4][1]),
    .rx1_flit   (tile_rx_flit[4][1]),
    .rx1_credit (tile_rx_credit[4][1]),
    .tx1_valid  (tile_tx_valid[4][1]),
    .tx1_flit   (tile_tx_flit[4][1]),
    .tx1_credit (tile_tx_credit[4][1]),
    .rx2_valid  (tile_rx_valid[4][2]),
    .rx2_flit   (tile_rx_flit[4][2]),
    .rx2_credit (tile_rx_credit[4][2]),
    .tx2_valid  (tile_tx_valid[4][2]),
    .tx2_flit   (tile_tx_flit[4][2]),
    .tx2_credit (tile_tx_credit[4][2]),
    .rx3_valid  (tile_rx_valid[4][3]),
    .rx3_flit   (tile_rx_flit[4][3]),
    .rx3_credit (tile_rx_credit[4][3]),
    .tx3_valid  (tile_tx_valid[4][3]),
    .tx3_flit   (tile_tx_flit[4][3]),
    .tx3_credit (tile_tx_credit[4][3])
  );

  xbar_tile u_tile5 (
    .clk_core   (clk_core),
    .clk_ring   (clk_ring),
    .rst_core_n (rst_core_n),
    .rst_ring_n (rst_ring_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[5]),
    .scan_out   (tile_scan_out[5]),
    .tile_id    (3'd5),
    .scrub_step (scrub_step[5]),
    .ring_in    (ring_link[5]),
    .ring_out   (ring_link[6]),
    .rx0_valid  (tile_rx_valid[5][0]),
    .rx0_flit   (tile_rx_flit[5][0]),
    .rx0_credit (tile_rx_credit[5][0]),
    .tx0_valid  (tile_tx_valid[5][0]),
    .tx0_flit   (tile_tx_flit[5][0]),
    .tx0_credit (tile_tx_credit[5][0]),
    .rx1_valid  (tile_rx_valid[5][1]),
    .rx1_flit   (tile_rx_flit[5][1]),
    .rx1_credit (tile_rx_credit[5][1]),
    .tx1_valid  (tile_tx_valid[5][1]),
    .tx1_flit   (tile_tx_flit[5][1]),
    .tx1_credit (tile_tx_credit[5][1]),
    .rx2_valid  (tile_rx_valid[5][2]),
    .rx2_flit   (tile_rx_flit[5][2]),
    .rx2_credit (tile_rx_credit[5][2]),
    .tx2_valid  (tile_tx_valid[5][2]),
    .tx2_flit   (tile_tx_flit[5][2]),
    .tx2_credit (tile_tx_credit[5][2]),
    .rx3_valid  (tile_rx_valid[5][3]),
    .rx3_flit   (tile_rx_flit[5][3]),
    .rx3_credit (tile_rx_credit[5][3]),
    .tx3_valid  (tile_tx_valid[5][3]),
    .tx3_flit   (tile_tx_flit[5][3]),
    .tx3_credit (tile_tx_credit[5][3])
  );

  xbar_tile u_tile6 (
    .clk_core   (clk_core),
    .clk_ring   (clk_ring),
    .rst_core_n (rst_core_n),
    .rst_ring_n (rst_ring_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[6]),
    .scan_out   (tile_scan_out[6]),
    .tile_id    (3'd6),
    .scrub_step (scrub_step[6]),
    .ring_in    (ring_link[6]),
    .ring_out   (ring_link[7]),
    .rx0_valid  (tile_rx_valid[6][0]),
    .rx0_flit   (tile_rx_flit[6][0]),
    .rx0_credit (tile_rx_credit[6][0]),
    .tx0_valid  (tile_tx_valid[6][0]),
    .tx0_flit   (tile_tx_flit[6][0]),
    .tx0_credit (tile_tx_credit[6][0]),
    .rx1_valid  (tile_rx_valid[6][1]),
    .rx1_flit   (tile_rx_flit[6][1]),
    .rx1_credit (tile_rx_credit[6][1]),
    .tx1_valid  (tile_tx_valid[6][1]),
    .tx1_flit   (tile_tx_flit[6][1]),
    .tx1_credit (tile_tx_credit[6][1]),
    .rx2_valid  (tile_rx_valid[6][2]),
    .rx2_flit   (tile_rx_flit[6][2]),
    .rx2_credit (tile_rx_credit[6][2]),
    .tx2_valid  (tile_tx_valid[6][2]),
    .tx2_flit   (tile_tx_flit[6][2]),
    .tx2_credit (tile_tx_credit[6][2]),
    .rx3_valid  (tile_rx_valid[6][3]),
    .rx3_flit   (tile_rx_flit[6][3]),
    .rx3_credit (tile_rx_credit[6][3]),
    .tx3_valid  (tile_tx_valid[6][3]),
    .tx3_flit   (tile_tx_flit[6][3]),
    .tx3_credit (tile_tx_credit[6][3])
  );

  xbar_tile u_tile7 (
    .clk_core   (clk_core),
    .clk_ring   (clk_ring),
    .rst_core_n (rst_core_n),
    .rst_ring_n (rst_ring_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[7]),
    .scan_out   (tile_scan_out[7]),
    .tile_id    (3'd7),
    .scrub_step (scrub_step[7]),
    .ring_in    (ring_link[7]),
    .ring_out   (ring_link[8]),
    .rx0_valid  (tile_rx_valid[7][0]),
    .rx0_flit   (tile_rx_flit[7][0]),
    .rx0_credit (tile_rx_credit[7][0]),
    .tx0_valid  (tile_tx_valid[7][0]),
    .tx0_flit   (tile_tx_flit[7][0]),
    .tx0_credit (tile_tx_credit[7][0]),
    .rx1_valid  (tile_rx_valid[7][1]),
    .rx1_flit   (tile_rx_flit[7][1]),
    .rx1_credit (tile_rx_credit[7][1]),
    .tx1_valid  (tile_tx_valid[7][1]),
    .tx1_flit   (tile_tx_flit[7][1]),
    .tx1_credit (tile_tx_credit[7][1]),
    .rx2_valid  (tile_rx_valid[7][2]),
    .rx2_flit   (tile_rx_flit[7][2]),
    .rx2_credit (tile_rx_credit[7][2]),
    .tx2_valid  (tile_tx_valid[7][2]),
    .tx2_flit   (tile_tx_flit[7][2]),
    .tx2_credit (tile_tx_credit[7][2]),
    .rx3_valid  (tile_rx_valid[7][3]),
    .rx3_flit   (tile_rx_flit[7][3]),
    .rx3_credit (tile_rx_credit[7][3]),
    .tx3_valid  (tile_tx_valid[7][3]),
    .tx3_flit   (tile_tx_flit[7][3]),
    .tx3_credit (tile_tx_credit[7][3])
  );

  // agents 00 and 01 on tile 0
  xbar_link_stage u_stage_t0_p1_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (ag00_rx_valid),
    .in_flit    (ag00_rx_flit),
    .out_valid  (tile_rx_valid[0][1]),
    .out_flit   (tile_rx_flit[0][1]),
    .in_credit  (tile_rx_credit[0][1]),
    .out_credit (ag00_rx_credit)
  );

  xbar_link_stage u_stage_t0_p1_tx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[0][1]),
    .in_flit    (tile_tx_flit[0][1]),
    .out_valid  (ag00_tx_valid),
    .out_flit   (ag00_tx_flit),
    .in_credit  (ag00_tx_credit),
    .out_credit (tile_tx_credit[0][1])
  );

  xbar_link_stage u_stage_t0_p2_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (ag01_rx_valid),
    .in_flit    (ag01_rx_flit),
    .out_valid  (tile_rx_valid[0][2]),
    .out_flit   (tile_rx_flit[0][2]),
    .in_credit  (tile_rx_credit[0][2]),
    .out_credit (ag01_rx_credit)
  );

  xbar_link_stage u_stage_t0_p2_tx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[0][2]),
    .in_flit    (tile_tx_flit[0][2]),
    .out_valid  (ag01_tx_valid),
    .out_flit   (ag01_tx_flit),
    .in_credit  (ag01_tx_credit),
    .out_credit (tile_tx_credit[0][2])
  );

  // agents 02 and 03 on tile 1
  xbar_link_stage u_stage_t1_p1_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (ag02_rx_valid),
    .in_flit    (ag02_rx_flit),
    .out_valid  (tile_rx_valid[1][1]),
    .out_flit   (tile_rx_flit[1][1]),
    .in_credit  (tile_rx_credit[1][1]),
    .out_credit (ag02_rx_credit)
  );

  xbar_link_stage u_stage_t1_p1_tx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[1][1]),
    .in_flit    (tile_tx_flit[1][1]),
    .out_valid  (ag02_tx_valid),
    .out_flit   (ag02_tx_flit),
    .in_credit  (ag02_tx_credit),
    .out_credit (tile_tx_credit[1][1])
  );

  xbar_link_stage u_stage_t1_p2_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (ag03_rx_valid),
    .in_flit    (ag03_rx_flit),
    .out_valid  (tile_rx_valid[1][2]),
    .out_flit   (tile_rx_flit[1][2]),
    .in_credit  (tile_rx_credit[1][2]),
    .out_credit (ag03_rx_credit)
  );

  xbar_link_stage u_stage_t1_p2_tx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[1][2]),
    .in_flit    (tile_tx_flit[1][2]),
    .out_valid  (ag03_tx_valid),
    .out_flit   (ag03_tx_flit),
    .in_credit  (ag03_tx_credit),
    .out_credit (tile_tx_credit[1][2])
  );

  // agents 04 and 05 on tile 2
  xbar_link_stage u_stage_t2_p1_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (ag04_rx_valid),
    .in_flit    (ag04_rx_flit),
    .out_valid  (tile_rx_valid[2][1]),
    .out_flit   (tile_rx_flit[2][1]),
    .in_credit  (tile_rx_credit[2][1]),
    .out_credit (ag04_rx_credit)
  );

  xbar_link_stage u_stage_t2_p1_tx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[2][1]),
    .in_flit    (tile_tx_flit[2][1]),
    .out_valid  (ag04_tx_valid),
    .out_flit   (ag04_tx_flit),
    .in_credit  (ag04_tx_credit),
    .out_credit (tile_tx_credit[2][1])
  );

  xbar_link_stage u_stage_t2_p2_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (ag05_rx_valid),
    .in_flit    (ag05_rx_flit),
    .out_valid  (tile_rx_valid[2][2]),
    .out_flit   (tile_rx_flit[2][2]),
    .in_credit  (tile_rx_credit[2][2]),
    .out_credit (ag05_rx_credit)
  );

  xbar_link_stage u_stage_t2_p2_tx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[2][2]),
    .in_flit    (tile_tx_flit[2][2]),
    .out_valid  (ag05_tx_valid),
    .out_flit   (ag05_tx_flit),
    .in_credit  (ag05_tx_credit),
    .out_credit (tile_tx_credit[2][2])
  );

  // agents 06 and 07 on tile 3
  xbar_link_stage u_stage_t3_p1_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (ag06_rx_valid),
    .in_flit    (ag06_rx_flit),
    .out_valid  (tile_rx_valid[3][1]),
    .out_flit   (tile_rx_flit[3][1]),
    .in_credit  (tile_rx_credit[3][1]),
    .out_credit (ag06_rx_credit)
  );

  xbar_link_stage u_stage_t3_p1_tx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[3][1]),
    .in_flit    (tile_tx_flit[3][1]),
    .out_valid  (ag06_tx_valid),
    .out_flit   (ag06_tx_flit),
    .in_credit  (ag06_tx_credit),
    .out_credit (tile_tx_credit[3][1])
  );

  xbar_link_stage u_stage_t3_p2_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (ag07_rx_valid),
    .in_flit    (ag07_rx_flit),
    .out_valid  (tile_rx_valid[3][2]),
    .out_flit   (tile_rx_flit[3][2]),
    .in_credit  (tile_rx_credit[3][2]),
    .out_credit (ag07_rx_credit)
  );

  xbar_link_stage u_stage_t3_p2_tx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[3][2]),
    .in_flit    (tile_tx_flit[3][2]),
    .out_valid  (ag07_tx_valid),
    .out_flit   (ag07_tx_flit),
    .in_credit  (ag07_tx_credit),
    .out_credit (tile_tx_credit[3][2])
  );

  // agents 08 and 09 on tile 4
  xbar_link_stage u_stage_t4_p1_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (ag08_rx_valid),
    .in_flit    (ag08_rx_flit),
    .out_valid  (tile_rx_valid[4][1]),
    .out_flit   (tile_rx_flit[4][1]),
    .in_credit  (tile_rx_credit[4][1]),
    .out_credit (ag08_rx_credit)
  );

  xbar_link_stage u_stage_t4_p1_tx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[4][1]),
    .in_flit    (tile_tx_flit[4][1]),
    .out_valid  (ag08_tx_valid),
    .out_flit   (ag08_tx_flit),
    .in_credit  (ag08_tx_credit),
    .out_credit (tile_tx_credit[4][1])
  );

  xbar_link_stage u_stage_t4_p2_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (ag09_rx_valid),
    .in_flit    (ag09_rx_flit),
    .out_valid  (tile_rx_valid[4][2]),
    .out_flit   (tile_rx_flit[4][2]),
    .in_credit  (tile_rx_credit[4][2]),
    .out_credit (ag09_rx_credit)
  );

  xbar_link_stage u_stage_t4_p2_tx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[4][2]),
    .in_flit    (tile_tx_flit[4][2]),
    .out_valid  (ag09_tx_valid),
    .out_flit   (ag09_tx_flit),
    .in_credit  (ag09_tx_credit),
    .out_credit (tile_tx_credit[4][2])
  );

  // agents 10 and 11 on tile 5
  xbar_link_stage u_stage_t5_p1_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (ag10_rx_valid),
    .in_flit    (ag10_rx_flit),
    .out_valid  (tile_rx_valid[5][1]),
    .out_flit   (tile_rx_flit[5][1]),
    .in_credit  (tile_rx_credit[5][1]),
    .out_credit (ag10_rx_credit)
  );

  xbar_link_stage u_stage_t5_p1_tx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[5][1]),
    .in_flit    (tile_tx_flit[5][1]),
    .out_valid  (ag10_tx_valid),
    .out_flit   (ag10_tx_flit),
    .in_credit  (ag10_tx_credit),
    .out_credit (tile_tx_credit[5][1])
  );

  xbar_link_stage u_stage_t5_p2_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (ag11_rx_valid),
    .in_flit    (ag11_rx_flit),
    .out_valid  (tile_rx_valid[5][2]),
    .out_flit   (tile_rx_flit[5][2]),
    .in_credit  (tile_rx_credit[5][2]),
    .out_credit (ag11_rx_credit)
  );

  xbar_link_stage u_stage_t5_p2_tx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[5][2]),
    .in_flit    (tile_tx_flit[5][2]),
    .out_valid  (ag11_tx_valid),
    .out_flit   (ag11_tx_flit),
    .in_credit  (ag11_tx_credit),
    .out_credit (tile_tx_credit[5][2])
  );

  // agents 12 and 13 on tile 6
  xbar_link_stage u_stage_t6_p1_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (ag12_rx_valid),
    .in_flit    (ag12_rx_flit),
    .out_valid  (tile_rx_valid[6][1]),
    .out_flit   (tile_rx_flit[6][1]),
    .in_credit  (tile_rx_credit[6][1]),
    .out_credit (ag12_rx_credit)
  );

  xbar_link_stage u_stage_t6_p1_tx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[6][1]),
    .in_flit    (tile_tx_flit[6][1]),
    .out_valid  (ag12_tx_valid),
    .out_flit   (ag12_tx_flit),
    .in_credit  (ag12_tx_credit),
    .out_credit (tile_tx_credit[6][1])
  );

  xbar_link_stage u_stage_t6_p2_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (ag13_rx_valid),
    .in_flit    (ag13_rx_flit),
    .out_valid  (tile_rx_valid[6][2]),
    .out_flit   (tile_rx_flit[6][2]),
    .in_credit  (tile_rx_credit[6][2]),
    .out_credit (ag13_rx_credit)
  );

  xbar_link_stage u_stage_t6_p2_tx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[6][2]),
    .in_flit    (tile_tx_flit[6][2]),
    .out_valid  (ag13_tx_valid),
    .out_flit   (ag13_tx_flit),
    .in_credit  (ag13_tx_credit),
    .out_credit (tile_tx_credit[6][2])
  );

  // agents 14 and 15 on tile 7
  xbar_link_stage u_stage_t7_p1_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (ag14_rx_valid),
    .in_flit    (ag14_rx_flit),
    .out_valid  (tile_rx_valid[7][1]),
    .out_flit   (tile_rx_flit[7][1]),
    .in_credit  (tile_rx_credit[7][1]),
    .out_credit (ag14_rx_credit)
  );

  xbar_link_stage u_stage_t7_p1_tx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[7][1]),
    .in_flit    (tile_tx_flit[7][1]),
    .out_valid  (ag14_tx_valid),
    .out_flit   (ag14_tx_flit),
    .in_credit  (ag14_tx_credit),
    .out_credit (tile_tx_credit[7][1])
  );

  xbar_link_stage u_stage_t7_p2_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (ag15_rx_valid),
    .in_flit    (ag15_rx_flit),
    .out_valid  (tile_rx_valid[7][2]),
    .out_flit   (tile_rx_flit[7][2]),
    .in_credit  (tile_rx_credit[7][2]),
    .out_credit (ag15_rx_credit)
  );

  xbar_link_stage u_stage_t7_p2_tx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[7][2]),
    .in_flit    (tile_tx_flit[7][2]),
    .out_valid  (ag15_tx_valid),
    .out_flit   (ag15_tx_flit),
    .in_credit  (ag15_tx_credit),
    .out_credit (tile_tx_credit[7][2])
  );

  // link between tile 0 port 3 and tile 1 port 0
  xbar_link_stage u_stage_t1_p0_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[0][3]),
    .in_flit    (tile_tx_flit[0][3]),
    .out_valid  (tile_rx_valid[1][0]),
    .out_flit   (tile_rx_flit[1][0]),
    .in_credit  (tile_rx_credit[1][0]),
    .out_credit (tile_tx_credit[0][3])
  );

  xbar_link_stage u_stage_t0_p3_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[1][0]),
    .in_flit    (tile_tx_flit[1][0]),
    .out_valid  (tile_rx_valid[0][3]),
    .out_flit   (tile_rx_flit[0][3]),
    .in_credit  (tile_rx_credit[0][3]),
    .out_credit (tile_tx_credit[1][0])
  );

  // link between tile 1 port 3 and tile 2 port 0
  xbar_link_stage u_stage_t2_p0_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[1][3]),
    .in_flit    (tile_tx_flit[1][3]),
    .out_valid  (tile_rx_valid[2][0]),
    .out_flit   (tile_rx_flit[2][0]),
    .in_credit  (tile_rx_credit[2][0]),
    .out_credit (tile_tx_credit[1][3])
  );

  xbar_link_stage u_stage_t1_p3_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[2][0]),
    .in_flit    (tile_tx_flit[2][0]),
    .out_valid  (tile_rx_valid[1][3]),
    .out_flit   (tile_rx_flit[1][3]),
    .in_credit  (tile_rx_credit[1][3]),
    .out_credit (tile_tx_credit[2][0])
  );

  // link between tile 2 port 3 and tile 3 port 0
  xbar_link_stage u_stage_t3_p0_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[2][3]),
    .in_flit    (tile_tx_flit[2][3]),
    .out_valid  (tile_rx_valid[3][0]),
    .out_flit   (tile_rx_flit[3][0]),
    .in_credit  (tile_rx_credit[3][0]),
    .out_credit (tile_tx_credit[2][3])
  );

  xbar_link_stage u_stage_t2_p3_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[3][0]),
    .in_flit    (tile_tx_flit[3][0]),
    .out_valid  (tile_rx_valid[2][3]),
    .out_flit   (tile_rx_flit[2][3]),
    .in_credit  (tile_rx_credit[2][3]),
    .out_credit (tile_tx_credit[3][0])
  );

  // link between tile 3 port 3 and tile 4 port 0
  xbar_link_stage u_stage_t4_p0_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[3][3]),
    .in_flit    (tile_tx_flit[3][3]),
    .out_valid  (tile_rx_valid[4][0]),
    .out_flit   (tile_rx_flit[4][0]),
    .in_credit  (tile_rx_credit[4][0]),
    .out_credit (tile_tx_credit[3][3])
  );

  xbar_link_stage u_stage_t3_p3_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[4][0]),
    .in_flit    (tile_tx_flit[4][0]),
    .out_valid  (tile_rx_valid[3][3]),
    .out_flit   (tile_rx_flit[3][3]),
    .in_credit  (tile_rx_credit[3][3]),
    .out_credit (tile_tx_credit[4][0])
  );

  // link between tile 4 port 3 and tile 5 port 0
  xbar_link_stage u_stage_t5_p0_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[4][3]),
    .in_flit    (tile_tx_flit[4][3]),
    .out_valid  (tile_rx_valid[5][0]),
    .out_flit   (tile_rx_flit[5][0]),
    .in_credit  (tile_rx_credit[5][0]),
    .out_credit (tile_tx_credit[4][3])
  );

  xbar_link_stage u_stage_t4_p3_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[5][0]),
    .in_flit    (tile_tx_flit[5][0]),
    .out_valid  (tile_rx_valid[4][3]),
    .out_flit   (tile_rx_flit[4][3]),
    .in_credit  (tile_rx_credit[4][3]),
    .out_credit (tile_tx_credit[5][0])
  );

  // link between tile 5 port 3 and tile 6 port 0
  xbar_link_stage u_stage_t6_p0_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[5][3]),
    .in_flit    (tile_tx_flit[5][3]),
    .out_valid  (tile_rx_valid[6][0]),
    .out_flit   (tile_rx_flit[6][0]),
    .in_credit  (tile_rx_credit[6][0]),
    .out_credit (tile_tx_credit[5][3])
  );

  xbar_link_stage u_stage_t5_p3_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[6][0]),
    .in_flit    (tile_tx_flit[6][0]),
    .out_valid  (tile_rx_valid[5][3]),
    .out_flit   (tile_rx_flit[5][3]),
    .in_credit  (tile_rx_credit[5][3]),
    .out_credit (tile_tx_credit[6][0])
  );

  // link between tile 6 port 3 and tile 7 port 0
  xbar_link_stage u_stage_t7_p0_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[6][3]),
    .in_flit    (tile_tx_flit[6][3]),
    .out_valid  (tile_rx_valid[7][0]),
    .out_flit   (tile_rx_flit[7][0]),
    .in_credit  (tile_rx_credit[7][0]),
    .out_credit (tile_tx_credit[6][3])
  );

  xbar_link_stage u_stage_t6_p3_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[7][0]),
    .in_flit    (tile_tx_flit[7][0]),
    .out_valid  (tile_rx_valid[6][3]),
    .out_flit   (tile_rx_flit[6][3]),
    .in_credit  (tile_rx_credit[6][3]),
    .out_credit (tile_tx_credit[7][0])
  );

  // link between tile 7 port 3 and tile 0 port 0
  xbar_link_stage u_stage_t0_p0_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[7][3]),
    .in_flit    (tile_tx_flit[7][3]),
    .out_valid  (tile_rx_valid[0][0]),
    .out_flit   (tile_rx_flit[0][0]),
    .in_credit  (tile_rx_credit[0][0]),
    .out_credit (tile_tx_credit[7][3])
  );

  xbar_link_stage u_stage_t7_p3_rx (
    .clk        (clk_core),
    .reset      (core_reset),
    .in_valid   (tile_tx_valid[0][0]),
    .in_flit    (tile_tx_flit[0][0]),
    .out_valid  (tile_rx_valid[7][3]),
    .out_flit   (tile_rx_flit[7][3]),
    .in_credit  (tile_rx_credit[7][3]),
    .out_credit (tile_tx_credit[0][0])
  );

  // ring master and the top's registers
  xbar_ring_master u_ring_master (
    .clk            (ring_clock),
    .reset          (ring_reset),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_write (host_req_write),
    .host_req_node  (host_req_node),
    .host_req_addr  (host_req_addr),
    .host_req_wdata (host_req_wdata),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_err   (host_rsp_err),
    .host_rsp_rdata (host_rsp_rdata),
    .ring_out       (ring_link[0]),
    .ring_in        (ring_link[TILES]),
    .local_request  (local_request),
    .local_write    (local_write),
    .local_addr     (local_addr),
    .local_wdata    (local_wdata),
    .local_parity   (local_parity),
    .local_ack_copy (local_ack_copy),
    .local_err      (local_err),
    .local_rdata    (local_rdata)
  );

  xbar_top_registers u_top_registers (
    .clk            (clk_core),
    .core_reset     (core_reset),
    .ring_reset     (ring_reset_core),
    .request        (local_request),
    .request_write  (local_write),
    .request_addr   (local_addr),
    .request_wdata  (local_wdata),
    .request_parity (local_parity),
    .ack_copy       (local_ack_copy),
    .response_err   (local_err),
    .response_rdata (local_rdata),
    .interval_copy0 (interval_copy0),
    .interval_copy1 (interval_copy1),
    .interval_copy2 (interval_copy2),
    .enable_copy    (enable_copy)
  );

  // scrub sequencer
  xbar_scrub_sequencer u_scrub_sequencer (
    .clk            (clk_core),
    .reset          (core_reset),
    .interval_copy0 (interval_copy0),
    .interval_copy1 (interval_copy1),
    .interval_copy2 (interval_copy2),
    .enable_copy    (enable_copy),
    .scrub_step     (scrub_step)
  );

  // Chain c runs through chains 4*(c%2) to 4*(c%2)+3 of tile c/2 in series.
  // The top's own flops join the chains when scan is stitched in layout.
  assign tile_scan_in[0] = {tile_scan_out[0][6:4], scan_in[1], tile_scan_out[0][2:0], scan_in[0]};
  assign tile_scan_in[1] = {tile_scan_out[1][6:4], scan_in[3], tile_scan_out[1][2:0], scan_in[2]};
  assign tile_scan_in[2] = {tile_scan_out[2][6:4], scan_in[5], tile_scan_out[2][2:0], scan_in[4]};
  assign tile_scan_in[3] = {tile_scan_out[3][6:4], scan_in[7], tile_scan_out[3][2:0], scan_in[6]};
  assign tile_scan_in[4] = {tile_scan_out[4][6:4], scan_in[9], tile_scan_out[4][2:0], scan_in[8]};
  assign tile_scan_in[5] = {tile_scan_out[5][6:4], scan_in[11], tile_scan_out[5][2:0], scan_in[10]};
  assign tile_scan_in[6] = {tile_scan_out[6][6:4], scan_in[13], tile_scan_out[6][2:0], scan_in[12]};
  assign tile_scan_in[7] = {tile_scan_out[7][6:4], scan_in[15], tile_scan_out[7][2:0], scan_in[14]};

  // chain outputs
  assign scan_out[0] = tile_scan_out[0][3];
  assign scan_out[1] = tile_scan_out[0][7];
  assign scan_out[2] = tile_scan_out[1][3];
  assign scan_out[3] = tile_scan_out[1][7];
  assign scan_out[4] = tile_scan_out[2][3];
  assign scan_out[5] = tile_scan_out[2][7];
  assign scan_out[6] = tile_scan_out[3][3];
  assign scan_out[7] = tile_scan_out[3][7];
  assign scan_out[8] = tile_scan_out[4][3];
  assign scan_out[9] = tile_scan_out[4][7];
  assign scan_out[10] = tile_scan_out[5][3];
  assign scan_out[11] = tile_scan_out[5][7];
  assign scan_out[12] = tile_scan_out[6][3];
  assign scan_out[13] = tile_scan_out[6][7];
  assign scan_out[14] = tile_scan_out[7][3];
  assign scan_out[15] = tile_scan_out[7][7];

endmodule
