// Netlist with two of three cells in SLVT
module slvt_heavy (a, y);
  input a;
  output y;
  wire b;
  wire c;

  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(b));
  INVx1_ASAP7_75t_SL u_second (.A(b), .Y(c));
  BUFx2_ASAP7_75t_R u_third (.A(c), .Y(y));
endmodule
