// Core side of the ring handshake

module xbar_ring_core
  import xbar_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_ring_n,
  input  logic                         core_reset,
  input  logic [2:0]                   tile_id,
  input  logic                         request,
  input  logic [REQUEST_WIDTH-1:0]     frame,
  output logic [COPIES-1:0]            ack_copy,
  output logic                         error,
  output logic [DATA_WIDTH-1:0]        read_data,
  input  logic [ROUTE_STATE_WIDTH-1:0] route_table0,
  input  logic [ROUTE_STATE_WIDTH-1:0] route_table1,
  input  logic [ROUTE_STATE_WIDTH-1:0] route_table2,
  output logic                         route_write0,
  output logic                         route_write1,
  output logic                         route_write2,
  output logic [DEST_WIDTH-1:0]        route_address0,
  output logic [DEST_WIDTH-1:0]        route_address1,
  output logic [DEST_WIDTH-1:0]        route_address2,
  output logic [1:0]                   route_data0,
  output logic [1:0]                   route_data1,
  output logic [1:0]                   route_data2,
  input  logic [COUNT_WIDTH-1:0]       mismatch0,
  input  logic [COUNT_WIDTH-1:0]       mismatch1,
  input  logic [COUNT_WIDTH-1:0]       mismatch2,
  output logic [COPIES-1:0]            clear,
  output logic [COPIES-1:0]            disagree
);

  logic                        reset_n;
  logic                        reset;
  logic                        request_synced;
  logic [CORE_STATE_WIDTH-1:0] state0;
  logic [CORE_STATE_WIDTH-1:0] state1;
  logic [CORE_STATE_WIDTH-1:0] state2;
  logic                        ack0;
  logic                        ack1;
  logic                        ack2;
  logic                        error0;
  logic                        error1;
  logic                        error2;
  logic [DATA_WIDTH-1:0]       read_data0;
  logic [DATA_WIDTH-1:0]       read_data1;
  logic [DATA_WIDTH-1:0]       read_data2;
  logic [COPIES-1:0]           clear0;
  logic [COPIES-1:0]           clear1;
  logic [COPIES-1:0]           clear2;
  logic [2:0]                  unused_answer_differs;
  logic [2:0]                  unused_clear_differs;

  // The ring reset alone resets this side, so a core reset cannot end an
  // access that the ring side has already seen acknowledged.
  xbar_triple_sync u_reset_sync (
    .clk (clk),
    .d   (rst_ring_n),
    .q   (reset_n)
  );

  assign reset = ~reset_n;

  // synchronize the request level
  xbar_triple_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  // copies
  xbar_ring_core_copy u_copy0 (
    .clk           (clk),
    .reset         (reset),
    .core_reset    (core_reset),
    .tile_id       (tile_id),
    .request       (request_synced),
    .frame         (frame),
    .route_table   (route_table0),
    .mismatch0     (mismatch0),
    .mismatch1     (mismatch1),
    .mismatch2     (mismatch2),
    .state         (state0),
    .peer1_state   (state1),
    .peer2_state   (state2),
    .ack           (ack0),
    .error         (error0),
    .read_data     (read_data0),
    .route_write   (route_write0),
    .route_address (route_address0),
    .route_data    (route_data0),
    .clear         (clear0),
    .disagree      (disagree[0])
  );

  xbar_ring_core_copy u_copy1 (
    .clk           (clk),
    .reset         (reset),
    .core_reset    (core_reset),
    .tile_id       (tile_id),
    .request       (request_synced),
    .frame         (frame),
    .route_table   (route_table1),
    .mismatch0     (mismatch0),
    .mismatch1     (mismatch1),
    .mismatch2     (mismatch2),
    .state         (state1),
    .peer1_state   (state2),
    .peer2_state   (state0),
    .ack           (ack1),
    .error         (error1),
    .read_data     (read_data1),
    .route_write   (route_write1),
    .route_address (route_address1),
    .route_data    (route_data1),
    .clear         (clear1),
    .disagree      (disagree[1])
  );

  xbar_ring_core_copy u_copy2 (
    .clk           (clk),
    .reset         (reset),
    .core_reset    (core_reset),
    .tile_id       (tile_id),
    .request       (request_synced),
    .frame         (frame),
    .route_table   (route_table2),
    .mismatch0     (mismatch0),
    .mismatch1     (mismatch1),
    .mismatch2     (mismatch2),
    .state         (state2),
    .peer1_state   (state0),
    .peer2_state   (state1),
    .ack           (ack2),
    .error         (error2),
    .read_data     (read_data2),
    .route_write   (route_write2),
    .route_address (route_address2),
    .route_data    (route_data2),
    .clear         (clear2),
    .disagree      (disagree[2])
  );

  // Hand each acknowledge copy to the ring side as a plain register output.
  // The ring side synchronizes each copy on its own and votes behind the
  // synchronizers, so no voter stands ahead of a first stage.
  assign ack_copy = {ack2, ack1, ack0};

  // vote the answer data toward the ring side; the state voters already flag it
  xbar_voter #(
    .WIDTH (DATA_WIDTH + 1)
  ) u_answer_voter (
    .copy0   ({error0, read_data0}),
    .copy1   ({error1, read_data1}),
    .copy2   ({error2, read_data2}),
    .voted   ({error, read_data}),
    .differs (unused_answer_differs)
  );

  // vote the counter clears, which are single monitors
  xbar_voter #(
    .WIDTH (COPIES)
  ) u_clear_voter (
    .copy0   (clear0),
    .copy1   (clear1),
    .copy2   (clear2),
    .voted   (clear),
    .differs (unused_clear_differs)
  );

endmodule
