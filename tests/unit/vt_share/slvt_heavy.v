// ===========================================================================
// slvt_heavy.v  Netlist with a 50% SLVT share, for the share check
// ===========================================================================
module slvt_heavy (input a, output y);
  wire n1;
  wire n2;
  wire n3;
  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_L u_inv1 (.A(n1), .Y(n2));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_L u_buf (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
