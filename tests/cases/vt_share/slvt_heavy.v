module fba (a, y);
  input a;
  output y;
  wire n1, n2;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u3 (.A(n2), .Y(y));
  TAPCELL_ASAP7_75t_R tap1 ();
  TAPCELL_ASAP7_75t_R tap2 ();
  TAPCELL_ASAP7_75t_R tap3 ();
  TAPCELL_ASAP7_75t_R tap4 ();
  TAPCELL_ASAP7_75t_R tap5 ();
  TAPCELL_ASAP7_75t_R tap6 ();
endmodule
