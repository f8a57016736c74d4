module slvt_heavy (a, y);
  input a;
  output y;
  wire n1, n2;
  INVx1_ASAP7_75t_SL inverter_0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL inverter_1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R buffer_0 (.A(n2), .Y(y));
endmodule
