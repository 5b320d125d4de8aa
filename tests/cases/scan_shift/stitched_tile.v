module vsb_tile (core_clk, core_rst_n, test_mode, scan_en, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire se;
  wire gated_clk;
  wire enable;
  wire [19:0] q;
  wire [19:0] d;
  wire link1;
  wire link2;
  wire link4;

  // scan enable tree and one gated clock
  BUFx2_ASAP7_75t_R se_buf (.A(scan_en), .Y(se));
  AND2x2_ASAP7_75t_R enable_and (.A(q[0]), .B(core_rst_n), .Y(enable));
  ICGx1_ASAP7_75t_R clock_gate (.CLK(core_clk), .ENA(enable), .SE(se), .GCLK(gated_clk));

  // functional logic between the flops
  assign d[0] = core_rst_n;
  NAND2x1_ASAP7_75t_R d1 (.A(q[0]), .B(q[2]), .Y(d[1]));
  XOR2x1_ASAP7_75t_L d2 (.A(q[1]), .B(q[3]), .Y(d[2]));
  INVx1_ASAP7_75t_R d3 (.A(q[4]), .Y(d[3]));
  OR2x2_ASAP7_75t_R d4 (.A(q[5]), .B(q[6]), .Y(d[4]));
  assign d[19:5] = q[18:4];

  // chain 0: two flops
  SDFHx1_ASAP7_75t_R f0 (.CLK(core_clk), .D(d[0]), .SE(se), .SI(scan_in[0]), .QN(q[0]));
  SDFHx1_ASAP7_75t_R f1 (.CLK(core_clk), .D(d[1]), .SE(se), .SI(q[0]), .QN(q[1]));
  assign scan_out[0] = q[1];

  // chain 1: three flops, an inverter in a link
  SDFHx1_ASAP7_75t_R f2 (.CLK(core_clk), .D(d[2]), .SE(se), .SI(scan_in[1]), .QN(q[2]));
  INVx1_ASAP7_75t_R link1_inv (.A(q[2]), .Y(link1));
  SDFHx2_ASAP7_75t_L f3 (.CLK(core_clk), .D(d[3]), .SE(se), .SI(link1), .QN(q[3]));
  SDFHx1_ASAP7_75t_R f4 (.CLK(core_clk), .D(d[4]), .SE(se), .SI(q[3]), .QN(q[4]));
  assign scan_out[1] = q[4];

  // chain 2: two flops behind the clock gate, a buffer at the output
  SDFHx1_ASAP7_75t_R f5 (.CLK(gated_clk), .D(d[5]), .SE(se), .SI(scan_in[2]), .QN(q[5]));
  SDFHx1_ASAP7_75t_R f6 (.CLK(gated_clk), .D(d[6]), .SE(se), .SI(q[5]), .QN(q[6]));
  BUFx2_ASAP7_75t_R link2_buf (.A(q[6]), .Y(link2));
  assign scan_out[2] = link2;

  // chain 3: one flop
  SDFHx1_ASAP7_75t_R f7 (.CLK(core_clk), .D(d[7]), .SE(se), .SI(scan_in[3]), .QN(q[7]));
  assign scan_out[3] = q[7];

  // chain 4: two flops with a lockup latch between them
  SDFHx1_ASAP7_75t_R f8 (.CLK(gated_clk), .D(d[8]), .SE(se), .SI(scan_in[4]), .QN(q[8]));
  DLLx1_ASAP7_75t_R link4_lockup (.CLK(gated_clk), .D(q[8]), .Q(link4));
  SDFHx1_ASAP7_75t_R f9 (.CLK(core_clk), .D(d[9]), .SE(se), .SI(link4), .QN(q[9]));
  assign scan_out[4] = q[9];

  // chain 5: four flops
  SDFHx1_ASAP7_75t_R f10 (.CLK(core_clk), .D(d[10]), .SE(se), .SI(scan_in[5]), .QN(q[10]));
  SDFHx1_ASAP7_75t_R f11 (.CLK(core_clk), .D(d[11]), .SE(se), .SI(q[10]), .QN(q[11]));
  SDFHx1_ASAP7_75t_R f12 (.CLK(core_clk), .D(d[12]), .SE(se), .SI(q[11]), .QN(q[12]));
  SDFHx1_ASAP7_75t_R f13 (.CLK(core_clk), .D(d[13]), .SE(se), .SI(q[12]), .QN(q[13]));
  assign scan_out[5] = q[13];

  // chain 6: three flops
  SDFHx1_ASAP7_75t_R f14 (.CLK(core_clk), .D(d[14]), .SE(se), .SI(scan_in[6]), .QN(q[14]));
  SDFHx1_ASAP7_75t_R f15 (.CLK(core_clk), .D(d[15]), .SE(se), .SI(q[14]), .QN(q[15]));
  SDFHx1_ASAP7_75t_R f16 (.CLK(core_clk), .D(d[16]), .SE(se), .SI(q[15]), .QN(q[16]));
  assign scan_out[6] = q[16];

  // chain 7: three flops
  SDFHx1_ASAP7_75t_R f17 (.CLK(core_clk), .D(d[17]), .SE(se), .SI(scan_in[7]), .QN(q[17]));
  SDFHx1_ASAP7_75t_R f18 (.CLK(core_clk), .D(d[18]), .SE(se), .SI(q[17]), .QN(q[18]));
  SDFHx1_ASAP7_75t_R f19 (.CLK(core_clk), .D(d[19]), .SE(se), .SI(q[18]), .QN(q[19]));
  assign scan_out[7] = q[19];
endmodule
