// -----------------------------------------------------------------------------
// slvt_heavy.v : netlist with three SLVT cells in eight
// -----------------------------------------------------------------------------
module fpc (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;

  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;

  NAND2xp5_ASAP7_75t_R  u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL    u_inv0 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL    u_buf0 (.A(n2), .Y(n3));
  NOR2xp33_ASAP7_75t_L  u_nor (.A(n3), .B(a), .Y(n4));
  INVx2_ASAP7_75t_R     u_inv1 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_SL    u_buf1 (.A(n5), .Y(n6));
  DFFHQNx1_ASAP7_75t_R  u_flop (.CLK(clk), .D(n6), .QN(y));
  TIELOx1_ASAP7_75t_R   u_tie (.L(n7));
  FILLER_ASAP7_75t_SL   u_fill0 ();
  FILLER_ASAP7_75t_SL   u_fill1 ();
endmodule
