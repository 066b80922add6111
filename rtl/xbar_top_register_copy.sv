// Top register copy

module xbar_top_register_copy
  import xbar_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        ring_reset,
  input  logic [2:0]  request_synced,
  input  logic        request_write,
  input  logic [7:0]  request_addr,
  input  logic [31:0] request_wdata,
  input  logic        request_parity,
  input  logic [17:0] handshake_copy0,
  input  logic [17:0] handshake_copy1,
  input  logic [17:0] handshake_copy2,
  input  logic [16:0] config_copy0,
  input  logic [16:0] config_copy1,
  input  logic [16:0] config_copy2,
  output logic [17:0] handshake,
  output logic [16:0] config_state
);

  logic        request;
  logic [17:0] handshake_voted;
  logic [16:0] config_voted;
  logic        ack;
  logic        enable;
  logic [15:0] interval;
  logic        start;
  logic        finish;
  logic        parity_bad;
  logic        address_known;
  logic        fail;
  logic [15:0] read_value;
  logic [15:0] read_data;

  // vote the request and every state field
  xbar_voter #(
    .WIDTH (1)
  ) u_vote_request (
    .copy0   (request_synced[0]),
    .copy1   (request_synced[1]),
    .copy2   (request_synced[2]),
    .voted   (request),
    .differs ()
  );

  xbar_voter #(
    .WIDTH (18)
  ) u_vote_handshake (
    .copy0   (handshake_copy0),
    .copy1   (handshake_copy1),
    .copy2   (handshake_copy2),
    .voted   (handshake_voted),
    .differs ()
  );

  xbar_voter #(
    .WIDTH (17)
  ) u_vote_config (
    .copy0   (config_copy0),
    .copy1   (config_copy1),
    .copy2   (config_copy2),
    .voted   (config_voted),
    .differs ()
  );

  assign ack = handshake_voted[17];
  assign enable = config_voted[16];
  assign interval = config_voted[15:0];

  // decode the held request
  assign start = request & ~ack;
  assign finish = ~request & ack;
  assign parity_bad = ^{request_write, NODE_TOP, request_addr, request_wdata, request_parity};
  assign address_known = (request_addr == ADDR_SCRUB_INTERVAL) | (request_addr == ADDR_SCRUB_ENABLE);

  // Check the parity in the cycle that acts on the fields, so an upset in the
  // held request can never be written. The fields come from the ring domain
  // and are stable while the request is up.
  assign fail = core_reset | parity_bad | ~address_known;
  assign read_value = (request_addr == ADDR_SCRUB_INTERVAL) ? interval : {15'd0, enable};
  assign read_data = (fail | request_write) ? 16'd0 : read_value;

  // Answer on the rising request and hold the answer while ack is high.
  // Only the ring reset clears this side, so a core reset cannot change a
  // response that the ring side has already begun to sample.
  always_ff @(posedge clk) begin
    if (ring_reset) begin
      handshake <= 18'd0;
    end else if (start) begin
      handshake <= {1'b1, fail, read_data};
    end else if (finish) begin
      handshake <= {1'b0, handshake_voted[16:0]};
    end else begin
      handshake <= handshake_voted;
    end
  end

  // write the scrub registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      config_state <= {1'b1, SCRUB_INTERVAL_RESET};
    end else if (start & ~fail & request_write & (request_addr == ADDR_SCRUB_INTERVAL)) begin
      config_state <= {enable, request_wdata[15:0]};
    end else if (start & ~fail & request_write & (request_addr == ADDR_SCRUB_ENABLE)) begin
      config_state <= {request_wdata[0], interval};
    end else begin
      config_state <= config_voted;
    end
  end

endmodule
