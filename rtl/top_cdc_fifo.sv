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
  logic [HEADER_BITS-1:0] header_write;
  logic [HEADER_BITS-1:0] header_write_next;
  logic [HEADER_BITS-1:0] header_write_gray;
  logic [HEADER_BITS-1:0] header_done_core_gray;
  logic [HEADER_BITS-1:0] header_done_core;
  logic [HEADER_BITS-1:0] header_free;
  logic [BEAT_BITS-1:0]   beat_free;
  logic [BEAT_BITS-1:0]   free_step;
  logic [3:0]             free_len;
  logic [BEAT_BITS-1:0]   beats_used_next;
  logic [HEADER_BITS-1:0] headers_used_next;

  logic                   core_running;
  logic                   fabric_clear;
  logic [HEADER_BITS-1:0] header_write_fabric_gray;
  logic [HEADER_BITS-1:0] header_write_fabric;
  logic [HEADER_BITS-1:0] header_read;
  logic [HEADER_BITS-1:0] header_done;
  logic [HEADER_BITS-1:0] header_done_next;
  logic [HEADER_BITS-1:0] header_done_gray;
  logic [BEAT_BITS-1:0]   beat_read;
  logic [BEAT_BITS-1:0]   beat_reserve;
  logic [BEAT_BITS-1:0]   beat_done;
  logic [3:0]             done_len;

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
  // only the header pointer crosses, because it moves by one a burst where
  // a beat pointer would jump by a whole burst and have to cross in steps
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

  // fabric commit pointer into the core domain
  vsb_sync #(.WIDTH(HEADER_BITS)) u_header_done_sync (
    .clk   (core_clk),
    .rst_n (!core_clear),
    .d     (header_done_gray),
    .q     (header_done_core_gray)
  );

  always_comb begin
    header_done_core[HEADER_BITS-1] = header_done_core_gray[HEADER_BITS-1];
    for (int i = HEADER_BITS - 2; i >= 0; i--)
      header_done_core[i] = header_done_core[i+1] ^ header_done_core_gray[i];
  end

  // free the beats of each written burst, one burst a cycle
  // this copy of the fabric's commit keeps walking through a core reset
  assign free_len = header_words[header_free[HEADER_BITS-2:0]][3:0];
  assign free_step = header_free != header_done_core ? BEAT_BITS'(free_len) + 1'b1 : '0;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      header_free <= '0;
      beat_free <= '0;
    end else if (header_free != header_done_core) begin
      header_free <= header_free + 1'b1;
      beat_free <= beat_free + free_step;
    end
  end

  // space for one beat
  // a beat needs room for two headers, its own and the one that the writer
  // may push in the same cycle for the burst before it
  assign beats_used_next = beat_write_next - beat_free - free_step;
  assign headers_used_next = header_write_next - header_free;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      beat_space <= 1'b0;
    else
      beat_space <= beats_used_next < BEAT_BITS'(FIFO_BEATS) && headers_used_next < HEADER_BITS'(FIFO_BURSTS - 1);
  end

  // core write pointer into the fabric domain
  vsb_sync #(.WIDTH(HEADER_BITS)) u_header_write_sync (
    .clk   (fabric_clk),
    .rst_n (!fabric_clear),
    .d     (header_write_gray),
    .q     (header_write_fabric_gray)
  );

  always_comb begin
    header_write_fabric[HEADER_BITS-1] = header_write_fabric_gray[HEADER_BITS-1];
    for (int i = HEADER_BITS - 2; i >= 0; i--)
      header_write_fabric[i] = header_write_fabric[i+1] ^ header_write_fabric_gray[i];
  end

  // fabric read side
  // a visible header has every beat of its burst in storage, so a taken
  // header reserves its beats for reading
  assign hdr_addr_out = header_words[header_read[HEADER_BITS-2:0]][39:4];
  assign hdr_len_out = header_words[header_read[HEADER_BITS-2:0]][3:0];
  assign hdr_valid = header_read != header_write_fabric;
  assign beat_data_out = beat_words[beat_read[BEAT_BITS-2:0]];
  assign beat_valid = beat_read != beat_reserve;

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

endmodule
