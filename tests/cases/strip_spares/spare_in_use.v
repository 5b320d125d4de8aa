// a spare NAND whose output drives a register's data input, which the filter must refuse
module vsb_tile (core_clk, scan_en, data_in, data_out);
  input core_clk;
  input scan_en;
  input data_in;
  output data_out;
  wire spare_00_lo;
  wire used;
  TIELOx1_ASAP7_75t_R spare_00_tielo (.L(spare_00_lo));
  NAND2xp5_ASAP7_75t_R spare_00_nand2_0 (.A(spare_00_lo),
    .B(spare_00_lo),
    .Y(used));
  SDFHx1_ASAP7_75t_R data_reg (.CLK(core_clk),
    .QN(data_out),
    .D(used),
    .SE(scan_en),
    .SI(data_in));
endmodule
