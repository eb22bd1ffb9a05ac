// ============================================================================
// slvt_heavy.v
// Netlist whose SLVT share vt_share.py must reject
// ============================================================================

// Four of the seven kit cells are SLVT (57%).
module slvt_heavy (input a, input b, input clk, output y);
  wire n1, n2, n3, n4, n5;
  NAND2x1_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL   u2 (.A(n1), .Y(n2));
  NOR2x1_ASAP7_75t_SL  u3 (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_SL   u4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_L    u5 (.A(n4), .Y(n5));
  DFFHQNx1_ASAP7_75t_L u6 (.CLK(clk), .D(n5), .QN(y));
  TAPCELL_ASAP7_75t_R  u7 ();
  BUFx2_ASAP7_75t_R    u8 (.A(b), .Y());
endmodule
