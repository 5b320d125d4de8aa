// island spare_00 with a toggle bit made of its first flop, a NAND and an inverter, as
// spares_used.txt lists them, and its other cells unused, the second flop on the chain
// into data_reg through a repair buffer
module vsb_top (core_clk, scan_en, scan_in, data_in, data_out, toggle);
  input core_clk;
  input scan_en;
  input scan_in;
  input data_in;
  output data_out;
  output toggle;
  wire spare_00_lo;
  wire spare_00_hi;
  wire spare_00_link;
  wire spare_00_out;
  wire fix_nand;
  wire fix_next;
  wire scan_en_buffered;
  wire data_reg_scan;
  TIELOx1_ASAP7_75t_R spare_00_tielo (.L(spare_00_lo));
  TIEHIx1_ASAP7_75t_R spare_00_tiehi (.H(spare_00_hi));
  BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en),
    .Y(scan_en_buffered));
  SDFHx1_ASAP7_75t_R spare_00_sdfh_0 (.CLK(core_clk),
    .D(fix_next),
    .SE(scan_en_buffered),
    .SI(scan_in),
    .QN(spare_00_link));
  NAND2xp5_ASAP7_75t_R spare_00_nand2_0 (.A(spare_00_link),
    .B(spare_00_hi),
    .Y(fix_nand));
  INVx2_ASAP7_75t_R spare_00_inv_0 (.A(fix_nand),
    .Y(fix_next));
  BUFx2_ASAP7_75t_R toggle_buffer (.A(fix_nand),
    .Y(toggle));
  SDFHx1_ASAP7_75t_R spare_00_sdfh_1 (.CLK(core_clk),
    .D(spare_00_lo),
    .SE(scan_en_buffered),
    .SI(spare_00_link),
    .QN(spare_00_out));
  BUFx2_ASAP7_75t_R rebuffer1 (.A(spare_00_out),
    .Y(data_reg_scan));
  NOR2xp33_ASAP7_75t_R spare_00_nor2_0 (.A(spare_00_lo),
    .B(spare_00_lo));
  SDFHx1_ASAP7_75t_R data_reg (.CLK(core_clk),
    .D(data_in),
    .SE(scan_en_buffered),
    .SI(data_reg_scan),
    .QN(data_out));
endmodule
