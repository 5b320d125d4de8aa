`timescale 1ns/1ps

module vsb_scan_tile_tb;

  logic       core_clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  vsb_scan_checker #(
    .CHAINS(8)
  ) u_checker (
    .clk(core_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // functional inputs float, since scan_en selects SI at every flop
  vsb_tile dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
