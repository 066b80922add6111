// FIFO slot

module xbar_fifo_slot
  import xbar_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic [FLIT_WIDTH-1:0] write_data,
  output logic [FLIT_WIDTH-1:0] data
);

  logic gated_clk;

  xbar_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    data <= write_data;
  end

endmodule
