module top_cdc_fifo
  import vsb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         scan_en,

  input  logic         beat_push,
  input  logic [127:0] beat_data,
  output logic         beat_space,
  input  logic         hdr_push,
  input  logic [35:0]  hdr_addr,
  input  logic [3:0]   hdr_len,

  output logic         hdr_valid,
  output logic [35:0]  hdr_addr_out,
  output logic [3:0]   hdr_len_out,
  input  logic         hdr_take,
  output logic         beat_valid,
  output logic [127:0] beat_data_out,
  input  logic         beat_take,
  input  logic         burst_done
);

  localparam int BEAT_BITS = $clog2(FIFO_BEATS) + 1;
  localparam int HEADER_BITS = $clog2(FIFO_BURSTS) + 1;

  logic                   fabric_running;
  logic                   core_clear;
  logic [BEAT_BITS-1:0]   beat_write;
  logic [BEAT_BITS-1:0]   beat_write_next;
  logic [BEAT_BITS-1:0]   beat_commit;
  logic [BEAT_BITS-1:0]   beat_publish;
  logic [BEAT_BITS-1:0]   beat_publish_step;
  logic [BEAT_BITS-1:0]   beat_publish_gray;
  logic [HEADER_BITS-1:0] header_write;
  logic [HEADER_BITS-1:0] header_write_next;
  logic [HEADER_BITS-1:0] header_write_gray;
  logic [BEAT_BITS-1:0]   beat_release_core_gray;
  logic [BEAT_BITS-1:0]   beat_release_core;
  logic [HEADER_BITS-1:0] header_done_core_gray;
  logic [HEADER_BITS-1:0] header_done_core;
  logic [BEAT_BITS-1:0]   beats_used_next;
  logic [HEADER_BITS-1:0] headers_used_next;

  logic                   core_running;
  logic                   fabric_clear;
  logic [BEAT_BITS-1:0]   beat_publish_fabric_gray;
  logic [BEAT_BITS-1:0]   beat_publish_fabric;
  logic [HEADER_BITS-1:0] header_write_fabric_gray;
  logic [HEADER_BITS-1:0] header_write_fabric;
  logic [HEADER_BITS-1:0] header_read;
  logic [HEADER_BITS-1:0] header_done;
  logic [HEADER_BITS-1:0] header_done_next;
  logic [HEADER_BITS-1:0] header_done_gray;
  logic [BEAT_BITS-1:0]   beat_read;
  logic [BEAT_BITS-1:0]   beat_reserve;
  logic [BEAT_BITS-1:0]   beats_ready;
  logic [BEAT_BITS-1:0]   beat_done;
  logic [3:0]             done_len;
  logic [BEAT_BITS-1:0]   beat_release;
  logic [BEAT_BITS-1:0]   beat_release_step;
  logic [BEAT_BITS-1:0]   beat_release_gray;

  logic [127:0]           beat_words [FIFO_BEATS];
  logic [39:0]            header_words [FIFO_BURSTS];

  // beat storage
  for (genvar i = 0; i < FIFO_BEATS; i++) begin : g_beat
    logic         gated_clk;
    logic [127:0] word;

    vsb_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (beat_push && beat_write[BEAT_BITS-2:0] == i),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk)
      word <= beat_data;

    assign beat_words[i] = word;
  end

  // header storage
  for (genvar i = 0; i < FIFO_BURSTS; i++) begin : g_header
    logic        gated_clk;
    logic [39:0] word;

    vsb_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (hdr_push && header_write[HEADER_BITS-2:0] == i),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk)
      word <= {hdr_addr, hdr_len};

    assign header_words[i] = word;
  end

  // reset state of the other side, kept through this side's own reset
  vsb_sync u_fabric_state_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (fabric_rst_n),
    .q     (fabric_running)
  );

  vsb_sync u_core_state_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // pointers are cleared only while both sides are in reset
  assign core_clear = !core_rst_n && !fabric_running;
  assign fabric_clear = !fabric_rst_n && !core_running;

  // core write pointers
  assign beat_write_next = beat_write + BEAT_BITS'(beat_push);
  assign header_write_next = header_write + HEADER_BITS'(hdr_push);

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      beat_write <= '0;
      beat_commit <= '0;
      header_write <= '0;
      header_write_gray <= '0;
    end else if (!core_rst_n) begin
      beat_write <= beat_commit;
    end else begin
      beat_write <= beat_write_next;
      header_write <= header_write_next;
      header_write_gray <= header_write_next ^ (header_write_next >> 1);
      if (hdr_push)
        beat_commit <= beat_write;
    end
  end

  // the committed beat pointer jumps by a whole burst, so its published copy
  // steps by one a cycle to keep the Gray code to one bit
  // it keeps stepping through a core reset to let committed bursts reach the
  // fabric side
  assign beat_publish_step = beat_publish + 1'b1;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      beat_publish <= '0;
      beat_publish_gray <= '0;
    end else if (beat_publish != beat_commit) begin
      beat_publish <= beat_publish_step;
      beat_publish_gray <= beat_publish_step ^ (beat_publish_step >> 1);
    end
  end

  // fabric read pointers into the core domain
  vsb_sync #(.WIDTH(BEAT_BITS)) u_beat_release_sync (
    .clk   (core_clk),
    .rst_n (!core_clear),
    .d     (beat_release_gray),
    .q     (beat_release_core_gray)
  );

  vsb_sync #(.WIDTH(HEADER_BITS)) u_header_done_sync (
    .clk   (core_clk),
    .rst_n (!core_clear),
    .d     (header_done_gray),
    .q     (header_done_core_gray)
  );

  always_comb begin
    beat_release_core[BEAT_BITS-1] = beat_release_core_gray[BEAT_BITS-1];
    for (int i = BEAT_BITS - 2; i >= 0; i--)
      beat_release_core[i] = beat_release_core[i+1] ^ beat_release_core_gray[i];
    header_done_core[HEADER_BITS-1] = header_done_core_gray[HEADER_BITS-1];
    for (int i = HEADER_BITS - 2; i >= 0; i--)
      header_done_core[i] = header_done_core[i+1] ^ header_done_core_gray[i];
  end

  // space for one beat
  // a beat needs room for two headers, its own and the one that the writer
  // may push in the same cycle for the burst before it
  assign beats_used_next = beat_write_next - beat_release_core;
  assign headers_used_next = header_write_next - header_done_core;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      beat_space <= 1'b0;
    else
      beat_space <= beats_used_next < BEAT_BITS'(FIFO_BEATS) && headers_used_next < HEADER_BITS'(FIFO_BURSTS - 1);
  end

  // core write pointers into the fabric domain
  vsb_sync #(.WIDTH(BEAT_BITS)) u_beat_publish_sync (
    .clk   (fabric_clk),
    .rst_n (!fabric_clear),
    .d     (beat_publish_gray),
    .q     (beat_publish_fabric_gray)
  );

  vsb_sync #(.WIDTH(HEADER_BITS)) u_header_write_sync (
    .clk   (fabric_clk),
    .rst_n (!fabric_clear),
    .d     (header_write_gray),
    .q     (header_write_fabric_gray)
  );

  always_comb begin
    beat_publish_fabric[BEAT_BITS-1] = beat_publish_fabric_gray[BEAT_BITS-1];
    for (int i = BEAT_BITS - 2; i >= 0; i--)
      beat_publish_fabric[i] = beat_publish_fabric[i+1] ^ beat_publish_fabric_gray[i];
    header_write_fabric[HEADER_BITS-1] = header_write_fabric_gray[HEADER_BITS-1];
    for (int i = HEADER_BITS - 2; i >= 0; i--)
      header_write_fabric[i] = header_write_fabric[i+1] ^ header_write_fabric_gray[i];
  end

  // fabric read side
  // a header is offered only once every beat of its burst is visible
  assign hdr_addr_out = header_words[header_read[HEADER_BITS-2:0]][39:4];
  assign hdr_len_out = header_words[header_read[HEADER_BITS-2:0]][3:0];
  assign beats_ready = beat_publish_fabric - beat_reserve;
  assign hdr_valid = header_read != header_write_fabric && beats_ready > BEAT_BITS'(hdr_len_out);
  assign beat_data_out = beat_words[beat_read[BEAT_BITS-2:0]];
  assign beat_valid = beat_read != beat_publish_fabric;

  always_ff @(posedge fabric_clk) begin
    if (fabric_clear) begin
      header_read <= '0;
      beat_read <= '0;
      beat_reserve <= '0;
    end else if (!fabric_rst_n) begin
      header_read <= header_done;
      beat_read <= beat_done;
      beat_reserve <= beat_done;
    end else begin
      if (hdr_take) begin
        header_read <= header_read + 1'b1;
        beat_reserve <= beat_reserve + BEAT_BITS'(hdr_len_out) + 1'b1;
      end
      if (beat_take)
        beat_read <= beat_read + 1'b1;
    end
  end

  // fabric commit on the last beat of a burst
  assign done_len = header_words[header_done[HEADER_BITS-2:0]][3:0];
  assign header_done_next = header_done + 1'b1;

  always_ff @(posedge fabric_clk) begin
    if (fabric_clear) begin
      header_done <= '0;
      header_done_gray <= '0;
      beat_done <= '0;
    end else if (burst_done) begin
      header_done <= header_done_next;
      header_done_gray <= header_done_next ^ (header_done_next >> 1);
      beat_done <= beat_done + BEAT_BITS'(done_len) + 1'b1;
    end
  end

  assign beat_release_step = beat_release + 1'b1;

  always_ff @(posedge fabric_clk) begin
    if (fabric_clear) begin
      beat_release <= '0;
      beat_release_gray <= '0;
    end else if (beat_release != beat_done) begin
      beat_release <= beat_release_step;
      beat_release_gray <= beat_release_step ^ (beat_release_step >> 1);
    end
  end

endmodule
