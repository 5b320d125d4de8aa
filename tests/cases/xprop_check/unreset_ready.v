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
  wire ready_next;
  wire ready_n;
  wire zero;

  // prim_ready toggles from a register that no reset reaches
  DFFHQNx1_ASAP7_75t_R ready_reg (.QN(ready_n), .CLK(core_clk), .D(ready_next));
  INVx1_ASAP7_75t_R ready_toggle (.A(ready_n), .Y(ready_next));
  INVx1_ASAP7_75t_R ready_out (.A(ready_n), .Y(prim_ready));

  TIELOx1_ASAP7_75t_R tie (.L(zero));
  assign axi_awid = {4{zero}};
  assign axi_awaddr = {40{zero}};
  assign axi_awlen = {8{zero}};
  assign axi_awsize = {zero, ~zero, zero};
  assign axi_awburst = {zero, ~zero};
  assign axi_awvalid = zero;
  assign axi_wdata = {128{zero}};
  assign axi_wstrb = {16{~zero}};
  assign axi_wlast = zero;
  assign axi_wvalid = zero;
  assign axi_bready = zero;
  assign status_axi_error = zero;
  assign status_axi_bresp = {2{zero}};
  assign mbist_done = zero;
  assign mbist_fail = zero;
  assign scan_out = {12{zero}};
  assign tile_scan_out = {64{zero}};
endmodule
