// Top registers

module xbar_top_registers
  import xbar_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        ring_reset,
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_addr,
  input  logic [31:0] request_wdata,
  input  logic        request_parity,
  output logic [2:0]  ack_copy,
  output logic        response_err,
  output logic [31:0] response_rdata,
  output logic [15:0] interval_copy0,
  output logic [15:0] interval_copy1,
  output logic [15:0] interval_copy2,
  output logic [2:0]  enable_copy
);

  logic [2:0]  request_synced;
  logic [17:0] handshake_copy0;
  logic [17:0] handshake_copy1;
  logic [17:0] handshake_copy2;
  logic [16:0] config_copy0;
  logic [16:0] config_copy1;
  logic [16:0] config_copy2;
  logic [16:0] response_voted;

  // synchronize the request in three copies
  xbar_sync2 u_request_sync0 (
    .clk (clk),
    .d   (request),
    .q   (request_synced[0])
  );

  xbar_sync2 u_request_sync1 (
    .clk (clk),
    .d   (request),
    .q   (request_synced[1])
  );

  xbar_sync2 u_request_sync2 (
    .clk (clk),
    .d   (request),
    .q   (request_synced[2])
  );

  // three copies of the handshake and the scrub registers
  xbar_top_register_copy u_copy0 (
    .clk             (clk),
    .core_reset      (core_reset),
    .ring_reset      (ring_reset),
    .request_synced  (request_synced),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .request_parity  (request_parity),
    .handshake_copy0 (handshake_copy0),
    .handshake_copy1 (handshake_copy1),
    .handshake_copy2 (handshake_copy2),
    .config_copy0    (config_copy0),
    .config_copy1    (config_copy1),
    .config_copy2    (config_copy2),
    .handshake       (handshake_copy0),
    .config_state    (config_copy0)
  );

  xbar_top_register_copy u_copy1 (
    .clk             (clk),
    .core_reset      (core_reset),
    .ring_reset      (ring_reset),
    .request_synced  (request_synced),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .request_parity  (request_parity),
    .handshake_copy0 (handshake_copy0),
    .handshake_copy1 (handshake_copy1),
    .handshake_copy2 (handshake_copy2),
    .config_copy0    (config_copy0),
    .config_copy1    (config_copy1),
    .config_copy2    (config_copy2),
    .handshake       (handshake_copy1),
    .config_state    (config_copy1)
  );

  xbar_top_register_copy u_copy2 (
    .clk             (clk),
    .core_reset      (core_reset),
    .ring_reset      (ring_reset),
    .request_synced  (request_synced),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .request_parity  (request_parity),
    .handshake_copy0 (handshake_copy0),
    .handshake_copy1 (handshake_copy1),
    .handshake_copy2 (handshake_copy2),
    .config_copy0    (config_copy0),
    .config_copy1    (config_copy1),
    .config_copy2    (config_copy2),
    .handshake       (handshake_copy2),
    .config_state    (config_copy2)
  );

  // Hand each ack copy over as a plain register output, so the ring side can
  // synchronize every copy without a voter in front of its synchronizer.
  assign ack_copy[0] = handshake_copy0[17];
  assign ack_copy[1] = handshake_copy1[17];
  assign ack_copy[2] = handshake_copy2[17];

  // vote the held response
  xbar_voter #(
    .WIDTH (17)
  ) u_vote_response (
    .copy0   (handshake_copy0[16:0]),
    .copy1   (handshake_copy1[16:0]),
    .copy2   (handshake_copy2[16:0]),
    .voted   (response_voted),
    .differs ()
  );

  assign response_err = response_voted[16];
  assign response_rdata = {16'd0, response_voted[15:0]};

  // scrub registers, one copy for each sequencer copy
  assign interval_copy0 = config_copy0[15:0];
  assign interval_copy1 = config_copy1[15:0];
  assign interval_copy2 = config_copy2[15:0];
  assign enable_copy[0] = config_copy0[16];
  assign enable_copy[1] = config_copy1[16];
  assign enable_copy[2] = config_copy2[16];

endmodule
