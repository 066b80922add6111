// Switch tile

module xbar_tile
  import xbar_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [2:0]   tile_id,
  input  logic         scrub_step,
  input  logic [47:0]  ring_in,
  output logic [47:0]  ring_out,
  input  logic         rx0_valid,
  input  logic [65:0]  rx0_flit,
  output logic         rx0_credit,
  output logic         tx0_valid,
  output logic [65:0]  tx0_flit,
  input  logic         tx0_credit,
  input  logic         rx1_valid,
  input  logic [65:0]  rx1_flit,
  output logic         rx1_credit,
  output logic         tx1_valid,
  output logic [65:0]  tx1_flit,
  input  logic         tx1_credit,
  input  logic         rx2_valid,
  input  logic [65:0]  rx2_flit,
  output logic         rx2_credit,
  output logic         tx2_valid,
  output logic [65:0]  tx2_flit,
  input  logic         tx2_credit,
  input  logic         rx3_valid,
  input  logic [65:0]  rx3_flit,
  output logic         rx3_credit,
  output logic         tx3_valid,
  output logic [65:0]  tx3_flit,
  input  logic         tx3_credit
);

  logic                                 clk_ring_local;
  logic                                 core_reset_n;
  logic                                 core_reset;
  logic [PORTS-1:0]                     rx_valid;
  logic [PORTS-1:0][FLIT_WIDTH-1:0]     rx_flit;
  logic [PORTS-1:0]                     tx_credit;
  logic [PORTS-1:0][FLIT_WIDTH-1:0]     voted_tx_flit;
  logic [PORTS-1:0]                     copy0_rx_credit;
  logic [PORTS-1:0]                     copy1_rx_credit;
  logic [PORTS-1:0]                     copy2_rx_credit;
  logic [PORTS-1:0]                     copy0_tx_valid;
  logic [PORTS-1:0]                     copy1_tx_valid;
  logic [PORTS-1:0]                     copy2_tx_valid;
  logic [PORTS-1:0][FLIT_WIDTH-1:0]     copy0_tx_flit;
  logic [PORTS-1:0][FLIT_WIDTH-1:0]     copy1_tx_flit;
  logic [PORTS-1:0][FLIT_WIDTH-1:0]     copy2_tx_flit;
  logic [COPY_STATE_WIDTH-1:0]          copy0_state;
  logic [COPY_STATE_WIDTH-1:0]          copy1_state;
  logic [COPY_STATE_WIDTH-1:0]          copy2_state;
  logic [PORTS-1:0][CONTROL_WIDTH-1:0]  copy0_control;
  logic [PORTS-1:0][CONTROL_WIDTH-1:0]  copy1_control;
  logic [PORTS-1:0][CONTROL_WIDTH-1:0]  copy2_control;
  logic [PORTS-1:0][FLIT_WIDTH-1:0]     copy0_scrub_data;
  logic [PORTS-1:0][FLIT_WIDTH-1:0]     copy1_scrub_data;
  logic [PORTS-1:0][FLIT_WIDTH-1:0]     copy2_scrub_data;
  logic [ROUTE_STATE_WIDTH-1:0]         copy0_route_table;
  logic [ROUTE_STATE_WIDTH-1:0]         copy1_route_table;
  logic [ROUTE_STATE_WIDTH-1:0]         copy2_route_table;
  logic                                 route_write0;
  logic                                 route_write1;
  logic                                 route_write2;
  logic [DEST_WIDTH-1:0]                route_address0;
  logic [DEST_WIDTH-1:0]                route_address1;
  logic [DEST_WIDTH-1:0]                route_address2;
  logic [1:0]                           route_data0;
  logic [1:0]                           route_data1;
  logic [1:0]                           route_data2;
  logic [COPIES-1:0]                    copy_disagree;
  logic [PORTS-1:0][2:0]                port_differs;
  logic [COPIES-1:0]                    port_disagree;
  logic [COPIES-1:0]                    port_flag;
  logic                                 ring_request;
  logic [REQUEST_WIDTH-1:0]             ring_frame;
  logic [COPIES-1:0]                    ring_ack;
  logic                                 ring_error;
  logic [DATA_WIDTH-1:0]                ring_read_data;
  logic [COPIES-1:0]                    ring_disagree;
  logic [COPIES-1:0]                    ring_flag;
  logic [COPIES-1:0]                    core_disagree;
  logic [COPIES-1:0]                    clear;
  logic [COPIES-1:0]                    flag;
  logic [COUNT_WIDTH-1:0]               mismatch0;
  logic [COUNT_WIDTH-1:0]               mismatch1;
  logic [COUNT_WIDTH-1:0]               mismatch2;

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // clock the ring domain from the core clock in test mode
  xbar_clock_mux u_ring_clock_mux (
    .clk_func  (clk_ring),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk_out   (clk_ring_local)
  );

  // synchronize the core reset
  xbar_triple_sync u_core_reset_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_reset_n)
  );

  assign core_reset = ~core_reset_n;

  // gather the link ports
  assign rx_valid = {rx3_valid, rx2_valid, rx1_valid, rx0_valid};
  assign rx_flit = {rx3_flit, rx2_flit, rx1_flit, rx0_flit};
  assign tx_credit = {tx3_credit, tx2_credit, tx1_credit, tx0_credit};
  assign voted_tx_flit = {tx3_flit, tx2_flit, tx1_flit, tx0_flit};

  // switch copies
  xbar_switch u_copy0 (
    .clk              (clk_core),
    .scan_en          (scan_en),
    .reset            (core_reset),
    .tile_id          (tile_id),
    .scrub_step       (scrub_step),
    .rx_valid         (rx_valid),
    .rx_flit          (rx_flit),
    .rx_credit        (copy0_rx_credit),
    .tx_valid         (copy0_tx_valid),
    .tx_flit          (copy0_tx_flit),
    .tx_credit        (tx_credit),
    .voted_tx_flit    (voted_tx_flit),
    .state            (copy0_state),
    .peer1_state      (copy1_state),
    .peer2_state      (copy2_state),
    .control          (copy0_control),
    .peer1_control    (copy1_control),
    .peer2_control    (copy2_control),
    .scrub_data       (copy0_scrub_data),
    .peer1_scrub_data (copy1_scrub_data),
    .peer2_scrub_data (copy2_scrub_data),
    .route_write      (route_write0),
    .route_address    (route_address0),
    .route_data       (route_data0),
    .route_table      (copy0_route_table),
    .disagree         (copy_disagree[0])
  );

  xbar_switch u_copy1 (
    .clk              (clk_core),
    .scan_en          (scan_en),
    .reset            (core_reset),
    .tile_id          (tile_id),
    .scrub_step       (scrub_step),
    .rx_valid         (rx_valid),
    .rx_flit          (rx_flit),
    .rx_credit        (copy1_rx_credit),
    .tx_valid         (copy1_tx_valid),
    .tx_flit          (copy1_tx_flit),
    .tx_credit        (tx_credit),
    .voted_tx_flit    (voted_tx_flit),
    .state            (copy1_state),
    .peer1_state      (copy2_state),
    .peer2_state      (copy0_state),
    .control          (copy1_control),
    .peer1_control    (copy2_control),
    .peer2_control    (copy0_control),
    .scrub_data       (copy1_scrub_data),
    .peer1_scrub_data (copy2_scrub_data),
    .peer2_scrub_data (copy0_scrub_data),
    .route_write      (route_write1),
    .route_address    (route_address1),
    .route_data       (route_data1),
    .route_table      (copy1_route_table),
    .disagree         (copy_disagree[1])
  );

  xbar_switch u_copy2 (
    .clk              (clk_core),
    .scan_en          (scan_en),
    .reset            (core_reset),
    .tile_id          (tile_id),
    .scrub_step       (scrub_step),
    .rx_valid         (rx_valid),
    .rx_flit          (rx_flit),
    .rx_credit        (copy2_rx_credit),
    .tx_valid         (copy2_tx_valid),
    .tx_flit          (copy2_tx_flit),
    .tx_credit        (tx_credit),
    .voted_tx_flit    (voted_tx_flit),
    .state            (copy2_state),
    .peer1_state      (copy0_state),
    .peer2_state      (copy1_state),
    .control          (copy2_control),
    .peer1_control    (copy0_control),
    .peer2_control    (copy1_control),
    .scrub_data       (copy2_scrub_data),
    .peer1_scrub_data (copy0_scrub_data),
    .peer2_scrub_data (copy1_scrub_data),
    .route_write      (route_write2),
    .route_address    (route_address2),
    .route_data       (route_data2),
    .route_table      (copy2_route_table),
    .disagree         (copy_disagree[2])
  );

  // vote every output bit at the pins
  xbar_voter #(
    .WIDTH (FLIT_WIDTH + 2)
  ) u_port0_voter (
    .copy0   ({copy0_rx_credit[0], copy0_tx_valid[0], copy0_tx_flit[0]}),
    .copy1   ({copy1_rx_credit[0], copy1_tx_valid[0], copy1_tx_flit[0]}),
    .copy2   ({copy2_rx_credit[0], copy2_tx_valid[0], copy2_tx_flit[0]}),
    .voted   ({rx0_credit, tx0_valid, tx0_flit}),
    .differs (port_differs[0])
  );

  xbar_voter #(
    .WIDTH (FLIT_WIDTH + 2)
  ) u_port1_voter (
    .copy0   ({copy0_rx_credit[1], copy0_tx_valid[1], copy0_tx_flit[1]}),
    .copy1   ({copy1_rx_credit[1], copy1_tx_valid[1], copy1_tx_flit[1]}),
    .copy2   ({copy2_rx_credit[1], copy2_tx_valid[1], copy2_tx_flit[1]}),
    .voted   ({rx1_credit, tx1_valid, tx1_flit}),
    .differs (port_differs[1])
  );

  xbar_voter #(
    .WIDTH (FLIT_WIDTH + 2)
  ) u_port2_voter (
    .copy0   ({copy0_rx_credit[2], copy0_tx_valid[2], copy0_tx_flit[2]}),
    .copy1   ({copy1_rx_credit[2], copy1_tx_valid[2], copy1_tx_flit[2]}),
    .copy2   ({copy2_rx_credit[2], copy2_tx_valid[2], copy2_tx_flit[2]}),
    .voted   ({rx2_credit, tx2_valid, tx2_flit}),
    .differs (port_differs[2])
  );

  xbar_voter #(
    .WIDTH (FLIT_WIDTH + 2)
  ) u_port3_voter (
    .copy0   ({copy0_rx_credit[3], copy0_tx_valid[3], copy0_tx_flit[3]}),
    .copy1   ({copy1_rx_credit[3], copy1_tx_valid[3], copy1_tx_flit[3]}),
    .copy2   ({copy2_rx_credit[3], copy2_tx_valid[3], copy2_tx_flit[3]}),
    .voted   ({rx3_credit, tx3_valid, tx3_flit}),
    .differs (port_differs[3])
  );

  // ring node and the core side of its handshake
  xbar_ring_node u_ring_node (
    .clk        (clk_ring_local),
    .rst_ring_n (rst_ring_n),
    .tile_id    (tile_id),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .request    (ring_request),
    .frame      (ring_frame),
    .ack_copy   (ring_ack),
    .error      (ring_error),
    .read_data  (ring_read_data),
    .disagree   (ring_disagree)
  );

  xbar_ring_core u_ring_core (
    .clk            (clk_core),
    .rst_ring_n     (rst_ring_n),
    .core_reset     (core_reset),
    .tile_id        (tile_id),
    .request        (ring_request),
    .frame          (ring_frame),
    .ack_copy       (ring_ack),
    .error          (ring_error),
    .read_data      (ring_read_data),
    .route_table0   (copy0_route_table),
    .route_table1   (copy1_route_table),
    .route_table2   (copy2_route_table),
    .route_write0   (route_write0),
    .route_write1   (route_write1),
    .route_write2   (route_write2),
    .route_address0 (route_address0),
    .route_address1 (route_address1),
    .route_address2 (route_address2),
    .route_data0    (route_data0),
    .route_data1    (route_data1),
    .route_data2    (route_data2),
    .mismatch0      (mismatch0),
    .mismatch1      (mismatch1),
    .mismatch2      (mismatch2),
    .clear          (clear),
    .disagree       (core_disagree)
  );

  // bring the ring pin voter's flags into the core domain
  xbar_sync2 u_ring_flag_sync0 (
    .clk (clk_core),
    .d   (ring_disagree[0]),
    .q   (ring_flag[0])
  );

  xbar_sync2 u_ring_flag_sync1 (
    .clk (clk_core),
    .d   (ring_disagree[1]),
    .q   (ring_flag[1])
  );

  xbar_sync2 u_ring_flag_sync2 (
    .clk (clk_core),
    .d   (ring_disagree[2]),
    .q   (ring_flag[2])
  );

  // register the pin voters' flags, as the copies register theirs
  always_comb begin
    for (int k = 0; k < COPIES; k++) begin
      port_disagree[k] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        port_disagree[k] = port_disagree[k] | port_differs[p][k];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    port_flag <= {COPIES{~core_reset}} & port_disagree;
  end

  // raise each copy's flag on any disagreement
  assign flag = copy_disagree | core_disagree | ring_flag | port_flag;

  // mismatch counters
  xbar_mismatch_counter u_mismatch0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .reset   (core_reset),
    .flag    (flag[0]),
    .clear   (clear[0]),
    .count   (mismatch0)
  );

  xbar_mismatch_counter u_mismatch1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .reset   (core_reset),
    .flag    (flag[1]),
    .clear   (clear[1]),
    .count   (mismatch1)
  );

  xbar_mismatch_counter u_mismatch2 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .reset   (core_reset),
    .flag    (flag[2]),
    .clear   (clear[2]),
    .count   (mismatch2)
  );

endmodule
