// Switch tile

module xbar_tile
  import xbar_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [2:0]   tile_id,
  input  logic         scrub_step,
  input  logic [47:0]  ring_in,
  output logic [47:0]  ring_out,
  input  logic         rx0_valid,
  input  logic [65:0]  rx0_flit,
  output logic         rx0_credit,
  output logic         tx0_valid,
  output logic [65:0]  tx0_flit,
  input  logic         tx0_credit,
  input  logic         rx1_valid,
  input  logic [65:0]  rx1_flit,
  output logic         rx1_credit,
  output logic         tx1_valid,
  output logic [65:0]  tx1_flit,
  input  logic         tx1_credit,
  input  logic         rx2_valid,
  input  logic [65:0]  rx2_flit,
  output logic         rx2_credit,
  output logic         tx2_valid,
  output logic [65:0]  tx2_flit,
  input  logic         tx2_credit,
  input  logic         rx3_valid,
  input  logic [65:0]  rx3_flit,
  output logic         rx3_credit,
  output logic         tx3_valid,
  output logic [65:0]  tx3_flit,
  input  logic         tx3_credit
);

endmodule
