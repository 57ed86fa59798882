module texture_cache (a, b, y);
  input a;
  input b;
  output y;
  wire [7:0] n;

  INVx1_ASAP7_75t_R u_0 (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_R u_1 (.A(n[0]), .Y(n[1]));
  NAND2xp5_ASAP7_75t_R u_2 (.A(n[1]), .B(b), .Y(n[2]));
  BUFx2_ASAP7_75t_R u_3 (.A(n[2]), .Y(n[3]));
  BUFx2_ASAP7_75t_R u_4 (.A(n[3]), .Y(n[4]));
  AND2x2_ASAP7_75t_R u_5 (.A(n[4]), .B(a), .Y(n[5]));
  OR2x2_ASAP7_75t_R u_6 (.A(n[5]), .B(b), .Y(n[6]));
  INVx2_ASAP7_75t_L u_7 (.A(n[6]), .Y(n[7]));
  BUFx4_ASAP7_75t_SL u_8 (.A(n[7]), .Y(\fast[0] ));
  BUFx4_ASAP7_75t_SL u_9 (.A(\fast[0] ), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
  FILLER_ASAP7_75t_SL u_fill ();
