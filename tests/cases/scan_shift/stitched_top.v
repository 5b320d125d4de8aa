module vsb_top (core_clk, core_rst_n, fabric_clk, fabric_rst_n, prim_valid, prim_ready, prim_data, axi_awid,
    axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awvalid, axi_awready, axi_wdata, axi_wstrb, axi_wlast,
    axi_wvalid, axi_wready, axi_bid, axi_bresp, axi_bvalid, axi_bready, status_axi_error, status_axi_bresp,
    test_mode, scan_en, mbist_mode, mbist_done, mbist_fail, scan_in, scan_out, tile_scan_in, tile_scan_out);
  input core_clk;
  input core_rst_n;
  input fabric_clk;
  input fabric_rst_n;
  input prim_valid;
  output prim_ready;
  input [255:0] prim_data;
  output [3:0] axi_awid;
  output [39:0] axi_awaddr;
  output [7:0] axi_awlen;
  output [2:0] axi_awsize;
  output [1:0] axi_awburst;
  output axi_awvalid;
  input axi_awready;
  output [127:0] axi_wdata;
  output [15:0] axi_wstrb;
  output axi_wlast;
  output axi_wvalid;
  input axi_wready;
  input [3:0] axi_bid;
  input [1:0] axi_bresp;
  input axi_bvalid;
  output axi_bready;
  output status_axi_error;
  output [1:0] status_axi_bresp;
  input test_mode;
  input scan_en;
  input mbist_mode;
  output mbist_done;
  output mbist_fail;
  input [11:0] scan_in;
  output [11:0] scan_out;
  input [63:0] tile_scan_in;
  output [63:0] tile_scan_out;
  wire [1:0] fabric_q;
  wire lockup_q;

  // eight tiles, chain 8t + c in chain c of tile t
  vsb_tile \g_tile[0].u_tile  (.core_clk(core_clk), .core_rst_n(core_rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(tile_scan_in[7:0]), .scan_out(tile_scan_out[7:0]));
  vsb_tile \g_tile[1].u_tile  (.core_clk(core_clk), .core_rst_n(core_rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(tile_scan_in[15:8]), .scan_out(tile_scan_out[15:8]));
  vsb_tile \g_tile[2].u_tile  (.core_clk(core_clk), .core_rst_n(core_rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(tile_scan_in[23:16]), .scan_out(tile_scan_out[23:16]));
  vsb_tile \g_tile[3].u_tile  (.core_clk(core_clk), .core_rst_n(core_rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(tile_scan_in[31:24]), .scan_out(tile_scan_out[31:24]));
  vsb_tile \g_tile[4].u_tile  (.core_clk(core_clk), .core_rst_n(core_rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(tile_scan_in[39:32]), .scan_out(tile_scan_out[39:32]));
  vsb_tile \g_tile[5].u_tile  (.core_clk(core_clk), .core_rst_n(core_rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(tile_scan_in[47:40]), .scan_out(tile_scan_out[47:40]));
  vsb_tile \g_tile[6].u_tile  (.core_clk(core_clk), .core_rst_n(core_rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(tile_scan_in[55:48]), .scan_out(tile_scan_out[55:48]));
  vsb_tile \g_tile[7].u_tile  (.core_clk(core_clk), .core_rst_n(core_rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(tile_scan_in[63:56]), .scan_out(tile_scan_out[63:56]));

  // top chains 0 to 10, one core flop each
  SDFHx1_ASAP7_75t_R top0 (.CLK(core_clk), .D(prim_valid), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R top1 (.CLK(core_clk), .D(prim_valid), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R top2 (.CLK(core_clk), .D(prim_valid), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R top3 (.CLK(core_clk), .D(prim_valid), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R top4 (.CLK(core_clk), .D(prim_valid), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_R top5 (.CLK(core_clk), .D(prim_valid), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_R top6 (.CLK(core_clk), .D(prim_valid), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_R top7 (.CLK(core_clk), .D(prim_valid), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_R top8 (.CLK(core_clk), .D(prim_valid), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_R top9 (.CLK(core_clk), .D(prim_valid), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_R top10 (.CLK(core_clk), .D(prim_valid), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));

  // top chain 11 crosses from a core flop to fabric flops through a lockup latch
  SDFHx1_ASAP7_75t_R top11 (.CLK(core_clk), .D(prim_valid), .SE(scan_en), .SI(scan_in[11]), .QN(fabric_q[0]));
  DLLx1_ASAP7_75t_R top11_lockup (.CLK(core_clk), .D(fabric_q[0]), .Q(lockup_q));
  SDFHx1_ASAP7_75t_R fabric0 (.CLK(fabric_clk), .D(axi_bvalid), .SE(scan_en), .SI(lockup_q), .QN(fabric_q[1]));
  SDFHx1_ASAP7_75t_R fabric1 (.CLK(fabric_clk), .D(axi_bvalid), .SE(scan_en), .SI(fabric_q[1]), .QN(scan_out[11]));

  assign prim_ready = 1'b0;
  assign axi_awid = 4'h0;
  assign axi_awaddr = 40'h0;
  assign axi_awlen = 8'h0;
  assign axi_awsize = 3'h4;
  assign axi_awburst = 2'h1;
  assign axi_awvalid = 1'b0;
  assign axi_wdata = 128'h0;
  assign axi_wstrb = 16'hffff;
  assign axi_wlast = 1'b0;
  assign axi_wvalid = 1'b0;
  assign axi_bready = 1'b0;
  assign status_axi_error = 1'b0;
  assign status_axi_bresp = 2'h0;
  assign mbist_done = 1'b0;
  assign mbist_fail = 1'b0;
endmodule
