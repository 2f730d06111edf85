// Hand-written netlist for scripts/vt_share.py: three slices of two SLVT cells in five under a top of two
// RVT cells, 6 of 17 cells or 35.3% SLVT as a block. The slices' fill and tap cells must not count.
module gcu_slice (input a, output y);
  wire n1, n2, n3, n4;
  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_R u_nand (.A(n1), .B(a), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf0 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R u_buf1 (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_R PHY_TAP_0 ();
  FILLER_ASAP7_75t_R FILLER_0_0 ();
  FILLER_ASAP7_75t_R FILLER_0_1 ();
  FILLER_ASAP7_75t_R FILLER_0_2 ();
  FILLERxp5_ASAP7_75t_R FILLER_0_3 ();
endmodule

module gcu_top (input a, output y);
  wire n1, n2, n3, n4;
  BUFx2_ASAP7_75t_R u_input (.A(a), .Y(n1));
  gcu_slice \gen_slice[0].u_slice  (.a(n1), .y(n2));
  gcu_slice \gen_slice[1].u_slice  (.a(n2), .y(n3));
  gcu_slice \gen_slice[2].u_slice  (.a(n3), .y(n4));
  BUFx2_ASAP7_75t_R u_output (.A(n4), .Y(y));
endmodule
