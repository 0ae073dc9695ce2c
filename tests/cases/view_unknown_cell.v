// ============================================================
// view_unknown_cell.v    Netlist with a cell outside the kit
// ============================================================

module swiftlet_dpe (a, y);
  input a;
  output y;
  wire n1;
  BUFx2_ASAP7_75t_L u_first (.A(a), .Y(n1));
  BUFx2_MISSING_75t_L u_second (.A(n1), .Y(y));
endmodule
