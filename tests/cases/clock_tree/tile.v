module vsb_tile (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;
  wire clock_a;
  wire clock_b;
  wire [3:0] q;

  BUFx4_ASAP7_75t_R clock_buf_a (.A(core_clk), .Y(clock_a));
  BUFx4_ASAP7_75t_R clock_buf_b (.A(clock_a), .Y(clock_b));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clock_b), .D(data_in), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clock_b), .D(q[0]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clock_b), .D(q[1]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R r3 (.CLK(clock_b), .D(q[2]), .QN(q[3]));
  BUFx2_ASAP7_75t_R out_buf (.A(q[3]), .Y(data_out));
endmodule
