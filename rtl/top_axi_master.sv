module top_axi_master
  import vsb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         hdr_valid,
  input  logic [35:0]  hdr_addr,
  input  logic [3:0]   hdr_len,
  output logic         hdr_take,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  output logic         beat_take,
  output logic         burst_done,

  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  output logic         status_axi_error,
  output logic [1:0]   status_axi_bresp
);

  localparam int QUEUE_BITS = $clog2(MAX_OUTSTANDING) + 1;
  localparam int COUNT_BITS = $clog2(MAX_OUTSTANDING + 1);

  logic                  address_valid;
  logic                  address_clk;
  logic [35:0]           address;
  logic [3:0]            address_len;
  logic                  address_fire;
  logic [COUNT_BITS-1:0] outstanding;
  logic [3:0]            burst_len [MAX_OUTSTANDING];
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic                  queue_empty;
  logic [3:0]            fetch_beat;
  logic [3:0]            fetch_length;
  logic                  fetch_last;
  logic                  data_valid;
  logic                  data_last;
  logic [127:0]          data;
  logic                  data_clk;
  logic                  data_load;
  logic                  skid_valid;
  logic                  skid_last;
  logic [127:0]          skid;
  logic                  skid_clk;
  logic                  skid_load;
  logic                  data_fire;
  logic                  response_ready;
  logic                  response_fire;

  // constant fields
  assign axi_awid = '0;
  assign axi_awsize = 3'd4;
  assign axi_awburst = 2'b01;
  assign axi_wstrb = '1;

  // the valid and ready outputs fall with the reset synchroniser, ahead of
  // the next edge, so no transfer is taken while this side is in reset
  assign axi_awvalid = address_valid && rst_n;
  assign axi_wvalid = data_valid && rst_n;
  assign axi_bready = response_ready && rst_n;

  // address channel
  assign hdr_take = hdr_valid && outstanding != COUNT_BITS'(MAX_OUTSTANDING) && (!address_valid || axi_awready);
  // the handshake leaves out the reset gate to keep the reset port off the
  // fetch path, since every register that it loads has a reset of its own
  assign address_fire = address_valid && axi_awready;
  assign axi_awaddr = {address, 4'b0000};
  assign axi_awlen = {4'b0000, address_len};

  vsb_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (hdr_take),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= hdr_addr;
    address_len <= hdr_len;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      address_valid <= 1'b0;
    else if (hdr_take)
      address_valid <= 1'b1;
    else if (axi_awready)
      address_valid <= 1'b0;
  end

  // bursts without a response
  assign response_fire = axi_bvalid && axi_bready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      response_ready <= 1'b0;
    end else begin
      outstanding <= outstanding + COUNT_BITS'(hdr_take) - COUNT_BITS'(response_fire);
      response_ready <= 1'b1;
    end
  end

  // lengths of accepted addresses whose beats are still to be fetched
  assign queue_empty = queue_write == queue_read;

  always_ff @(posedge clk) begin
    if (address_fire)
      burst_len[queue_write[QUEUE_BITS-2:0]] <= address_len;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      fetch_beat <= '0;
    end else begin
      if (address_fire)
        queue_write <= queue_write + 1'b1;
      if (beat_take) begin
        queue_read <= queue_read + QUEUE_BITS'(fetch_last);
        fetch_beat <= fetch_last ? 4'd0 : fetch_beat + 1'b1;
      end
    end
  end

  // beat fetch
  // a beat is fetched only while the skid register is empty, which keeps the
  // late axi_wready out of the fetch and the read pointer, and a burst's first
  // beat as early as the cycle in which its address is accepted
  assign fetch_length = queue_empty ? address_len : burst_len[queue_read[QUEUE_BITS-2:0]];
  assign fetch_last = fetch_beat == fetch_length;
  assign beat_take = beat_valid && (!queue_empty || address_fire) && !skid_valid;

  // data channel
  assign data_fire = axi_wvalid && axi_wready;
  assign data_load = data_fire && skid_valid || beat_take && (!data_valid || data_fire);
  assign skid_load = beat_take && data_valid && !data_fire;
  assign burst_done = data_fire && data_last;
  assign axi_wdata = data;
  assign axi_wlast = data_last;

  vsb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk)
    data <= skid_valid ? skid : beat_data;

  vsb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk)
    skid <= beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      data_last <= 1'b0;
    else if (data_load)
      data_last <= skid_valid ? skid_last : fetch_last;
  end

  always_ff @(posedge clk) begin
    if (skid_load)
      skid_last <= fetch_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      data_valid <= data_valid && !data_fire || skid_valid || beat_take;
      skid_valid <= skid_valid && !data_fire || skid_load;
    end
  end

  // sticky error status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_axi_error <= 1'b0;
      status_axi_bresp <= 2'b00;
    end else if (response_fire && axi_bresp != 2'b00 && !status_axi_error) begin
      status_axi_error <= 1'b1;
      status_axi_bresp <= axi_bresp;
    end
  end

endmodule
