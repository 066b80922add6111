// Sarmiento-XBAR shared definitions

package xbar_pkg;

  // link and flit
  localparam int PORTS = 4;
  localparam int FLIT_WIDTH = 66;
  localparam int PAYLOAD_WIDTH = 64;
  localparam int FLIT_HEAD = 65;
  localparam int FLIT_TAIL = 64;
  localparam int FIFO_DEPTH = 5;
  localparam int CREDIT_WIDTH = 3;
  localparam int AGENTS = 16;
  localparam int TILES = 8;
  localparam int COPIES = 3;

  // credits returned after reset, and their start after reset release
  localparam int CREDIT_START_DELAY = 8;

  // ring frame fields
  localparam int FRAME_WIDTH = 48;
  localparam int FRAME_STATUS_HI = 47;
  localparam int FRAME_STATUS_LO = 46;
  localparam int FRAME_WRITE = 45;
  localparam int FRAME_PARITY = 44;
  localparam int FRAME_NODE_HI = 43;
  localparam int FRAME_NODE_LO = 40;
  localparam int FRAME_ADDR_HI = 39;
  localparam int FRAME_ADDR_LO = 32;
  localparam int FRAME_DATA_HI = 31;
  localparam int FRAME_DATA_LO = 0;

  localparam logic [1:0] STATUS_IDLE = 2'd0;
  localparam logic [1:0] STATUS_REQUEST = 2'd1;
  localparam logic [1:0] STATUS_DONE = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  // An idle frame carries odd parity, so that an upset of its status bits
  // can never pass as a valid answer to node 0, address 0.
  localparam logic [FRAME_WIDTH-1:0] FRAME_IDLE = {STATUS_IDLE, 1'b0, 1'b1, 44'd0};

  // node numbers
  localparam logic [3:0] NODE_TOP = 4'd8;
  localparam logic [3:0] NODE_MARKER = 4'd15;
  localparam logic [7:0] ADDR_MARKER = 8'hFF;

  // tile register map
  localparam logic [7:0] ADDR_ROUTE_LAST = 8'h0F;
  localparam logic [7:0] ADDR_MISMATCH0 = 8'h10;
  localparam logic [7:0] ADDR_MISMATCH1 = 8'h11;
  localparam logic [7:0] ADDR_MISMATCH2 = 8'h12;
  localparam logic [7:0] ADDR_TILE_INFO = 8'h13;

  // top register map (node 8)
  localparam logic [7:0] ADDR_SCRUB_INTERVAL = 8'h00;
  localparam logic [7:0] ADDR_SCRUB_ENABLE = 8'h01;
  localparam logic [15:0] SCRUB_INTERVAL_RESET = 16'd256;

  // ring master timeout in ring cycles
  localparam int RING_TIMEOUT = 1024;

  // one copy's voted state and cross-copy words
  localparam int DEST_WIDTH = 4;
  localparam int CONTROL_WIDTH = DEST_WIDTH + 2;
  localparam int FIFO_STATE_WIDTH = 3 * FIFO_DEPTH;
  localparam int SCRUB_STATE_WIDTH = FIFO_DEPTH + 1;
  localparam int OUTPUT_STATE_WIDTH = 2 * PORTS + CREDIT_WIDTH + 1;
  localparam int ROUTE_STATE_WIDTH = 2 * AGENTS;
  localparam int START_WIDTH = 4;
  localparam int COPY_STATE_WIDTH = PORTS * (FIFO_STATE_WIDTH + SCRUB_STATE_WIDTH + OUTPUT_STATE_WIDTH) + ROUTE_STATE_WIDTH + START_WIDTH;

  // core side of the ring handshake
  localparam int REQUEST_WIDTH = FRAME_WRITE + 1;
  localparam int DATA_WIDTH = FRAME_DATA_HI + 1;
  localparam int CORE_STATE_WIDTH = 4 + DATA_WIDTH + REQUEST_WIDTH;
  localparam int COUNT_WIDTH = 16;

endpackage
