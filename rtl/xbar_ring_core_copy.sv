// Core side of the ring handshake, one copy

module xbar_ring_core_copy
  import xbar_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         core_reset,
  input  logic [2:0]                   tile_id,
  input  logic                         request,
  input  logic [REQUEST_WIDTH-1:0]     frame,
  input  logic [ROUTE_STATE_WIDTH-1:0] route_table,
  input  logic [COUNT_WIDTH-1:0]       mismatch0,
  input  logic [COUNT_WIDTH-1:0]       mismatch1,
  input  logic [COUNT_WIDTH-1:0]       mismatch2,
  output logic [CORE_STATE_WIDTH-1:0]  state,
  input  logic [CORE_STATE_WIDTH-1:0]  peer1_state,
  input  logic [CORE_STATE_WIDTH-1:0]  peer2_state,
  output logic                         ack,
  output logic                         error,
  output logic [DATA_WIDTH-1:0]        read_data,
  output logic                         route_write,
  output logic [DEST_WIDTH-1:0]        route_address,
  output logic [1:0]                   route_data,
  output logic [COPIES-1:0]            clear,
  output logic                         disagree
);

  logic                      captured;
  logic                      checked;
  logic [REQUEST_WIDTH-1:0]  held;
  logic [CORE_STATE_WIDTH-1:0] voted_state;
  logic                      state_differs;
  logic                      voted_captured;
  logic                      voted_checked;
  logic                      voted_ack;
  logic                      voted_error;
  logic [DATA_WIDTH-1:0]     voted_read_data;
  logic [REQUEST_WIDTH-1:0]  voted_held;
  logic                      start;
  logic                      write;
  logic [7:0]                address;
  logic                      parity_good;
  logic                      mapped;
  logic                      rejected;
  logic                      failed;
  logic                      succeeded;
  logic [DATA_WIDTH-1:0]     register_data;
  logic [AGENTS-1:0][1:0]    route_entry;

  // vote the copies' registers
  assign state = {captured, checked, ack, error, read_data, held};

  xbar_copy_voter #(
    .WIDTH (CORE_STATE_WIDTH)
  ) u_state_voter (
    .own     (state),
    .peer1   (peer1_state),
    .peer2   (peer2_state),
    .voted   (voted_state),
    .differs (state_differs)
  );

  assign {voted_captured, voted_checked, voted_ack, voted_error, voted_read_data, voted_held} = voted_state;

  // capture a new request, check it in the next cycle and act in the one after
  assign start = request & ~voted_ack & ~voted_captured & ~voted_checked;

  // recheck the parity and decode the address of the held request
  assign write = voted_held[FRAME_WRITE];
  assign address = voted_held[FRAME_ADDR_HI:FRAME_ADDR_LO];
  assign parity_good = ~^voted_held;
  assign mapped = address <= ADDR_TILE_INFO;
  assign rejected = ~parity_good | ~mapped | (write & (address == ADDR_TILE_INFO));

  // fail the access if the check failed or the core is in reset now
  assign failed = voted_error | core_reset;
  assign succeeded = voted_checked & ~failed;

  // read a register
  assign route_entry = route_table;

  always_comb begin
    register_data = '0;
    if (address <= ADDR_ROUTE_LAST) begin
      register_data[1:0] = route_entry[address[DEST_WIDTH-1:0]];
    end else if (address == ADDR_MISMATCH0) begin
      register_data[COUNT_WIDTH-1:0] = mismatch0;
    end else if (address == ADDR_MISMATCH1) begin
      register_data[COUNT_WIDTH-1:0] = mismatch1;
    end else if (address == ADDR_MISMATCH2) begin
      register_data[COUNT_WIDTH-1:0] = mismatch2;
    end else begin
      register_data[2:0] = tile_id;
      register_data[10:8] = 3'(FIFO_DEPTH);
    end
  end

  // write a route entry or clear a counter
  assign route_write = succeeded & write & (address <= ADDR_ROUTE_LAST);
  assign route_address = address[DEST_WIDTH-1:0];
  assign route_data = voted_held[FRAME_DATA_LO+1:FRAME_DATA_LO];
  assign clear[0] = succeeded & write & (address == ADDR_MISMATCH0);
  assign clear[1] = succeeded & write & (address == ADDR_MISMATCH1);
  assign clear[2] = succeeded & write & (address == ADDR_MISMATCH2);

  // answer, and hold the answer until the request falls
  always_ff @(posedge clk) begin
    disagree <= ~reset & state_differs;
    if (reset) begin
      captured <= 1'b0;
      checked <= 1'b0;
      ack <= 1'b0;
      error <= 1'b0;
      read_data <= '0;
      held <= '0;
    end else begin
      captured <= start;
      checked <= voted_captured;
      held <= start ? frame : voted_held;
      if (voted_captured) begin
        ack <= 1'b0;
        error <= rejected;
        read_data <= voted_read_data;
      end else if (voted_checked) begin
        ack <= 1'b1;
        error <= failed;
        read_data <= (failed | write) ? '0 : register_data;
      end else begin
        ack <= voted_ack & request;
        error <= voted_error;
        read_data <= voted_read_data;
      end
    end
  end

endmodule
