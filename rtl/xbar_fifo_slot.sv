// FIFO slot

module xbar_fifo_slot
  import xbar_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic [FLIT_WIDTH-1:0] write_data,
  output logic [FLIT_WIDTH-1:0] flit
);

  logic                  gated_clk;
  logic [FLIT_WIDTH-1:0] data;

  xbar_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The register holds the complement of the flit. The kit's flops have only
  // an inverted output, which then feeds both read muxes without an inverter.
  always_ff @(posedge gated_clk) begin
    data <= ~write_data;
  end

  assign flit = ~data;

endmodule
