// ============================================================================
// bad_unit_netlist.v: a netlist with one net driven twice
// ============================================================================
module bad_unit_netlist (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire q1;

  INVx1_ASAP7_75t_R _1_ (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R _2_ (.A(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \u_lookup.state$_DFF_P_  (.CLK(clk), .D(n1), .QN(q1));
  INVx1_ASAP7_75t_R _3_ (.A(q1), .Y(y));
endmodule
