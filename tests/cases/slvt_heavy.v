// ============================================================
// slvt_heavy.v    Netlist over the SLVT share limit
// ============================================================

// Two of five cells are SLVT (40%), so the share check must fail.
module slvt_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  INVx1_ASAP7_75t_L u_inv0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_L u_inv1 (.A(b), .Y(n2));
  NAND2xp5_ASAP7_75t_L u_nand (.A(n1), .B(n2), .Y(n3));
  INVx1_ASAP7_75t_SL u_inv2 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_SL u_buf (.A(n4), .Y(y));
endmodule
