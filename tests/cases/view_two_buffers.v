// ============================================================
// view_two_buffers.v    Two buffers for the parasitics read-back
// ============================================================

module swiftlet_dpe (a, y);
  input a;
  output y;
  wire n1;
  BUFx2_ASAP7_75t_L u_first (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_L u_second (.A(n1), .Y(y));
endmodule
