// Hand-written netlist for scripts/vt_share.py: two SLVT cells of five, 40%, above the 35% limit.
module vt_share_over_limit (input a, input b, output y);
  wire n1, n2, n3, n4;
  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_R u_nand (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_L u_buf0 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R u_buf1 (.A(n4), .Y(y));
endmodule
