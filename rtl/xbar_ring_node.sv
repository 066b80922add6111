// Ring node

module xbar_ring_node
  import xbar_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_ring_n,
  input  logic [2:0]               tile_id,
  input  logic [FRAME_WIDTH-1:0]   ring_in,
  output logic [FRAME_WIDTH-1:0]   ring_out,
  output logic                     request,
  output logic [REQUEST_WIDTH-1:0] frame,
  input  logic [COPIES-1:0]        ack_copy,
  input  logic                     error,
  input  logic [DATA_WIDTH-1:0]    read_data,
  output logic [COPIES-1:0]        disagree
);

  logic                     reset_n;
  logic                     reset;
  logic [COPIES-1:0]        ack_synced;
  logic                     ack_seen;
  logic [FRAME_WIDTH-1:0]   in_frame;
  logic                     busy;
  logic                     answered;
  logic                     held_error;
  logic [1:0]               in_status;
  logic [3:0]               in_node;
  logic                     in_parity_good;
  logic                     addressed;
  logic                     take;
  logic                     refuse;
  logic                     finish;
  logic                     emit;
  logic                     answer_parity;
  logic [REQUEST_WIDTH-1:0] answer_body;
  logic [FRAME_WIDTH-1:0]   answer;
  logic [FRAME_WIDTH-1:0]   out_next;
  logic [FRAME_WIDTH-1:0]   out0;
  logic [FRAME_WIDTH-1:0]   out1;
  logic [FRAME_WIDTH-1:0]   out2;
  logic [2:0]               out_differs;

  xbar_triple_sync u_reset_sync (
    .clk (clk),
    .d   (rst_ring_n),
    .q   (reset_n)
  );

  assign reset = ~reset_n;

  // synchronize each acknowledge copy, then vote
  xbar_sync2 u_ack_sync0 (
    .clk (clk),
    .d   (ack_copy[0]),
    .q   (ack_synced[0])
  );

  xbar_sync2 u_ack_sync1 (
    .clk (clk),
    .d   (ack_copy[1]),
    .q   (ack_synced[1])
  );

  xbar_sync2 u_ack_sync2 (
    .clk (clk),
    .d   (ack_copy[2]),
    .q   (ack_synced[2])
  );

  xbar_voter #(
    .WIDTH (1)
  ) u_ack_voter (
    .copy0   (ack_synced[0]),
    .copy1   (ack_synced[1]),
    .copy2   (ack_synced[2]),
    .voted   (ack_seen),
    .differs ()
  );

  // register the frame at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame <= FRAME_IDLE;
    end else begin
      in_frame <= ring_in;
    end
  end

  // take a request for this tile, or refuse it with the error status
  assign in_status = in_frame[FRAME_STATUS_HI:FRAME_STATUS_LO];
  assign in_node = in_frame[FRAME_NODE_HI:FRAME_NODE_LO];
  assign in_parity_good = ~^in_frame[FRAME_WRITE:0];
  assign addressed = (in_status == STATUS_REQUEST) & (in_node == {1'b0, tile_id});
  assign take = addressed & in_parity_good & ~busy;
  assign refuse = addressed & ~take;

  // finish when the core answers, and send the answer in an idle slot
  assign finish = request & ack_seen;
  assign emit = answered & (in_status == STATUS_IDLE);

  // hold the request until the handshake has returned to rest
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      request <= 1'b0;
      answered <= 1'b0;
      held_error <= 1'b0;
      frame <= '0;
    end else begin
      busy <= take | (busy & (request | answered | ack_seen));
      request <= take | (request & ~ack_seen);
      answered <= finish | (answered & ~emit);
      if (take) begin
        frame <= in_frame[REQUEST_WIDTH-1:0];
      end else if (finish & ~error & ~frame[FRAME_WRITE]) begin
        frame[FRAME_DATA_HI:FRAME_DATA_LO] <= read_data;
      end
      if (finish) begin
        held_error <= error;
      end
    end
  end

  // recompute the parity of a done answer
  assign answer_parity = ^{frame[FRAME_WRITE], frame[FRAME_NODE_HI:0]};
  assign answer_body = {frame[FRAME_WRITE], answer_parity, frame[FRAME_NODE_HI:0]};

  assign answer = held_error ? {STATUS_ERROR, frame} : {STATUS_DONE, answer_body};

  // choose the outgoing frame
  always_comb begin
    if (refuse) begin
      out_next = {STATUS_ERROR, in_frame[REQUEST_WIDTH-1:0]};
    end else if (take) begin
      out_next = FRAME_IDLE;
    end else if (emit) begin
      out_next = answer;
    end else begin
      out_next = in_frame;
    end
  end

  // register the frame three times and vote it at the pins
  xbar_register #(
    .WIDTH       (FRAME_WIDTH),
    .RESET_VALUE (FRAME_IDLE)
  ) u_out0 (
    .clk   (clk),
    .reset (reset),
    .d     (out_next),
    .q     (out0)
  );

  xbar_register #(
    .WIDTH       (FRAME_WIDTH),
    .RESET_VALUE (FRAME_IDLE)
  ) u_out1 (
    .clk   (clk),
    .reset (reset),
    .d     (out_next),
    .q     (out1)
  );

  xbar_register #(
    .WIDTH       (FRAME_WIDTH),
    .RESET_VALUE (FRAME_IDLE)
  ) u_out2 (
    .clk   (clk),
    .reset (reset),
    .d     (out_next),
    .q     (out2)
  );

  xbar_voter #(
    .WIDTH (FRAME_WIDTH)
  ) u_out_voter (
    .copy0   (out0),
    .copy1   (out1),
    .copy2   (out2),
    .voted   (ring_out),
    .differs (out_differs)
  );

  // register the flags for their crossing into the core domain
  always_ff @(posedge clk) begin
    if (reset) begin
      disagree <= '0;
    end else begin
      disagree <= out_differs;
    end
  end

endmodule
