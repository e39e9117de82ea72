// ------------------------------------------------------------------
// netlist.v    five of ten standard cells in SLVT
// ------------------------------------------------------------------

module toliman_fec (clk_core, a, b, y);
  input clk_core;
  input a;
  input b;
  output y;
  wire [7:0] n;

  NAND2xp5_ASAP7_75t_SL \u_logic.g0  (.A(a), .B(b), .Y(n[0]));
  INVx1_ASAP7_75t_SL \u_logic.g1  (.A(n[0]), .Y(n[1]));
  XOR2xp5_ASAP7_75t_SL \u_logic.g2  (.A(n[1]), .B(a), .Y(n[2]));
  BUFx2_ASAP7_75t_SL \u_logic.g3  (.A(n[2]), .Y(n[3]));
  AO22x1_ASAP7_75t_SL \u_logic.g4  (.A1(n[3]), .A2(a), .B1(b), .B2(n[0]), .Y(n[4]));
  INVx1_ASAP7_75t_L \u_logic.g5  (.A(n[4]), .Y(n[5]));
  NOR2xp33_ASAP7_75t_L \u_logic.g6  (.A(n[5]), .B(b), .Y(n[6]));
  DFFHQNx1_ASAP7_75t_R \u_logic.r0  (.CLK(clk_core), .D(n[6]), .QN(n[7]));
  BUFx2_ASAP7_75t_R \u_logic.g7  (.A(n[7]), .Y(y));
  TIELOx1_ASAP7_75t_R \u_logic.tie  ();
endmodule
