// Two of eight cells are SLVT (25%), exactly at the limit; the SLVT tap and decap cells do not count.
module slvt_at_limit(a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf1 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u_inv2 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R u_inv3 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_R u_inv4 (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_R u_buf2 (.A(n6), .Y(n7));
  BUFx2_ASAP7_75t_R u_buf3 (.A(n7), .Y(y));
  TAPCELL_ASAP7_75t_SL u_tap ();
  DECAPx2_ASAP7_75t_SL u_decap ();
  FILLERxp5_ASAP7_75t_SL u_fill ();
endmodule
