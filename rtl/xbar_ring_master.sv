// Ring master

module xbar_ring_master
  import xbar_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   host_req_valid,
  output logic                   host_req_ready,
  input  logic                   host_req_write,
  input  logic [3:0]             host_req_node,
  input  logic [7:0]             host_req_addr,
  input  logic [31:0]            host_req_wdata,
  output logic                   host_rsp_valid,
  output logic                   host_rsp_err,
  output logic [31:0]            host_rsp_rdata,
  output logic [FRAME_WIDTH-1:0] ring_out,
  input  logic [FRAME_WIDTH-1:0] ring_in,
  output logic                   local_request,
  output logic                   local_write,
  output logic [7:0]             local_addr,
  output logic [31:0]            local_wdata,
  output logic                   local_parity,
  input  logic [2:0]             local_ack_copy,
  input  logic                   local_err,
  input  logic [31:0]            local_rdata
);

  typedef enum logic [2:0] {
    STATE_START,
    STATE_MARKER,
    STATE_IDLE,
    STATE_RING,
    STATE_LOCAL,
    STATE_RELEASE
  } state_t;

  // Send the first marker three ring cycles after reset, so that a tile whose
  // synchronizer releases a cycle late has left reset when the marker arrives.
  localparam logic [9:0] MARKER_DELAY = 10'd3;
  localparam logic [9:0] TIMER_LAST = 10'(RING_TIMEOUT - 1);

  state_t                 state;
  state_t                 state_next;
  logic [9:0]             timer;
  logic [9:0]             timer_next;
  logic [FRAME_WIDTH-1:0] frame_in;
  logic [FRAME_WIDTH-1:0] frame_out_next;
  logic                   ready_next;
  logic                   accept;
  logic                   hold;
  logic                   send_request;
  logic                   send_marker;
  logic                   respond;
  logic                   respond_err;
  logic [31:0]            respond_data;
  logic                   local_request_next;
  logic [31:0]            request_data;
  logic                   request_parity;
  logic [FRAME_WIDTH-1:0] request_frame;
  logic [FRAME_WIDTH-1:0] marker_frame;
  logic [3:0]             held_node;
  logic [1:0]             in_status;
  logic                   in_write;
  logic [3:0]             in_node;
  logic [7:0]             in_addr;
  logic [31:0]            in_data;
  logic                   in_parity_bad;
  logic                   answer;
  logic                   marker_back;
  logic                   timer_end;
  logic [2:0]             ack_synced;
  logic                   ack;

  // synchronize each ack copy, then vote
  xbar_sync2 u_ack_sync0 (
    .clk (clk),
    .d   (local_ack_copy[0]),
    .q   (ack_synced[0])
  );

  xbar_sync2 u_ack_sync1 (
    .clk (clk),
    .d   (local_ack_copy[1]),
    .q   (ack_synced[1])
  );

  xbar_sync2 u_ack_sync2 (
    .clk (clk),
    .d   (local_ack_copy[2]),
    .q   (ack_synced[2])
  );

  xbar_voter #(
    .WIDTH (1)
  ) u_vote_ack (
    .copy0   (ack_synced[0]),
    .copy1   (ack_synced[1]),
    .copy2   (ack_synced[2]),
    .voted   (ack),
    .differs ()
  );

  // build the outgoing frames
  assign accept = host_req_valid & host_req_ready;
  assign request_data = host_req_write ? host_req_wdata : 32'd0;
  assign request_parity = ^{host_req_write, host_req_node, host_req_addr, request_data};
  assign request_frame = {STATUS_REQUEST, host_req_write, request_parity, host_req_node, host_req_addr, request_data};
  assign marker_frame = {STATUS_REQUEST, 1'b0, ^{NODE_MARKER, ADDR_MARKER}, NODE_MARKER, ADDR_MARKER, 32'd0};

  // decode the returning frame
  assign in_status = frame_in[FRAME_STATUS_HI:FRAME_STATUS_LO];
  assign in_write = frame_in[FRAME_WRITE];
  assign in_node = frame_in[FRAME_NODE_HI:FRAME_NODE_LO];
  assign in_addr = frame_in[FRAME_ADDR_HI:FRAME_ADDR_LO];
  assign in_data = frame_in[FRAME_DATA_HI:FRAME_DATA_LO];
  assign in_parity_bad = ^frame_in[FRAME_WRITE:0];
  assign answer = ~in_parity_bad & ((in_status == STATUS_DONE) | (in_status == STATUS_ERROR)) & (in_node == held_node) & (in_addr == local_addr) & (in_write == local_write);
  assign marker_back = (in_status == STATUS_REQUEST) & (in_node == NODE_MARKER) & (in_addr == ADDR_MARKER);
  assign timer_end = timer == TIMER_LAST;

  // step the master
  always_comb begin
    state_next = state;
    timer_next = timer + 10'd1;
    hold = 1'b0;
    send_request = 1'b0;
    send_marker = 1'b0;
    respond = 1'b0;
    respond_err = 1'b0;
    respond_data = 32'd0;
    local_request_next = local_request;
    case (state)
      STATE_START: begin
        if (timer == MARKER_DELAY) begin
          send_marker = 1'b1;
          timer_next = 10'd0;
          state_next = STATE_MARKER;
        end
      end
      STATE_MARKER: begin
        if (marker_back) begin
          state_next = STATE_IDLE;
        end else if (timer_end) begin
          send_marker = 1'b1;
          timer_next = 10'd0;
        end
      end
      STATE_IDLE: begin
        if (accept) begin
          hold = 1'b1;
          timer_next = 10'd0;
          if (!host_req_node[3]) begin
            send_request = 1'b1;
            state_next = STATE_RING;
          end else if (host_req_node == NODE_TOP) begin
            local_request_next = 1'b1;
            state_next = STATE_LOCAL;
          end else begin
            respond = 1'b1;
            respond_err = 1'b1;
          end
        end
      end
      STATE_RING: begin
        if (answer) begin
          respond = 1'b1;
          respond_err = in_status == STATUS_ERROR;
          respond_data = in_data;
          state_next = STATE_IDLE;
        end else if (timer_end) begin
          respond = 1'b1;
          respond_err = 1'b1;
          state_next = STATE_IDLE;
        end
      end
      STATE_LOCAL: begin
        if (ack) begin
          respond = 1'b1;
          respond_err = local_err;
          respond_data = local_rdata;
          local_request_next = 1'b0;
          state_next = STATE_RELEASE;
        end
      end
      STATE_RELEASE: begin
        if (!ack) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_START;
      end
    endcase
  end

  // choose the outgoing frame
  assign frame_out_next = send_request ? request_frame : (send_marker ? marker_frame : FRAME_IDLE);

  // Take the next request only after the response cycle, so a request is
  // never taken while the previous one is still being answered.
  assign ready_next = (state_next == STATE_IDLE) & ~respond;

  // register the state and the ring pins
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_START;
      timer <= 10'd0;
      host_req_ready <= 1'b0;
      local_request <= 1'b0;
      ring_out <= FRAME_IDLE;
      frame_in <= FRAME_IDLE;
    end else begin
      state <= state_next;
      timer <= timer_next;
      host_req_ready <= ready_next;
      local_request <= local_request_next;
      ring_out <= frame_out_next;
      frame_in <= ring_in;
    end
  end

  // hold the request fields while it is outstanding
  always_ff @(posedge clk) begin
    if (reset) begin
      held_node <= 4'd0;
      local_write <= 1'b0;
      local_addr <= 8'd0;
      local_wdata <= 32'd0;
      local_parity <= 1'b0;
    end else if (hold) begin
      held_node <= host_req_node;
      local_write <= host_req_write;
      local_addr <= host_req_addr;
      local_wdata <= request_data;
      local_parity <= request_parity;
    end
  end

  // register the response
  always_ff @(posedge clk) begin
    if (reset) begin
      host_rsp_valid <= 1'b0;
      host_rsp_err <= 1'b0;
      host_rsp_rdata <= 32'd0;
    end else begin
      host_rsp_valid <= respond;
      host_rsp_err <= respond & respond_err;
      host_rsp_rdata <= (respond & ~respond_err & ~local_write) ? respond_data : 32'd0;
    end
  end

endmodule
