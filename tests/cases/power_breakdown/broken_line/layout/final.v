module vsb_top (core_clk,
    data_in,
    data_out);
 input core_clk;
 input data_in;
 output data_out;

 wire net1;
 wire net2;
 wire net3;
 wire _1_;

 BUFx2_ASAP7_75t_R input1 (.A(data_in),
    .Y(net1));
 INVx1_ASAP7_75t_R _2_ (.A(net1),
    .Y(_1_));
 BUFx2_ASAP7_75t_R hold1 (.A(_1_),
    .Y(net2));
 DFFHQNx1_ASAP7_75t_R \u_writer.count$_DFF_P_  (.CLK(core_clk),
    .D(net2),
    .QN(net3));
 BUFx2_ASAP7_75t_R output2 (.A(net3),
    .Y(data_out));
endmodule
