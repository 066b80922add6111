// Top with one tile_id bit driven by a register: tile_id_ties.py must fail

module xbar_top (clk_core, clk_ring, scan_en);
  input clk_core;
  input clk_ring;
  input scan_en;
  wire net1;
  wire net2;
  wire net3;
  wire net4;
  wire net5;
  wire net6;
  wire strap_q;

  TIELOx1_ASAP7_75t_L u_tile0_1 (.L(net1));
  TIELOx1_ASAP7_75t_L u_tile0_2 (.L(net2));
  TIELOx1_ASAP7_75t_L u_tile0_3 (.L(net3));
  TIEHIx1_ASAP7_75t_L u_tile1_1 (.H(net4));
  TIELOx1_ASAP7_75t_L u_tile1_2 (.L(net5));
  TIELOx1_ASAP7_75t_L u_strap_1 (.L(net6));
  DFFHQNx1_ASAP7_75t_L \u_strap.q$_DFF_P_  (.CLK(clk_core), .D(net6), .QN(strap_q));

  xbar_tile u_tile0 (.clk_core(clk_core),
    .clk_ring(clk_ring),
    .scan_en(scan_en),
    .tile_id({net3,
    net2,
    net1}));
  xbar_tile u_tile1 (.clk_core(clk_core),
    .clk_ring(clk_ring),
    .scan_en(scan_en),
    .tile_id({net5,
    strap_q,
    net4}));
endmodule
