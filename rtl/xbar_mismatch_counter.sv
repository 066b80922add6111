// Mismatch counter of one copy

module xbar_mismatch_counter
  import xbar_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   reset,
  input  logic                   flag,
  input  logic                   clear,
  output logic [COUNT_WIDTH-1:0] count
);

  logic                   flag_last;
  logic                   onset;
  logic                   increment;
  logic                   enable;
  logic                   gated_clk;
  logic [COUNT_WIDTH-1:0] count_next;

  // find the rising edge of the flag, which comes from registers
  always_ff @(posedge clk) begin
    flag_last <= flag & ~reset;
  end

  assign onset = flag & ~flag_last;
  assign increment = onset & ~&count;

  // clock the count only to change it, and in reset
  assign enable = reset | clear | increment;

  xbar_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // let a clear win over a count in the same cycle
  assign count_next = (reset | clear) ? '0 : count + 1'b1;

  always_ff @(posedge gated_clk) begin
    count <= count_next;
  end

endmodule
