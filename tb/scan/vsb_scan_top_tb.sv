`timescale 1ns/1ps

module vsb_scan_top_tb;

  logic        shift_clk;
  logic [75:0] scan_in;
  logic [75:0] scan_out;

  vsb_scan_checker #(
    .CHAINS(76)
  ) u_checker (
    .clk(shift_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // In shift both clocks are the tester's, in phase. Functional inputs float.
  vsb_top dut (
    .core_clk(shift_clk),
    .core_rst_n(1'b1),
    .fabric_clk(shift_clk),
    .fabric_rst_n(1'b1),
    .prim_valid(1'b0),
    .axi_awready(1'b0),
    .axi_wready(1'b0),
    .axi_bvalid(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .mbist_mode(1'b0),
    .scan_in(scan_in[11:0]),
    .scan_out(scan_out[11:0]),
    .tile_scan_in(scan_in[75:12]),
    .tile_scan_out(scan_out[75:12])
  );

endmodule
