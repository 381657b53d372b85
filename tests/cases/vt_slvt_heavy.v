// vt_slvt_heavy.v : two SLVT cells of three in a netlist
// expect: slvt_share_pct 66.67 (limit 35) MISS
module vt_case (a, clk, y);
  input a;
  input clk;
  output y;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL \u_logic.inv_0  (.A(a),
    .Y(n1));
  BUFx2_ASAP7_75t_SL buf_0 (.A(n1),
    .Y(n2));
  DFFHQNx1_ASAP7_75t_L \u_logic.flop_0  (.CLK(clk),
    .D(n2),
    .QN(y));
endmodule
