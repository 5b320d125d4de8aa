module vsb_top (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;
  wire trunk;
  wire tile0_clock;
  wire tile1_clock;
  wire top_clock_a;
  wire top_clock;
  wire top_q;
  wire [2:0] data;

  BUFx4_ASAP7_75t_R clock_root (.A(core_clk), .Y(trunk));
  BUFx4_ASAP7_75t_R clock_branch0 (.A(trunk), .Y(tile0_clock));
  BUFx4_ASAP7_75t_R clock_branch1 (.A(trunk), .Y(tile1_clock));
  BUFx4_ASAP7_75t_R clock_branch2 (.A(trunk), .Y(top_clock_a));
  BUFx4_ASAP7_75t_R clock_branch3 (.A(top_clock_a), .Y(top_clock));
  DFFHQNx1_ASAP7_75t_R top_reg (.CLK(top_clock), .D(data_in), .QN(top_q));
  BUFx2_ASAP7_75t_R data_buf (.A(top_q), .Y(data[0]));
  vsb_tile \g_tile[0].u_tile  (.core_clk(tile0_clock), .data_in(data[0]), .data_out(data[1]));
  vsb_tile \g_tile[1].u_tile  (.core_clk(tile1_clock), .data_in(data[1]), .data_out(data[2]));
  BUFx2_ASAP7_75t_R out_buf (.A(data[2]), .Y(data_out));
endmodule
