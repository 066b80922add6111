// Initial credit sequencer

module xbar_credit_start
  import xbar_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  output logic [START_WIDTH-1:0] state,
  input  logic [START_WIDTH-1:0] voted,
  output logic                   window
);

  // The count is k after edge R+k, so a credit loaded at edges R+8 to R+12
  // needs counts 7 to 11.
  localparam logic [START_WIDTH-1:0] FIRST_COUNT = START_WIDTH'(CREDIT_START_DELAY - 1);
  localparam logic [START_WIDTH-1:0] LAST_COUNT = START_WIDTH'(CREDIT_START_DELAY - 1 + FIFO_DEPTH);

  logic [START_WIDTH-1:0] count;
  logic [START_WIDTH-1:0] count_next;

  assign state = count;

  // count up after reset and stop past the window
  assign count_next = reset ? '0 : (voted == LAST_COUNT) ? LAST_COUNT : voted + 1'b1;
  assign window = (voted >= FIRST_COUNT) & (voted < LAST_COUNT);

  always_ff @(posedge clk) begin
    count <= count_next;
  end

endmodule
