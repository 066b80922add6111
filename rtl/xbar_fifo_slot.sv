// FIFO slot

module xbar_fifo_slot
  import xbar_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  reset,
  input  logic                  load_flit,
  input  logic                  load_vote,
  input  logic [FLIT_WIDTH-1:0] flit,
  input  logic [FLIT_WIDTH-1:0] vote,
  output logic [FLIT_WIDTH-1:0] data
);

  logic                  enable;
  logic                  gated_clk;
  logic                  take_flit;
  logic                  take_vote;
  logic [FLIT_WIDTH-1:0] data_next;

  // open the gate for a write and for reset
  assign enable = reset | load_flit | load_vote;

  xbar_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // select the arriving flit or the scrub vote, zero in reset
  assign take_flit = load_flit & ~reset;
  assign take_vote = load_vote & ~reset;
  assign data_next = ({FLIT_WIDTH{take_flit}} & flit) | ({FLIT_WIDTH{take_vote}} & vote);

  always_ff @(posedge gated_clk) begin
    data <= data_next;
  end

endmodule
