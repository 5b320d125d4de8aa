// fails R2: the core state synchroniser samples the fabric synchroniser output, which falls between edges
module vsb_top (core_clk, core_rst_n, fabric_clk, fabric_rst_n, test_mode, scan_en, scan_in, scan_out,
    prim_valid, axi_wready, axi_wvalid);
  input core_clk;
  input core_rst_n;
  input fabric_clk;
  input fabric_rst_n;
  input test_mode;
  input scan_en;
  input scan_in;
  output scan_out;
  input prim_valid;
  input axi_wready;
  output axi_wvalid;
  wire one;
  wire functional;
  wire core_sample_n;
  wire core_sample;
  wire core_released_n;
  wire core_released;
  wire core_reset_n;
  wire core_edge_sample_n;
  wire core_edge_n;
  wire fabric_sample_n;
  wire fabric_sample;
  wire fabric_released_n;
  wire fabric_released;
  wire fabric_reset_n;
  wire fabric_edge_sample_n;
  wire fabric_edge_n;
  wire clknet_0_fabric_clk;
  wire header_write_d;
  wire header_write_n;
  wire header_write_gray_n;
  wire beat_commit_n;
  wire core_state_n;
  wire fabric_state_n;
  wire data_valid_d;
  wire data_valid_n;
  wire data_valid;
  wire done_enable;
  wire done_clk;
  wire header_done_n;
  wire lockup_q;
  wire header_done_gray_n;
  wire beat_done_n;

  TIEHIx1_ASAP7_75t_R tie_high (.H(one));
  INVx1_ASAP7_75t_R functional_inv (.A(test_mode), .Y(functional));

  // core reset synchroniser
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset_sync.sample$_DFF_PN0_  (.CLK(core_clk), .D(one), .RESETN(core_rst_n), .SETN(one), .QN(core_sample_n));
  INVx1_ASAP7_75t_R core_sample_inv (.A(core_sample_n), .Y(core_sample));
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset_sync.released$_DFF_PN0_  (.CLK(core_clk), .D(core_sample), .RESETN(core_rst_n), .SETN(one), .QN(core_released_n));
  INVx1_ASAP7_75t_R core_released_inv (.A(core_released_n), .Y(core_released));
  AO22x1_ASAP7_75t_R \u_core_reset_sync.u_bypass  (.A1(test_mode), .A2(core_rst_n), .B1(functional), .B2(core_released), .Y(core_reset_n));

  // fabric reset synchroniser
  DFFASRHQNx1_ASAP7_75t_R \u_fabric_reset_sync.sample$_DFF_PN0_  (.CLK(fabric_clk), .D(one), .RESETN(fabric_rst_n), .SETN(one), .QN(fabric_sample_n));
  INVx1_ASAP7_75t_R fabric_sample_inv (.A(fabric_sample_n), .Y(fabric_sample));
  DFFASRHQNx1_ASAP7_75t_R \u_fabric_reset_sync.released$_DFF_PN0_  (.CLK(fabric_clk), .D(fabric_sample), .RESETN(fabric_rst_n), .SETN(one), .QN(fabric_released_n));
  INVx1_ASAP7_75t_R fabric_released_inv (.A(fabric_released_n), .Y(fabric_released));
  AO22x1_ASAP7_75t_R \u_fabric_reset_sync.u_bypass  (.A1(test_mode), .A2(fabric_rst_n), .B1(functional), .B2(fabric_released), .Y(fabric_reset_n));

  // copies that fall at a clock edge
  DFFHQNx1_ASAP7_75t_R \core_edge_sample$_DFF_P_  (.CLK(core_clk), .D(core_reset_n), .QN(core_edge_sample_n));
  DFFHQNx1_ASAP7_75t_R \core_edge_n$_DFF_P_  (.CLK(core_clk), .D(core_edge_sample_n), .QN(core_edge_n));
  BUFx4_ASAP7_75t_R clkbuf_0_fabric_clk (.A(fabric_clk), .Y(clknet_0_fabric_clk));
  DFFHQNx1_ASAP7_75t_R \fabric_edge_sample$_DFF_P_  (.CLK(clknet_0_fabric_clk), .D(fabric_reset_n), .QN(fabric_edge_sample_n));
  DFFHQNx1_ASAP7_75t_R \fabric_edge_n$_DFF_P_  (.CLK(clknet_0_fabric_clk), .D(fabric_edge_sample_n), .QN(fabric_edge_n));

  // fifo core side
  AND2x2_ASAP7_75t_R core_commit_and (.A(core_edge_n), .B(prim_valid), .Y(header_write_d));
  DFFHQNx1_ASAP7_75t_R \u_cdc_fifo.header_write[0]$_DFFE_PP_  (.CLK(core_clk), .D(header_write_d), .QN(header_write_n));
  DFFHQNx1_ASAP7_75t_R \u_cdc_fifo.header_write_gray[0]$_DFF_P_  (.CLK(core_clk), .D(header_write_n), .QN(header_write_gray_n));
  DFFHQNx1_ASAP7_75t_R \u_cdc_fifo.beat_commit[0]$_DFFE_PP_  (.CLK(core_clk), .D(header_write_d), .QN(beat_commit_n));
  DFFHQNx1_ASAP7_75t_R \u_cdc_fifo.u_core_state_sync.sample$_DFF_P_  (.CLK(clknet_0_fabric_clk), .D(core_edge_n), .QN(core_state_n));
  DFFHQNx1_ASAP7_75t_R \u_cdc_fifo.u_fabric_state_sync.sample$_DFF_P_  (.CLK(core_clk), .D(fabric_reset_n), .QN(fabric_state_n));

  // axi master and its port gate
  AND2x2_ASAP7_75t_R data_valid_and (.A(fabric_edge_n), .B(axi_wready), .Y(data_valid_d));
  DFFHQNx1_ASAP7_75t_R \u_axi_master.data_valid$_SDFFE_PP0P_  (.CLK(clknet_0_fabric_clk), .D(data_valid_d), .QN(data_valid_n));
  INVx1_ASAP7_75t_R data_valid_inv (.A(data_valid_n), .Y(data_valid));
  AND2x2_ASAP7_75t_R axi_wvalid_and (.A(data_valid), .B(fabric_reset_n), .Y(axi_wvalid));

  // fifo fabric side, scan stitched with a lockup latch
  AND2x2_ASAP7_75t_R done_enable_and (.A(data_valid), .B(axi_wready), .Y(done_enable));
  ICGx1_ASAP7_75t_R \u_cdc_fifo.u_done_gate.u_icg  (.CLK(clknet_0_fabric_clk), .ENA(done_enable), .SE(scan_en), .GCLK(done_clk));
  SDFHx1_ASAP7_75t_R \u_cdc_fifo.header_done[0]$_DFFE_PP_  (.CLK(done_clk), .D(header_done_n), .SE(scan_en), .SI(scan_in), .QN(header_done_n));
  DLLx1_ASAP7_75t_R lockup_0 (.CLK(done_clk), .D(header_done_n), .Q(lockup_q));
  SDFHx1_ASAP7_75t_R \u_cdc_fifo.header_done_gray[0]$_DFF_P_  (.CLK(clknet_0_fabric_clk), .D(header_done_n), .SE(scan_en), .SI(lockup_q), .QN(header_done_gray_n));
  SDFHx1_ASAP7_75t_R \u_cdc_fifo.beat_done[0]$_DFFE_PP_  (.CLK(done_clk), .D(header_done_n), .SE(scan_en), .SI(header_done_gray_n), .QN(beat_done_n));
  BUFx2_ASAP7_75t_R scan_out_buf (.A(beat_done_n), .Y(scan_out));

  TAPCELL_ASAP7_75t_R TAP_0 ();
  FILLER_ASAP7_75t_R FILLER_0_0 ();
endmodule
