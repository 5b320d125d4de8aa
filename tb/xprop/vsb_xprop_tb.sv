`timescale 1ns/1ps

module vsb_xprop_tb;

  localparam real CORE_PERIOD = 0.952;
  localparam real FABRIC_PERIOD = 1.25;
  localparam int RESET_CYCLES = 8;
  localparam int ACT_CYCLES = 4;
  localparam int CORE_OUTPUTS = 3;
  localparam int FABRIC_OUTPUTS = 10;

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n;
  logic         prim_valid;
  logic         prim_ready;
  logic [255:0] prim_data;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic         status_axi_error;
  logic [1:0]   status_axi_bresp;
  logic         test_mode;
  logic         scan_en;
  logic         mbist_mode;
  logic         mbist_done;
  logic         mbist_fail;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;
  logic [63:0]  tile_scan_in;
  logic [63:0]  tile_scan_out;

  vsb_top dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

  // checked outputs
  string core_names [CORE_OUTPUTS] = '{"prim_ready", "mbist_done", "mbist_fail"};
  string fabric_names [FABRIC_OUTPUTS] = '{"axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready",
                                           "status_axi_error", "status_axi_bresp", "axi_awid",
                                           "axi_awsize", "axi_awburst", "axi_wstrb"};
  logic [CORE_OUTPUTS-1:0] core_unknown;
  logic [FABRIC_OUTPUTS-1:0] fabric_unknown;

  assign core_unknown = {$isunknown(mbist_fail), $isunknown(mbist_done), $isunknown(prim_ready)};
  assign fabric_unknown = {$isunknown(axi_wstrb), $isunknown(axi_awburst), $isunknown(axi_awsize),
                           $isunknown(axi_awid), $isunknown(status_axi_bresp), $isunknown(status_axi_error),
                           $isunknown(axi_bready), $isunknown(axi_wlast), $isunknown(axi_wvalid),
                           $isunknown(axi_awvalid)};

  // sampling windows
  bit core_checking;
  bit fabric_checking;
  int core_samples;
  int fabric_samples;
  int core_misses [CORE_OUTPUTS];
  int fabric_misses [FABRIC_OUTPUTS];
  realtime core_first [CORE_OUTPUTS];
  realtime fabric_first [FABRIC_OUTPUTS];

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_samples++;
      for (int i = 0; i < CORE_OUTPUTS; i++) begin
        if (core_unknown[i]) begin
          if (core_misses[i] == 0) core_first[i] = $realtime;
          core_misses[i]++;
        end
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_checking) begin
      fabric_samples++;
      for (int i = 0; i < FABRIC_OUTPUTS; i++) begin
        if (fabric_unknown[i]) begin
          if (fabric_misses[i] == 0) fabric_first[i] = $realtime;
          fabric_misses[i]++;
        end
      end
    end
  end

  // stimulus
  int window;
  int failures;
  realtime release_time;

  initial begin
    if (!$value$plusargs("window=%d", window)) window = 256;
    mbist_mode = $test$plusargs("mbist");
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tile_scan_in = '0;
    prim_valid = 1'b0;
    // Payload is left unknown, because it is a don't-care while prim_valid is low.
    prim_data = 'x;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bid = '0;
    axi_bresp = '0;

    // Resets go from unknown to asserted a little after time 0, so the change is an edge.
    #0.1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;

    fork
      begin
        repeat (ACT_CYCLES) @(posedge core_clk);
        core_checking = 1'b1;
      end
      begin
        repeat (ACT_CYCLES) @(posedge fabric_clk);
        fabric_checking = 1'b1;
      end
    join

    repeat (RESET_CYCLES - ACT_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 3);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    release_time = $realtime;

    repeat (window) @(posedge core_clk);
    #(CORE_PERIOD / 2);
    core_checking = 1'b0;
    fabric_checking = 1'b0;

    $display("XPROP mode %s, reset released at %0.3f ns, window %0d core cycles", mbist_mode ? "mbist" : "func",
             release_time, window);
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      $display("XPROP %s core %0d %0d %0.3f", core_names[i], core_samples, core_misses[i], core_first[i]);
      failures += core_misses[i] != 0;
    end
    for (int i = 0; i < FABRIC_OUTPUTS; i++) begin
      $display("XPROP %s fabric %0d %0d %0.3f", fabric_names[i], fabric_samples, fabric_misses[i], fabric_first[i]);
      failures += fabric_misses[i] != 0;
    end
    $display("XPROP END %0d", failures);
    if (failures != 0) $error("%0d control outputs were unknown after reset had acted", failures);
    $finish;
  end

endmodule
