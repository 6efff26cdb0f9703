module slvt_heavy (input a, input b, output y, output z);
  wire n;
  NAND2xp5_ASAP7_75t_SL u0 (.A(a), .B(b), .Y(n));
  INVx1_ASAP7_75t_SL u1 (.A(n), .Y(y));
  INVx1_ASAP7_75t_L u2 (.A(n), .Y(z));
endmodule
