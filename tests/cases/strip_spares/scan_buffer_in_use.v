// a spare flop whose QN reaches a register's data input through a repair buffer, which the
// filter must refuse
module vsb_tile (core_clk, scan_en, scan_in, data_out);
  input core_clk;
  input scan_en;
  input scan_in;
  output data_out;
  wire spare_00_lo;
  wire spare_00_out;
  wire buffered;
  TIELOx1_ASAP7_75t_R spare_00_tielo (.L(spare_00_lo));
  SDFHx1_ASAP7_75t_R spare_00_sdfh_0 (.CLK(core_clk),
    .D(spare_00_lo),
    .SE(scan_en),
    .SI(scan_in),
    .QN(spare_00_out));
  BUFx2_ASAP7_75t_R rebuffer1 (.A(spare_00_out),
    .Y(buffered));
  SDFHx1_ASAP7_75t_R data_reg (.CLK(core_clk),
    .D(buffered),
    .SE(scan_en),
    .SI(buffered),
    .QN(data_out));
endmodule
