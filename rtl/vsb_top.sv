module vsb_top
  import vsb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // primitive stream
  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [255:0] prim_data,

  // axi write master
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

  // status
  output logic         status_axi_error,
  output logic [1:0]   status_axi_bresp,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         mbist_mode,
  output logic         mbist_done,
  output logic         mbist_fail,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,
  input  logic [63:0]  tile_scan_in,
  output logic [63:0]  tile_scan_out
);

  // resets
  logic core_reset_n;
  logic fabric_reset_n;

  vsb_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  vsb_reset_sync u_fabric_reset_sync (
    .clk(fabric_clk),
    .rst_n_in(fabric_rst_n),
    .test_mode(test_mode),
    .rst_n_out(fabric_reset_n)
  );

  // input stream
  logic         input_valid;
  logic         input_ready;
  logic [255:0] input_data;

  top_stream_in u_stream_in (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .mbist_mode(mbist_mode),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_data(prim_data),
    .out_valid(input_valid),
    .out_ready(input_ready),
    .out_data(input_data)
  );

  // decode and broadcast
  logic         bcast_valid;
  logic [256:0] bcast_data;
  logic [7:0]   bcast_credit;
  logic         ring_set;
  logic [27:0]  ring_base;
  logic [20:0]  ring_pages;
  logic         record_formed;

  top_input u_input (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(input_valid),
    .in_ready(input_ready),
    .in_data(input_data),
    .bcast_valid(bcast_valid),
    .bcast_data(bcast_data),
    .bcast_credit(bcast_credit),
    .ring_set(ring_set),
    .ring_base(ring_base),
    .ring_pages(ring_pages),
    .record_formed(record_formed)
  );

  // tiles and banks
  logic [7:0]   batch_done;
  logic [511:0] occ_mask;
  logic         drain_free;
  logic [7:0]   stream_rd_en;
  logic [55:0]  stream_rd_addr;
  logic [511:0] stream_rd_data;
  logic [7:0]   depth_rd_en;
  logic [47:0]  depth_rd_addr;
  logic [511:0] depth_rd_data;
  logic [7:0]   depth_wr_en;
  logic [47:0]  depth_wr_addr;
  logic [511:0] depth_wr_data;
  logic [7:0]   stream_wr_en;
  logic [55:0]  stream_wr_addr;
  logic [511:0] stream_wr_data;
  logic [511:0] stream_wr_mask;

  logic         depth_read;
  logic         depth_write;
  logic         stream_read;
  logic         stream_write;
  logic [6:0]   command_address;
  logic         command_data;
  logic [7:0]   depth_mismatch;
  logic [7:0]   stream_mismatch;

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
    vsb_tile u_tile (
      .core_clk(core_clk),
      .core_rst_n(core_reset_n),
      .tile_id(3'(t)),
      .bcast_valid(bcast_valid),
      .bcast_data(bcast_data),
      .bcast_credit(bcast_credit[t]),
      .depth_rd_en(depth_rd_en[t]),
      .depth_rd_addr(depth_rd_addr[6*t+:6]),
      .depth_rd_data(depth_rd_data[64*t+:64]),
      .depth_wr_en(depth_wr_en[t]),
      .depth_wr_addr(depth_wr_addr[6*t+:6]),
      .depth_wr_data(depth_wr_data[64*t+:64]),
      .stream_wr_en(stream_wr_en[t]),
      .stream_wr_addr(stream_wr_addr[7*t+:7]),
      .stream_wr_data(stream_wr_data[64*t+:64]),
      .stream_wr_mask(stream_wr_mask[64*t+:64]),
      .batch_done(batch_done[t]),
      .occ_mask(occ_mask[64*t+:64]),
      .drain_free(drain_free),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(tile_scan_in[8*t+:8]),
      .scan_out(tile_scan_out[8*t+:8])
    );
  end

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_bank
    logic        depth_bist_rd_en;
    logic        depth_bist_wr_en;
    logic [5:0]  depth_bist_addr;
    logic [63:0] depth_bist_wr_data;
    logic        stream_bist_rd_en;
    logic        stream_bist_wr_en;
    logic [6:0]  stream_bist_addr;
    logic [63:0] stream_bist_wr_data;

    vsb_depth_bank u_depth_bank (
      .clk(core_clk),
      .mbist_mode(mbist_mode),
      .rd_en(depth_rd_en[t]),
      .rd_addr(depth_rd_addr[6*t+:6]),
      .rd_data(depth_rd_data[64*t+:64]),
      .wr_en(depth_wr_en[t]),
      .wr_addr(depth_wr_addr[6*t+:6]),
      .wr_data(depth_wr_data[64*t+:64]),
      .bist_rd_en(depth_bist_rd_en),
      .bist_wr_en(depth_bist_wr_en),
      .bist_addr(depth_bist_addr),
      .bist_wr_data(depth_bist_wr_data)
    );

    top_mbist_collar #(
      .ADDRESS_WIDTH(6)
    ) u_depth_collar (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .command_read(depth_read),
      .command_write(depth_write),
      .command_address(command_address[5:0]),
      .command_data(command_data),
      .bist_rd_en(depth_bist_rd_en),
      .bist_wr_en(depth_bist_wr_en),
      .bist_addr(depth_bist_addr),
      .bist_wr_data(depth_bist_wr_data),
      .rd_data(depth_rd_data[64*t+:64]),
      .mismatch(depth_mismatch[t])
    );

    vsb_stream_bank u_stream_bank (
      .clk(core_clk),
      .mbist_mode(mbist_mode),
      .rd_en(stream_rd_en[t]),
      .rd_addr(stream_rd_addr[7*t+:7]),
      .rd_data(stream_rd_data[64*t+:64]),
      .wr_en(stream_wr_en[t]),
      .wr_addr(stream_wr_addr[7*t+:7]),
      .wr_data(stream_wr_data[64*t+:64]),
      .wr_mask(stream_wr_mask[64*t+:64]),
      .bist_rd_en(stream_bist_rd_en),
      .bist_wr_en(stream_bist_wr_en),
      .bist_addr(stream_bist_addr),
      .bist_wr_data(stream_bist_wr_data)
    );

    top_mbist_collar #(
      .ADDRESS_WIDTH(7)
    ) u_stream_collar (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .command_read(stream_read),
      .command_write(stream_write),
      .command_address(command_address),
      .command_data(command_data),
      .bist_rd_en(stream_bist_rd_en),
      .bist_wr_en(stream_bist_wr_en),
      .bist_addr(stream_bist_addr),
      .bist_wr_data(stream_bist_wr_data),
      .rd_data(stream_rd_data[64*t+:64]),
      .mismatch(stream_mismatch[t])
    );
  end

  // memory test sequencer
  top_mbist u_mbist (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .mbist_mode(mbist_mode),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .depth_read(depth_read),
    .depth_write(depth_write),
    .stream_read(stream_read),
    .stream_write(stream_write),
    .command_address(command_address),
    .command_data(command_data),
    .depth_mismatch(depth_mismatch),
    .stream_mismatch(stream_mismatch)
  );

  // record assembly
  logic         rec_valid;
  logic         rec_ready;
  logic [127:0] rec_data;
  logic         rec_last;

  top_compressor u_compressor (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .batch_done(batch_done),
    .occ_mask(occ_mask),
    .drain_free(drain_free),
    .stream_rd_en(stream_rd_en),
    .stream_rd_addr(stream_rd_addr),
    .stream_rd_data(stream_rd_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .rec_last(rec_last)
  );

  // ring and bursts
  logic         beat_push;
  logic [127:0] beat_data;
  logic         beat_space;
  logic         hdr_push;
  logic [35:0]  hdr_addr;
  logic [3:0]   hdr_len;

  top_writer u_writer (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .ring_set(ring_set),
    .ring_base(ring_base),
    .ring_pages(ring_pages),
    .record_formed(record_formed),
    .beat_push(beat_push),
    .beat_data(beat_data),
    .beat_space(beat_space),
    .hdr_push(hdr_push),
    .hdr_addr(hdr_addr),
    .hdr_len(hdr_len)
  );

  // clock crossing
  logic         fabric_hdr_valid;
  logic [35:0]  fabric_hdr_addr;
  logic [3:0]   fabric_hdr_len;
  logic         fabric_hdr_take;
  logic         fabric_beat_valid;
  logic [127:0] fabric_beat_data;
  logic         fabric_beat_take;
  logic         fabric_burst_done;

  top_cdc_fifo u_cdc_fifo (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_reset_n),
    .scan_en(scan_en),
    .beat_push(beat_push),
    .beat_data(beat_data),
    .beat_space(beat_space),
    .hdr_push(hdr_push),
    .hdr_addr(hdr_addr),
    .hdr_len(hdr_len),
    .hdr_valid(fabric_hdr_valid),
    .hdr_addr_out(fabric_hdr_addr),
    .hdr_len_out(fabric_hdr_len),
    .hdr_take(fabric_hdr_take),
    .beat_valid(fabric_beat_valid),
    .beat_data_out(fabric_beat_data),
    .beat_take(fabric_beat_take),
    .burst_done(fabric_burst_done)
  );

  // axi master
  top_axi_master u_axi_master (
    .clk(fabric_clk),
    .rst_n(fabric_reset_n),
    .scan_en(scan_en),
    .hdr_valid(fabric_hdr_valid),
    .hdr_addr(fabric_hdr_addr),
    .hdr_len(fabric_hdr_len),
    .hdr_take(fabric_hdr_take),
    .beat_valid(fabric_beat_valid),
    .beat_data(fabric_beat_data),
    .beat_take(fabric_beat_take),
    .burst_done(fabric_burst_done),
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
    .status_axi_bresp(status_axi_bresp)
  );

  // top chains are stitched in layout
  assign scan_out = '0;

endmodule
