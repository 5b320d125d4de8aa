module vsb_axi_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  int           address_ready_percent,
  input  int           data_ready_percent,
  input  int           response_delay_max,
  input  logic [1:0]   response_code,
  input  longint unsigned seed,
  output int           violations,
  output int           outstanding
);
  import vsb_model::*;

  localparam int MAXIMUM_OUTSTANDING = 8;
  localparam real DRIVE_DELAY = 0.1;

  random_source random;
  bit started;
  logic [127:0] memory [logic [39:0]];
  logic [39:0] burst_address [$];
  int burst_length [$];
  int taken;
  longint response_due [$];
  longint cycle;
  bit in_burst;

  // previous cycle, for the stability checks
  logic previous_awvalid;
  logic previous_awready;
  logic [55:0] previous_address_fields;
  logic previous_wvalid;
  logic previous_wready;
  logic [144:0] previous_data_fields;

  initial begin
    started = 0;
    taken = 0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bid = 4'd0;
    axi_bresp = 2'd0;
    axi_bvalid = 1'b0;
    violations = 0;
    outstanding = 0;
    cycle = 0;
    in_burst = 0;
    previous_awvalid = 1'b0;
    previous_awready = 1'b0;
    previous_address_fields = '0;
    previous_wvalid = 1'b0;
    previous_wready = 1'b0;
    previous_data_fields = '0;
  end

  function automatic void violation(string message);
    violations++;
    if (violations <= 20)
      $display("BENCH FAIL: axi at %0t: %s", $realtime, message);
  endfunction

  function automatic logic [127:0] read_word(logic [39:0] address);
    if (!memory.exists(address))
      return 'x;
    return memory[address];
  endfunction

  always @(posedge clk) begin
    logic address_fire;
    logic data_fire;
    logic response_fire;
    logic [39:0] address;
    if (!started) begin
      random = new(seed);
      started = 1;
    end
    cycle++;
    address_fire = axi_awvalid === 1'b1 && axi_awready === 1'b1;
    data_fire = axi_wvalid === 1'b1 && axi_wready === 1'b1;
    response_fire = axi_bvalid === 1'b1 && axi_bready === 1'b1;

    if (rst_n !== 1'b1) begin
      if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_bready !== 1'b0)
        violation($sformatf("awvalid %b wvalid %b bready %b while the fabric reset is asserted", axi_awvalid, axi_wvalid, axi_bready));
      burst_address.delete();
      burst_length.delete();
      taken = 0;
      response_due.delete();
      outstanding = 0;
      in_burst = 0;
      axi_bvalid <= #(DRIVE_DELAY) 1'b0;
      axi_awready <= #(DRIVE_DELAY) 1'b1;
      axi_wready <= #(DRIVE_DELAY) 1'b1;
      previous_awvalid = 1'b0;
      previous_wvalid = 1'b0;
    end else begin
      if ($isunknown({axi_awvalid, axi_wvalid, axi_bready}))
        violation($sformatf("unknown control: awvalid %b wvalid %b bready %b", axi_awvalid, axi_wvalid, axi_bready));

      // valid held and fields stable while waiting
      if (previous_awvalid && !previous_awready) begin
        if (axi_awvalid !== 1'b1)
          violation("awvalid fell before awready");
        else if ({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst} !== previous_address_fields)
          violation("write address changed while waiting for awready");
      end
      if (previous_wvalid && !previous_wready) begin
        if (axi_wvalid !== 1'b1)
          violation("wvalid fell before wready");
        else if ({axi_wdata, axi_wstrb, axi_wlast} !== previous_data_fields)
          violation("write data changed while waiting for wready");
      end
      if (in_burst && axi_wvalid !== 1'b1)
        violation("wvalid fell inside a burst");

      // address channel
      if (address_fire) begin
        if (axi_awlen > 8'd15)
          violation($sformatf("awlen %0d above 15", axi_awlen));
        if (axi_awsize !== 3'd4 || axi_awburst !== 2'd1 || axi_awid !== 4'd0)
          violation($sformatf("awsize %0d awburst %0d awid %0d", axi_awsize, axi_awburst, axi_awid));
        if (axi_awaddr[3:0] !== 4'd0)
          violation($sformatf("awaddr %h not 16-byte aligned", axi_awaddr));
        if (int'(axi_awaddr[11:4]) + int'(axi_awlen) > 255)
          violation($sformatf("burst at %h of %0d beats crosses a 4 KB boundary", axi_awaddr, axi_awlen + 1));
        burst_address.push_back(axi_awaddr);
        burst_length.push_back(int'(axi_awlen) + 1);
        outstanding++;
        if (outstanding > MAXIMUM_OUTSTANDING)
          violation($sformatf("%0d bursts wait for their responses", outstanding));
      end

      // data channel
      if (data_fire) begin
        if (burst_address.size() == 0)
          violation("write data ahead of its address");
        else begin
          address = burst_address[0] + 40'(16 * taken);
          memory[address] = axi_wdata;
          if (axi_wstrb !== 16'hffff)
            violation($sformatf("wstrb %h", axi_wstrb));
          taken++;
          if (axi_wlast !== (taken == burst_length[0]))
            violation($sformatf("wlast %b on beat %0d of a burst of %0d", axi_wlast, taken, burst_length[0]));
          in_burst = taken != burst_length[0];
          if (taken == burst_length[0]) begin
            void'(burst_address.pop_front());
            void'(burst_length.pop_front());
            taken = 0;
            response_due.push_back(cycle + longint'(random.below(response_delay_max + 1)));
          end
        end
      end

      // response channel
      if (response_fire)
        outstanding--;
      if (response_fire || axi_bvalid !== 1'b1) begin
        if (response_due.size() > 0 && response_due[0] <= cycle) begin
          void'(response_due.pop_front());
          axi_bvalid <= #(DRIVE_DELAY) 1'b1;
          axi_bresp <= #(DRIVE_DELAY) response_code;
        end else begin
          axi_bvalid <= #(DRIVE_DELAY) 1'b0;
        end
      end

      axi_awready <= #(DRIVE_DELAY) random.below(100) < address_ready_percent;
      axi_wready <= #(DRIVE_DELAY) random.below(100) < data_ready_percent;
      previous_awvalid = axi_awvalid === 1'b1;
      previous_awready = axi_awready === 1'b1;
      previous_address_fields = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst};
      previous_wvalid = axi_wvalid === 1'b1;
      previous_wready = axi_wready === 1'b1;
      previous_data_fields = {axi_wdata, axi_wstrb, axi_wlast};
    end
  end

endmodule
