// Bad input for scripts/check_vt_share.tcl: two of its three logic cells are SLVT.
module vt_share_slvt (a, b, y);
  input a;
  input b;
  output y;
  wire first;
  wire second;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(first));
  INVx1_ASAP7_75t_SL u_invert (.A(first), .Y(second));
  BUFx2_ASAP7_75t_R u_buffer (.A(second), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
