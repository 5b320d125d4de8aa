module slice (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv (.A(n1), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule

module slvt_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire [1:0] s;
  slice u_slice0 (.a(a), .b(b), .y(s[0]));
  slice u_slice1 (.a(b), .b(a), .y(s[1]));
  AND2x2_ASAP7_75t_R u_and (.A(s[0]), .B(s[1]), .Y(y));
  BUFx2_ASAP7_75t_R u_buf0 (.A(a), .Y());
  BUFx2_ASAP7_75t_L u_buf1 (.A(b), .Y());
  fakeregfile_64x64 u_ram ();
endmodule
