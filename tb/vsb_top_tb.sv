`timescale 1ns/1ps

module vsb_top_tb;
  import vsb_model::*;

  localparam real FABRIC_PERIOD = 1.25;
  localparam real FABRIC_PHASE = 0.311;
  // inputs change 100 ps and the runs' own steps 200 ps after the clock edge, so that no register on a gated
  // clock sees an input change at the edge itself
  localparam real DRIVE_DELAY = 0.1;
  localparam real STEP_DELAY = 0.2;
  localparam int MARCH_OPERATIONS = 14 * 64 + 14 * 128;

  // clocks and ports
  real core_period = 0.952;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;

  logic prim_valid = 1'b0;
  logic prim_ready;
  logic [255:0] prim_data = '0;

  logic [3:0] axi_awid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_awvalid;
  logic axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_wready;
  logic [3:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic status_axi_error;
  logic [1:0] status_axi_bresp;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic mbist_mode = 1'b0;
  logic mbist_done;
  logic mbist_fail;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
  logic [63:0] tile_scan_in = '0;
  logic [63:0] tile_scan_out;

  vsb_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_data(prim_data),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .status_axi_error(status_axi_error),
    .status_axi_bresp(status_axi_bresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_mode(mbist_mode),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tile_scan_in(tile_scan_in),
    .tile_scan_out(tile_scan_out)
  );

  // memory on the fabric side
  int address_ready_percent = 100;
  int data_ready_percent = 100;
  int response_delay_max = 0;
  logic [1:0] response_code = 2'd0;
  longint unsigned seed = 1;
  int violations;
  int outstanding;

  vsb_axi_slave axi_memory (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .address_ready_percent(address_ready_percent),
    .data_ready_percent(data_ready_percent),
    .response_delay_max(response_delay_max),
    .response_code(response_code),
    .seed(seed),
    .violations(violations),
    .outstanding(outstanding)
  );

  // bench state
  binner model;
  write_checker scoreboard;
  random_source random;
  random_source driver_random;
  string test_name = "";
  int failures = 0;
  logic [255:0] stream [$];
  int offer_percent = 100;
  int withdraw_percent = 0;
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  longint primitive_cycle [$];
  logic [63:0] primitive_tests [$];
  int packets_accepted = 0;
  int primitives_sent = 0;
  int outstanding_peak = 0;
  bit checks_armed = 0;
  bit trace = 0;
  bit bist_blocking = 0;
  longint status_error_cycle = 0;
  longint first_address_cycle = -1;
  logic [39:0] first_address = '0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL: %s: %s at %0t", test_name, message, $realtime);
    if (failures >= 20) begin
      $display("BENCH FAIL: %s: stopped after %0d errors", test_name, failures);
      $finish;
    end
  endfunction

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", core_period) && (core_period < 0.1 || core_period > 100.0))
      core_period = 0.952;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(FABRIC_PHASE);
    forever begin
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  // packet source
  function automatic void take(logic [255:0] packet);
    logic [63:0] counts;
    if (trace)
      $display("accepted at cycle %0d: %s", core_cycle, describe(packet));
    model.accept(packet);
    while (model.produced.size() > 0)
      scoreboard.add(model.produced.pop_front());
    packets_accepted++;
    if (packet[255:254] == 2'd0) begin
      for (int t = 0; t < 8; t++)
        counts[8 * t +: 8] = 8'(model.tests[t]);
      primitive_cycle.push_back(core_cycle);
      primitive_tests.push_back(counts);
    end
  endfunction

  // previous core cycle, for the ready rule
  bit ready_before;
  bit taken_before;
  bit quiet_before;

  always @(posedge core_clk) begin
    bit taken;
    bit quiet;
    core_cycle++;
    quiet = core_rst_n === 1'b1 && mbist_mode === 1'b0;
    if (checks_armed) begin
      if ($isunknown({prim_ready, mbist_done, mbist_fail}))
        fail($sformatf("unknown control output: prim_ready %b mbist_done %b mbist_fail %b", prim_ready, mbist_done, mbist_fail));
      if ((core_rst_n !== 1'b1 || mbist_mode === 1'b1) && prim_ready !== 1'b0)
        fail("prim_ready high during the core reset or memory BIST");
      if (quiet && quiet_before && ready_before && prim_ready === 1'b0 && !taken_before)
        fail("prim_ready fell in the cycle after one in which no packet was taken");
    end
    taken = prim_valid === 1'b1 && prim_ready === 1'b1;
    ready_before = prim_ready === 1'b1;
    taken_before = taken;
    quiet_before = quiet;
    if (taken && bist_blocking)
      fail("a packet was taken during memory BIST");
    if (taken)
      take(prim_data);
    if (prim_valid === 1'b1 && !taken) begin
      if (withdraw_percent > 0 && driver_random.chance(withdraw_percent)) begin
        stream.push_front(prim_data);
        prim_valid <= #(DRIVE_DELAY) 1'b0;
      end
    end else if (stream.size() > 0 && driver_random.chance(offer_percent)) begin
      prim_valid <= #(DRIVE_DELAY) 1'b1;
      prim_data <= #(DRIVE_DELAY) stream.pop_front();
    end else begin
      prim_valid <= #(DRIVE_DELAY) 1'b0;
      prim_data <= #(DRIVE_DELAY) {driver_random.next(), driver_random.next(), driver_random.next(), driver_random.next()};
    end
  end

  // write and status monitor
  always @(posedge fabric_clk) begin
    string message;
    fabric_cycle++;
    if (outstanding > outstanding_peak)
      outstanding_peak = outstanding;
    if (fabric_rst_n === 1'b1) begin
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
        if (first_address_cycle < 0) begin
          first_address_cycle = fabric_cycle;
          first_address = axi_awaddr;
        end
        if (trace)
          $display("burst at fabric cycle %0d: %h, %0d beats", fabric_cycle, axi_awaddr, int'(axi_awlen) + 1);
        message = scoreboard.take_address(axi_awaddr, int'(axi_awlen) + 1);
        if (message != "")
          fail(message);
      end
      if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
        message = scoreboard.take_data(axi_wdata);
        if (message != "")
          fail(message);
      end
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
        if (!scoreboard.status_error && axi_bresp != 2'd0)
          status_error_cycle = fabric_cycle;
        scoreboard.response(axi_bresp);
      end
      if (checks_armed) begin
        if ($isunknown({status_axi_error, status_axi_bresp}))
          fail($sformatf("unknown status: error %b bresp %b", status_axi_error, status_axi_bresp));
        else if (status_axi_error && !scoreboard.status_error)
          fail("status_axi_error set with no error response since the fabric reset");
        else if (status_axi_error && status_axi_bresp !== scoreboard.status_code)
          fail($sformatf("status_axi_bresp %0d, first error response %0d", status_axi_bresp, scoreboard.status_code));
        else if (!status_axi_error && status_axi_bresp !== 2'd0)
          fail($sformatf("status_axi_bresp %0d with status_axi_error low", status_axi_bresp));
        else if (!status_axi_error && scoreboard.status_error && fabric_cycle > status_error_cycle + 4)
          fail("status_axi_error still low four cycles after an error response");
      end
    end
  end

  always @(negedge fabric_rst_n) begin
    if (scoreboard != null)
      scoreboard.fabric_reset();
  end

  always @(negedge core_rst_n) begin
    if (model != null) begin
      model.reset();
      scoreboard.core_reset();
    end
  end

  // waits

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
    #(STEP_DELAY);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
    #(STEP_DELAY);
  endtask

  // both resets fall before the first clock edge, so the asynchronous assertion acts at once
  task automatic power_up();
    #0.05;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_cycles(4);
    checks_armed = 1;
    core_cycles(6);
    fabric_cycles(2);
    #(STEP_DELAY);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
  endtask

  task automatic drain(int limit_cycles);
    longint start;
    start = core_cycle;
    while ((stream.size() > 0 || prim_valid === 1'b1 || !scoreboard.done() || outstanding != 0) && core_cycle < start + limit_cycles)
      @(posedge core_clk);
    if (stream.size() > 0 || prim_valid === 1'b1)
      fail($sformatf("%0d packets never taken", stream.size() + (prim_valid === 1'b1)));
    if (!scoreboard.done())
      fail($sformatf("%0d expected beats never written (%0d in open bursts), next record %0d beat %0d at %h",
                     scoreboard.expected.size(), scoreboard.in_flight.size(),
                     scoreboard.expected.size() > 0 ? scoreboard.expected[0].record : -1,
                     scoreboard.expected.size() > 0 ? scoreboard.expected[0].beat : -1,
                     scoreboard.expected.size() > 0 ? scoreboard.expected[0].address : 40'd0));
    if (outstanding != 0)
      fail($sformatf("%0d bursts without a write response", outstanding));
    core_cycles(8);
  endtask

  task automatic send(logic [255:0] packet);
    stream.push_back(packet);
  endtask

  task automatic send_fields(primitive_fields fields);
    stream.push_back(primitive_packet(fields));
    primitives_sent++;
  endtask

  task automatic wait_stream(int limit_cycles);
    longint start;
    start = core_cycle;
    while ((stream.size() > 0 || prim_valid === 1'b1) && core_cycle < start + limit_cycles)
      @(posedge core_clk);
    if (stream.size() > 0 || prim_valid === 1'b1)
      fail("packets not taken in time");
    #(STEP_DELAY);
  endtask

  // primitives

  function automatic primitive_fields covering(int x_min, int x_max, int y_min, int y_max, int depth_max, int depth_min, bit batch_end);
    primitive_fields fields;
    longint a;
    longint b;
    longint c;
    for (int e = 0; e < 3; e++) begin
      a = longint'(random.range(-3000, 3000));
      b = longint'(random.range(-3000, 3000));
      c = longint'(random.range(0, 5000)) - (a < 0 ? a * 8192 : 0) - (b < 0 ? b * 8192 : 0);
      fields.edge_a[e] = int'(a);
      fields.edge_b[e] = int'(b);
      fields.edge_c[e] = int'(c);
    end
    fields.x_min = x_min;
    fields.x_max = x_max;
    fields.y_min = y_min;
    fields.y_max = y_max;
    fields.depth_max = depth_max;
    fields.depth_min = depth_min;
    fields.batch_end = batch_end;
    return fields;
  endfunction

  function automatic primitive_fields triangle(int x_low, int x_high, int y_low, int y_high, int depth_low, int depth_high, bit batch_end);
    primitive_fields fields;
    int x [3];
    int y [3];
    int swap;
    longint area;
    int next;
    for (int v = 0; v < 3; v++) begin
      x[v] = random.range(x_low, x_high > 8191 ? 8191 : x_high);
      y[v] = random.range(y_low, y_high > 8191 ? 8191 : y_high);
    end
    area = longint'(x[1] - x[0]) * longint'(y[2] - y[0]) - longint'(x[2] - x[0]) * longint'(y[1] - y[0]);
    if (area < 0) begin
      swap = x[1];
      x[1] = x[2];
      x[2] = swap;
      swap = y[1];
      y[1] = y[2];
      y[2] = swap;
    end
    for (int e = 0; e < 3; e++) begin
      next = (e + 1) % 3;
      fields.edge_a[e] = y[e] - y[next];
      fields.edge_b[e] = x[next] - x[e];
      fields.edge_c[e] = x[e] * y[next] - x[next] * y[e];
    end
    fields.x_min = minimum3(x[0], x[1], x[2]) / 128;
    fields.x_max = maximum3(x[0], x[1], x[2]) / 128;
    fields.y_min = minimum3(y[0], y[1], y[2]) / 128;
    fields.y_max = maximum3(y[0], y[1], y[2]) / 128;
    fields.depth_min = random.range(depth_low, depth_high);
    fields.depth_max = random.range(fields.depth_min, depth_high);
    fields.batch_end = batch_end;
    return fields;
  endfunction

  function automatic int minimum3(int a, int b, int c);
    int low;
    low = a < b ? a : b;
    return low < c ? low : c;
  endfunction

  function automatic int maximum3(int a, int b, int c);
    int high;
    high = a > b ? a : b;
    return high > c ? high : c;
  endfunction

  // any field values, including the widest edge coefficients
  function automatic primitive_fields scrambled(bit batch_end);
    primitive_fields fields;
    for (int e = 0; e < 3; e++) begin
      fields.edge_a[e] = int'(random.next());
      fields.edge_b[e] = int'(random.next());
      fields.edge_c[e] = int'(random.next());
    end
    fields.x_min = random.range(0, 63);
    fields.x_max = random.range(0, 63);
    fields.y_min = random.range(0, 63);
    fields.y_max = random.range(0, 63);
    fields.depth_max = random.range(0, 65535);
    fields.depth_min = random.range(0, 65535);
    fields.batch_end = batch_end;
    return fields;
  endfunction

  // throughput over primitives first to last, by acceptance time
  function automatic int primitive_rate(int first, int last);
    return int'(longint'(last - first) * 1000 / (primitive_cycle[last] - primitive_cycle[first]));
  endfunction

  function automatic int bin_test_rate(int first, int last);
    longint tests;
    longint lowest;
    lowest = -1;
    for (int t = 0; t < 8; t++) begin
      tests = 0;
      for (int k = first + 1; k <= last; k++)
        tests += longint'(primitive_tests[k][8 * t +: 8]);
      if (lowest < 0 || tests < lowest)
        lowest = tests;
    end
    return int'(lowest * 1000 / (primitive_cycle[last] - primitive_cycle[first]));
  endfunction

  // runs

  task automatic test_workload();
    int count;
    int depth;
    int first;
    int last;
    int rate;
    count = 80;
    send(screen_packet(32, 16));
    send(ring_packet(28'h00010, 64));
    for (int k = 0; k < count; k++) begin
      depth = 60000 - 7 * k;
      send_fields(covering(0, 63, 0, 63, depth, depth, k % 16 == 15));
    end
    drain(40000);
    if (primitive_cycle.size() != count) begin
      fail($sformatf("%0d of %0d primitives taken", primitive_cycle.size(), count));
      return;
    end
    first = 16;
    last = count - 8;
    rate = bin_test_rate(first, last);
    $display("workload: %0d records, window of %0d cycles", model.records, primitive_cycle[last] - primitive_cycle[first]);
    $display("FIGURE steady_start_ns %0d", int'(real'(primitive_cycle[first]) * core_period));
    $display("FIGURE steady_end_ns %0d", int'(real'(primitive_cycle[last]) * core_period));
    $display("FIGURE bin_tests_per_kcycle %0d", rate);
  endtask

  task automatic small_phase(int width, int height, int box_width, int box_height, int columns, int rows_step, bit culled, output int rate);
    int first;
    int x;
    int y;
    string note;
    send(screen_packet(width, height));
    first = primitives_sent;
    for (int k = 0; k < 256; k++) begin
      x = box_width * ((k % 10) % columns);
      y = rows_step * ((k % 10) / columns);
      if (culled)
        send_fields(covering(x, x + box_width - 1, y, y + box_height - 1, 3000, 2000, 0));
      else
        send_fields(covering(x, x + box_width - 1, y, y + box_height - 1, random.range(0, 65535), 0, 0));
    end
    wait_stream(20000);
    if (primitive_cycle.size() < first + 256) begin
      fail("primitives missing, no rate");
      rate = 0;
      return;
    end
    rate = primitive_rate(first + 16, first + 255);
    note = culled ? ", every bin hidden" : "";
    $display("small: boxes %0d x %0d on a screen %0d wide%s: %0d primitives per 1000 cycles", box_width, box_height, width, note, rate);
  endtask

  task automatic test_small();
    int rate;
    int lowest;
    send(ring_packet(28'h00400, 16));

    // records of the mask alone first, so the output path sets no limit
    send(clear_packet(1000));
    lowest = 1000000;
    for (int culled = 1; culled >= 0; culled--) begin
      small_phase(32, 16, 8, 1, 4, 2, culled, rate);
      lowest = rate < lowest ? rate : lowest;
      small_phase(12, 40, 4, 2, 3, 2, culled, rate);
      lowest = rate < lowest ? rate : lowest;
      small_phase(15, 34, 1, 8, 10, 8, culled, rate);
      lowest = rate < lowest ? rate : lowest;
      if (culled)
        send(clear_packet(65535));
    end
    drain(20000);
    $display("small: %0d records", model.records);
    $display("FIGURE prims_per_kcycle %0d", lowest);
  endtask

  task automatic test_startup();
    logic [27:0] base;
    base = 28'h01230;
    send(screen_packet(8, 8));
    for (int k = 0; k < 3; k++)
      send_fields(covering(0, 7, 0, 7, 9000, 100, k == 2));
    send_fields(covering(2, 5, 1, 3, 9000, 100, 0));
    send(ring_packet(base, 2));
    send(clear_packet(1000));
    for (int k = 0; k < 5; k++)
      send_fields(triangle(0, 1023, 0, 1023, 0, 2000, k == 4));
    send(clear_packet(500));
    send(clear_packet(400));
    send_fields(covering(0, 3, 0, 3, 300, 350, 1));
    begin
      logic [255:0] packet;
      packet = clear_packet(2000);
      packet[253] = 1'b1;
      send(packet);
    end
    send_fields(covering(4, 7, 4, 7, 1500, 1000, 0));
    send(config_packet(0));
    send(config_packet(200));
    begin
      logic [255:0] packet;
      packet = primitive_packet(covering(0, 7, 0, 7, 10, 10, 1));
      packet[255:254] = 2'd2;
      send(packet);
      packet[255:254] = 2'd3;
      send(packet);
    end
    send_fields(covering(0, 1, 0, 1, 1200, 1100, 1));
    send(ring_packet(base, 2));
    send(ring_packet(base, 2));
    for (int k = 0; k < 3; k++)
      send_fields(triangle(0, 1023, 0, 1023, 0, 2000, k == 2));
    drain(20000);
    if (first_address_cycle < 0)
      fail("no record written");
    else if (first_address !== {base, 12'd0})
      fail($sformatf("first write at %h, ring base %h", first_address, {base, 12'd0}));
    if (model.records != 4)
      fail($sformatf("model gives %0d records, the run is built for 4", model.records));
    $display("startup: %0d batches, %0d records", model.batches, model.records);
  endtask

  // a test of a bin one to three cycles after a test in the same tile must see that test's depth if it is the
  // same bin, and the bank's if it is another (words that differ in any one address bit)
  task automatic forward_checks();
    int word;
    int other;
    int filler;
    send(screen_packet(32, 16));
    for (int t = 0; t < 8; t++) begin
      for (int gap = 1; gap <= 3; gap++) begin
        for (int b = -1; b < 6; b++) begin
          word = random.range(0, 63);
          other = b < 0 ? word : word ^ (1 << b);
          send(clear_packet(60000));
          send_fields(single_bin(8 * word + t, 1000, 0, 0));
          for (int f = 1; f < gap; f++) begin
            do
              filler = random.range(0, 63);
            while (filler == word || filler == other);
            send_fields(single_bin(8 * filler + t, 65535, 0, 0));
          end
          send_fields(single_bin(8 * other + t, 65535, 2000, 1));
        end
      end
    end
  endtask

  // bin n of a screen 32 bins wide
  function automatic primitive_fields single_bin(int n, int depth_max, int depth_min, bit batch_end);
    return covering(n % 32, n % 32, n / 32, n / 32, depth_max, depth_min, batch_end);
  endfunction

  task automatic test_config();
    int depth;
    send(screen_packet(16, 8));
    send(ring_packet(28'h00800, 4));
    for (int k = 0; k < 40; k++)
      send_fields(triangle(0, 2047, 0, 1023, 20000, 60000, random.chance(15)));
    send(clear_packet(40000));
    for (int k = 0; k < 20; k++)
      send_fields(triangle(0, 2047, 0, 1023, 20000, 60000, random.chance(15)));
    send(screen_packet(8, 16));
    for (int k = 0; k < 30; k++)
      send_fields(triangle(0, 1023, 0, 2047, 20000, 60000, random.chance(15)));
    send(clear_packet(65535));

    // back-to-back tests of one bin
    depth = 50000;
    for (int k = 0; k < 24; k++) begin
      depth = depth - random.range(0, 300);
      send_fields(covering(3, 3, 2, 2, depth, depth + random.range(-200, 200), k % 8 == 7));
    end
    for (int k = 0; k < 16; k++)
      send_fields(triangle(256, 511, 128, 383, 40000, 52000, k == 15));
    send_fields(covering(3, 3, 2, 2, 30000, 30000, 0));
    send(clear_packet(20000));
    send_fields(covering(3, 3, 2, 2, 25000, 19000, 0));
    send_fields(covering(3, 3, 2, 2, 25000, 21000, 1));
    wait_stream(20000);
    forward_checks();
    wait_stream(20000);

    // ring changes with the writes held
    address_ready_percent = 0;
    send(ring_packet(28'h00900, 1));
    send_fields(covering(0, 3, 0, 3, 100, 0, 0));
    send(ring_packet(28'h00a00, 1));
    send_fields(covering(4, 7, 4, 7, 100, 0, 0));
    send(ring_packet(28'h00b00, 1));
    send_fields(covering(0, 7, 8, 15, 100, 0, 0));
    for (int k = 0; k < 40; k++)
      send_fields(triangle(0, 1023, 0, 2047, 0, 65535, random.chance(30)));
    send_fields(covering(0, 7, 0, 15, 100, 0, 1));
    core_cycles(600);
    address_ready_percent = 100;
    drain(20000);
  endtask

  task automatic test_edges();
    send(ring_packet(28'h00c00, 8));
    send(screen_packet(10, 10));
    send_fields(covering(0, 9, 0, 9, 1000, 0, 0));
    send_fields(covering(8, 12, 0, 0, 100, 0, 0));
    send_fields(covering(8, 12, 9, 12, 100, 0, 0));
    send_fields(covering(10, 12, 0, 9, 50, 0, 0));
    send_fields(covering(0, 9, 10, 63, 50, 0, 0));
    send_fields(covering(63, 63, 63, 63, 50, 0, 0));
    send_fields(covering(5, 4, 0, 9, 50, 0, 0));
    send_fields(covering(0, 9, 6, 5, 50, 0, 0));
    send_fields(covering(0, 63, 0, 63, 900, 0, 1));
    send_fields(covering(0, 0, 1, 1, 200, 150, 1));
    send_fields(covering(1, 2, 1, 1, 200, 150, 1));

    // screen sizes at the limits, and sizes that are refused
    send(screen_packet(64, 8));
    for (int k = 0; k < 8; k++)
      send_fields(triangle(0, 8191, 0, 1023, 0, 1000, k == 7));
    send(screen_packet(1, 64));
    for (int k = 0; k < 8; k++)
      send_fields(triangle(0, 127, 0, 8191, 0, 1000, k == 7));
    send_fields(covering(0, 0, 60, 63, 10, 0, 0));
    send(screen_packet(0, 5));
    send_fields(covering(0, 0, 60, 63, 10, 0, 0));
    send(screen_packet(65, 1));
    send_fields(covering(0, 0, 60, 63, 10, 0, 0));
    send(screen_packet(64, 9));
    send_fields(covering(0, 63, 0, 63, 10, 0, 0));
    send(screen_packet(5, 0));
    send_fields(covering(0, 63, 0, 63, 10, 0, 1));
    send(screen_packet(16, 32));
    for (int k = 0; k < 64; k++)
      send_fields(triangle(0, 2047, 0, 4095, 0, 65535, 0));
    send(screen_packet(32, 16));
    for (int k = 0; k < 24; k++)
      send_fields(triangle(2048, 8191, 1024, 8191, 0, 65535, k == 23));

    // every bin of a box is visible, so each bin that a walker tests or skips shows in the record
    foreach (sweep_widths[i])
      box_sweep(sweep_widths[i]);
    drain(30000);
  endtask

  int sweep_widths [8] = '{5, 8, 12, 13, 15, 24, 40, 64};

  task automatic box_sweep(int width);
    int height;
    int x;
    int y;
    int box_width;
    int box_height;
    height = 512 / width > 64 ? 64 : 512 / width;
    send(screen_packet(width, height));
    for (int k = 0; k < 64; k++) begin
      box_width = random.range(1, 9);
      box_height = random.range(1, 10);
      x = random.range(0, width - 1);
      y = random.range(0, height - 1);
      send_fields(covering(x, x + box_width - 1 > 63 ? 63 : x + box_width - 1, y, y + box_height - 1 > 63 ? 63 : y + box_height - 1,
                           65535, 0, 0));
    end
  endtask

  task automatic test_wrap();
    address_ready_percent = 60;
    data_ready_percent = 70;
    response_delay_max = 20;
    send(screen_packet(16, 16));
    send(ring_packet(28'h00a05, 1));
    for (int k = 0; k < 120; k++)
      send_fields(triangle(0, 2047, 0, 2047, 0, 65535, random.chance(35)));
    send_fields(covering(0, 63, 0, 63, 65535, 0, 1));
    send(ring_packet(28'h00b07, 3));
    for (int k = 0; k < 100; k++)
      send_fields(triangle(0, 2047, 0, 2047, 0, 65535, random.chance(30)));
    send_fields(covering(0, 63, 0, 63, 65535, 0, 1));
    drain(40000);
    $display("wrap: %0d records", model.records);
  endtask

  task automatic test_axi();
    address_ready_percent = 30;
    data_ready_percent = 50;
    response_delay_max = 60;
    send(screen_packet(16, 16));
    send(ring_packet(28'h01000, 8));
    for (int k = 0; k < 150; k++)
      send_fields(triangle(0, 2047, 0, 2047, 0, 65535, random.chance(25)));
    wait_stream(40000);
    response_code = 2'd2;
    fabric_cycles(60);
    response_code = 2'd3;
    fabric_cycles(60);
    response_code = 2'd0;

    // long response delays fill the outstanding bursts
    address_ready_percent = 100;
    data_ready_percent = 100;
    response_delay_max = 300;
    for (int k = 0; k < 100; k++)
      send_fields(triangle(0, 2047, 0, 2047, 0, 65535, random.chance(20)));
    send_fields(covering(0, 63, 0, 63, 65535, 0, 1));
    drain(60000);
    if (!scoreboard.status_error)
      fail("no error response was given");
    else if (status_axi_error !== 1'b1 || status_axi_bresp !== scoreboard.status_code)
      fail($sformatf("status error %b bresp %0d, expected 1 and %0d", status_axi_error, status_axi_bresp, scoreboard.status_code));
    $display("axi: %0d bursts, first error response %0d, at most %0d bursts waited for a response", scoreboard.bursts_written,
             scoreboard.status_code, outstanding_peak);
  endtask

  logic [255:0] pending_after_reset [$];

  // core reset just after an edge with a transfer pending, then the packets queued in after, the first of them
  // offered from the reset on
  task automatic core_reset_pulse(string label);
    longint start;
    longint release_cycle;
    int taken_before;
    start = core_cycle;
    do begin
      @(posedge core_clk);
      #(STEP_DELAY);
    end while (!(prim_valid === 1'b1 && prim_ready === 1'b1) && core_cycle < start + 2000);
    if (!(prim_valid === 1'b1 && prim_ready === 1'b1))
      fail("no transfer pending to interrupt");
    stream.delete();
    core_rst_n = 1'b0;
    #0.01;
    if (prim_ready !== 1'b0)
      fail("prim_ready still high after the core reset was asserted");
    $display("core_reset: %s asserted after %0d packets, %0d records expected", label, packets_accepted, model.records);
    stream = pending_after_reset;
    pending_after_reset.delete();
    prim_data = stream.pop_front();
    prim_valid = 1'b1;
    taken_before = packets_accepted;
    core_cycles(6);
    #(STEP_DELAY);
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
    while (packets_accepted == taken_before && core_cycle < release_cycle + 64)
      @(posedge core_clk);
    if (packets_accepted == taken_before)
      fail("no packet taken in 64 cycles after the core reset");
    else
      $display("core_reset: first packet taken %0d cycles after the release", core_cycle - release_cycle);
  endtask

  task automatic test_core_reset();
    longint start;
    int written;
    address_ready_percent = 50;
    data_ready_percent = 80;
    response_delay_max = 10;
    send(screen_packet(16, 16));
    send(ring_packet(28'h02000, 4));
    for (int k = 0; k < 400; k++)
      send_fields(triangle(0, 2047, 0, 2047, 0, 65535, random.chance(25)));
    start = core_cycle;
    while (scoreboard.bursts_written < 6 && core_cycle < start + 20000)
      @(posedge core_clk);

    // ring first, then the screen and depth at their reset values
    pending_after_reset.push_back(ring_packet(28'h03000, 2));
    pending_after_reset.push_back(primitive_packet(covering(0, 63, 0, 63, 100, 0, 1)));
    pending_after_reset.push_back(screen_packet(12, 12));
    pending_after_reset.push_back(primitive_packet(covering(0, 63, 0, 63, 65535, 65535, 1)));
    for (int k = 0; k < 200; k++)
      pending_after_reset.push_back(primitive_packet(triangle(0, 1535, 0, 1535, 0, 65535, random.chance(25))));
    core_reset_pulse("first reset");
    written = scoreboard.bursts_written;
    start = core_cycle;
    while (scoreboard.bursts_written < written + 6 && core_cycle < start + 20000)
      @(posedge core_clk);

    // no ring after the reset, so the first batch is dropped
    pending_after_reset.push_back(screen_packet(10, 10));
    pending_after_reset.push_back(primitive_packet(covering(0, 63, 0, 63, 100, 0, 1)));
    pending_after_reset.push_back(ring_packet(28'h03800, 1));
    for (int k = 0; k < 40; k++)
      pending_after_reset.push_back(primitive_packet(triangle(0, 1279, 0, 1279, 0, 65535, random.chance(25))));
    pending_after_reset.push_back(primitive_packet(covering(0, 63, 0, 63, 65535, 0, 1)));
    core_reset_pulse("second reset");
    drain(40000);
    $display("core_reset: %0d bursts from before a reset written after it", scoreboard.tail_bursts);
  endtask

  task automatic test_fabric_reset();
    longint start;
    longint release_cycle;
    address_ready_percent = 70;
    data_ready_percent = 60;
    response_delay_max = 10;
    send(screen_packet(16, 16));
    send(ring_packet(28'h04000, 4));
    for (int k = 0; k < 300; k++)
      send_fields(triangle(0, 2047, 0, 2047, 0, 65535, random.chance(25)));
    fabric_cycles(100);
    response_code = 2'd3;
    start = fabric_cycle;
    while (!(scoreboard.status_error && status_axi_error === 1'b1) && fabric_cycle < start + 20000)
      @(posedge fabric_clk);
    #(STEP_DELAY);
    response_code = 2'd0;
    if (status_axi_error !== 1'b1)
      fail("no error status to clear");

    // reset just after an edge inside a burst
    do begin
      @(posedge fabric_clk);
      #(STEP_DELAY);
    end while (!(axi_wvalid === 1'b1 && scoreboard.in_flight.size() > 0 && scoreboard.in_flight[0].taken > 0) && fabric_cycle < start + 40000);
    if (!(axi_wvalid === 1'b1 && scoreboard.in_flight.size() > 0 && scoreboard.in_flight[0].taken > 0))
      fail("no burst to interrupt");
    fabric_rst_n = 1'b0;
    #0.01;
    if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_bready !== 1'b0)
      fail($sformatf("awvalid %b wvalid %b bready %b after the fabric reset was asserted", axi_awvalid, axi_wvalid, axi_bready));
    $display("fabric_reset: asserted with %0d bursts open", scoreboard.replay.size());
    fabric_cycles(6);
    #(STEP_DELAY);
    fabric_rst_n = 1'b1;
    release_cycle = fabric_cycle;
    first_address_cycle = -1;
    while (first_address_cycle < 0 && fabric_cycle < release_cycle + 200)
      @(posedge fabric_clk);
    if (first_address_cycle < 0)
      fail("no burst issued in 200 cycles after the fabric reset");
    else
      $display("fabric_reset: first burst issued %0d cycles after the release", first_address_cycle - release_cycle);
    drain(40000);
  endtask

  task automatic bist_pass(bit expect_fail);
    longint start;
    longint done_cycle;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_cycles(6);
    mbist_mode = 1'b1;
    bist_blocking = 1;
    if (stream.size() == 0 && prim_valid !== 1'b1)
      send(screen_packet(8, 8));
    core_cycles(2);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    start = core_cycle;
    while (mbist_done !== 1'b1 && core_cycle < start + 3 * MARCH_OPERATIONS)
      core_cycles(1);
    done_cycle = core_cycle;
    if (mbist_done !== 1'b1) begin
      fail("mbist_done never rose");
      return;
    end
    $display("mbist: done %0d cycles after the release, fail %b", done_cycle - start, mbist_fail);
    if (done_cycle - start < MARCH_OPERATIONS)
      fail($sformatf("mbist_done after %0d cycles, fewer than the %0d operations", done_cycle - start, MARCH_OPERATIONS));
    if (mbist_fail !== expect_fail)
      fail($sformatf("mbist_fail %b, expected %b", mbist_fail, expect_fail));
    core_cycles(20);
    if (mbist_done !== 1'b1 || mbist_fail !== expect_fail)
      fail("mbist_done or mbist_fail did not hold");
  endtask

  task automatic test_mbist();
    bist_pass(0);
    if (model.primitives != 0 || packets_accepted != 0)
      fail("packets taken during memory BIST");
    inject_fault(1);
    bist_pass(1);
    inject_fault(0);

    // functional again after both resets
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_cycles(6);
    mbist_mode = 1'b0;
    core_cycles(2);
    bist_blocking = 0;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    send(screen_packet(8, 8));
    send(ring_packet(28'h05000, 1));
    send_fields(covering(0, 63, 0, 63, 65535, 65535, 1));
    for (int k = 0; k < 20; k++)
      send_fields(triangle(0, 1023, 0, 1023, 60000, 65535, k == 19));
    drain(20000);
  endtask

  // one bit stuck at 1 in one word of depth bank 5
  task automatic inject_fault(bit enable);
    vsb_macro_fault_pkg::fault_instance = "g_bank[5].u_depth_bank.u_ram";
    vsb_macro_fault_pkg::fault_address = 42;
    vsb_macro_fault_pkg::fault_mask = 64'h0000_0000_0000_2000;
    vsb_macro_fault_pkg::fault_value = 64'h0000_0000_0000_2000;
    vsb_macro_fault_pkg::fault_enable = enable;
    if (enable)
      $display("mbist: bit 13 of word 42 of depth bank 5 stuck at 1");
  endtask

  // screen size at the end of the stream, for drawing primitives
  int stream_width = 8;
  int stream_height = 64;

  // arguments are drawn one by one, because simulators may evaluate a call's arguments in any order
  task automatic random_packet();
    int bounds [7][2] = '{'{0, 8}, '{0, 20}, '{0, 8}, '{0, 20}, '{20000, 65535}, '{10000, 65535}, '{0, 99}};
    int values [7];
    int choice;
    int width;
    int height;
    logic [255:0] packet;
    choice = random.below(100);
    if (choice < 50) begin
      send_fields(triangle(0, 128 * stream_width + 255, 0, 128 * stream_height + 255, 10000, 65535, random.chance(8)));
    end else if (choice < 62) begin
      for (int k = 0; k < 7; k++)
        values[k] = random.range(bounds[k][0], bounds[k][1]);
      send_fields(covering(values[0], values[1], values[2], values[3], values[4], values[5], values[6] < 8));
    end else if (choice < 70) begin
      send_fields(scrambled(random.chance(8)));
    end else if (choice < 76) begin
      width = random.range(1, 64);
      height = random.range(1, 512 / width);
      if (random.chance(15))
        height = random.range(0, 127);
      if (height >= 1 && height <= 64 && width * height <= 512) begin
        stream_width = width;
        stream_height = height;
      end
      send(screen_packet(width, height));
    end else if (choice < 80) begin
      values[0] = random.range(0, 4095);
      values[1] = random.chance(15) ? 0 : random.range(1, 3);
      send(ring_packet(28'(values[0]), values[1]));
    end else if (choice < 86) begin
      send(clear_packet(random.range(20000, 65535)));
    end else if (choice < 90) begin
      packet = primitive_packet(scrambled(0));
      packet[247:240] = 8'(random.range(4, 255));
      packet[255:254] = 2'd1;
      send(packet);
    end else if (choice < 94) begin
      packet = primitive_packet(scrambled(1));
      packet[255:254] = 2'(random.range(2, 3));
      send(packet);
    end else begin
      values[0] = random.range(10000, 65535);
      values[1] = random.range(10000, 65535);
      send_fields(covering(0, 63, 0, 63, values[0], values[1], random.chance(8)));
    end
  endtask

  task automatic test_random();
    offer_percent = 70;
    withdraw_percent = 5;
    address_ready_percent = 70;
    data_ready_percent = 70;
    response_delay_max = 30;

    // a tile two batches ahead of another
    send(screen_packet(8, 64));
    send(ring_packet(28'h06000, 2));
    send_fields(covering(7, 7, 0, 63, 1000, 0, 1));
    send_fields(covering(0, 0, 0, 0, 1000, 0, 1));
    send_fields(covering(0, 7, 0, 7, 1000, 0, 1));

    for (int chunk = 0; chunk < 12; chunk++) begin
      for (int k = 0; k < 60; k++)
        random_packet();
      response_code = random.chance(25) ? 2'(random.range(1, 3)) : 2'd0;
      while (stream.size() > 10)
        @(posedge core_clk);
      #(STEP_DELAY);
    end
    send_fields(covering(0, 63, 0, 63, 65535, 0, 1));
    response_code = 2'd0;
    drain(80000);
    $display("random: %0d packets, %0d primitives, %0d batches, %0d records, first error response %0d", packets_accepted,
             model.primitives, model.batches, model.records, scoreboard.status_code);
  endtask

  // watchdog
  initial begin
    #(200_000.0);
    fail("watchdog: the run did not end in 200 us");
    $finish;
  end

  initial begin
    longint unsigned seed_argument;
    model = new();
    scoreboard = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    trace = $test$plusargs("trace");
    seed_argument = 1;
    if ($value$plusargs("seed=%d", seed_argument))
      ;
    seed = seed_argument * 64'd1000003 + longint'(test_name.len());
    random = new(seed ^ 64'h1234);
    driver_random = new(seed ^ 64'h5678);
    power_up();
    case (test_name)
      "workload": test_workload();
      "small": test_small();
      "startup": test_startup();
      "config": test_config();
      "edges": test_edges();
      "wrap": test_wrap();
      "axi": test_axi();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "mbist": test_mbist();
      "random": test_random();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    int compared;
    compared = 0;
    foreach (scoreboard.image[address]) begin
      compared++;
      if (axi_memory.read_word(address) !== scoreboard.image[address])
        fail($sformatf("memory at %h holds %h, expected %h", address, axi_memory.read_word(address), scoreboard.image[address]));
    end
    $display("%s: %0d packets, %0d beats in %0d bursts, %0d words compared in memory", test_name, packets_accepted,
             scoreboard.beats_written, scoreboard.bursts_written, compared);
    if (scoreboard.beats_written == 0)
      fail("no write to judge");
    $display("FIGURE cycles %0d", core_cycle);
    if (failures == 0 && violations == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s: %0d errors, %0d protocol violations", test_name, failures, violations);
    $finish;
  endtask

endmodule
