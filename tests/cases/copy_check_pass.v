// Voted counter triple with a next-state gate per copy, and a link stage whose copies load one port: copy_check.py must pass

module cc_voter(copy, voted);
  input [2:0] copy;
  output voted;

  cc_maj3 u_majority (
    .A(copy[0]),
    .B(copy[1]),
    .C(copy[2]),
    .Y(voted)
  );
endmodule

module copy_case(clk, enable, in_flit, out_flit, count);
  input clk;
  input enable;
  input [1:0] in_flit;
  output [1:0] out_flit;
  output count;
  wire [2:0] held;
  wire [2:0] next;
  wire voted;
  wire stage_in;
  wire [5:0] flits;
  wire _0_;

  assign count = voted;
  assign stage_in = in_flit[1];

  cc_voter \u_counter.u_voter  (
    .copy({ held[2], held[1], held[0] }),
    .voted(voted)
  );
  cc_xor2 \u_counter.u_copy0.next  (.A(voted), .B(enable), .Y(next[0]));
  cc_xor2 \u_counter.u_copy1.next  (.A(voted), .B(enable), .Y(next[1]));
  cc_xor2 \u_counter.u_copy2.next  (.A(voted), .B(enable), .Y(next[2]));
  cc_dff \u_counter.u_copy0.held$_DFF_P_  (.CLK(clk), .D(next[0]), .Q(held[0]));
  cc_dff \u_counter.u_copy1.held$_DFF_P_  (.CLK(clk), .D(next[1]), .Q(held[1]));
  cc_dff \u_counter.u_copy2.held$_DFF_P_  (.CLK(clk), .D(next[2]), .Q(held[2]));

  cc_buf u_input_buffer (.A(in_flit[0]), .Y(_0_));
  cc_dff \u_stage_rx.copy0_flit[0]$_DFF_P_  (.CLK(clk), .D(_0_), .Q(flits[0]));
  cc_dff \u_stage_rx.copy1_flit[0]$_DFF_P_  (.CLK(clk), .D(_0_), .Q(flits[1]));
  cc_dff \u_stage_rx.copy2_flit[0]$_DFF_P_  (.CLK(clk), .D(_0_), .Q(flits[2]));
  cc_dff \u_stage_rx.copy0_flit[1]$_DFF_P_  (.CLK(clk), .D(stage_in), .Q(flits[3]));
  cc_dff \u_stage_rx.copy1_flit[1]$_DFF_P_  (.CLK(clk), .D(stage_in), .Q(flits[4]));
  cc_dff \u_stage_rx.copy2_flit[1]$_DFF_P_  (.CLK(clk), .D(stage_in), .Q(flits[5]));
  cc_dff \u_stage_rx.copy0_valid$_DFF_P_  (.CLK(clk), .D(1'b1), .Q());
  cc_dff \u_stage_rx.copy1_valid$_DFF_P_  (.CLK(clk), .D(1'b1), .Q());
  cc_dff \u_stage_rx.copy2_valid$_DFF_P_  (.CLK(clk), .D(1'b1), .Q());
  cc_voter \u_stage_rx.u_vote0  (.copy(flits[2:0]), .voted(out_flit[0]));
  cc_voter \u_stage_rx.u_vote1  (.copy(flits[5:3]), .voted(out_flit[1]));
endmodule
