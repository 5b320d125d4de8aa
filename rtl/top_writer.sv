module top_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [127:0] rec_data,
  input  logic         rec_last,

  input  logic         ring_set,
  input  logic [27:0]  ring_base,
  input  logic [20:0]  ring_pages,
  output logic         record_formed,

  output logic         beat_push,
  output logic [127:0] beat_data,
  input  logic         beat_space,
  output logic         hdr_push,
  output logic [35:0]  hdr_addr,
  output logic [3:0]   hdr_len
);

  logic        ring_valid;
  logic        ring_clk;
  logic [27:0] ring_first;
  logic [20:0] ring_size;
  logic        page_clk;
  logic        page_step;
  logic        page_is_last;
  logic [27:0] page;
  logic [20:0] pages_left;
  logic [7:0]  page_beat;
  logic        start_clk;
  logic        burst_end;
  logic [3:0]  burst_count;
  logic        record_end;

  // ring registers
  vsb_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_set),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring_first <= ring_base;
    ring_size <= ring_pages;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ring_valid <= 1'b0;
    else if (ring_set)
      ring_valid <= 1'b1;
  end

  // beat hand-off
  // without a ring every beat is taken and dropped
  assign rec_ready = !ring_valid || beat_space;
  assign beat_push = rec_valid && ring_valid && beat_space;
  assign beat_data = rec_data;

  // write pointer
  assign page_step = beat_push && page_beat == 8'hff;
  assign page_is_last = pages_left == 21'd1;

  vsb_clock_gate u_page_gate (
    .clk         (clk),
    .enable      (ring_set || page_step),
    .test_enable (scan_en),
    .gated_clk   (page_clk)
  );

  always_ff @(posedge page_clk) begin
    if (ring_set) begin
      page <= ring_base;
      pages_left <= ring_pages;
    end else if (page_is_last) begin
      page <= ring_first;
      pages_left <= ring_size;
    end else begin
      page <= page + 1'b1;
      pages_left <= pages_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_set)
      page_beat <= '0;
    else if (beat_push)
      page_beat <= page_beat + 1'b1;
  end

  // bursts
  // a burst ends at its sixteenth beat, at a 4 KB boundary (the ring's end is
  // one) or with the record
  assign burst_end = rec_last || burst_count == 4'd15 || page_beat == 8'hff;

  vsb_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (beat_push && burst_count == 4'd0),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk)
    hdr_addr <= {page, page_beat};

  always_ff @(posedge clk) begin
    if (!rst_n || ring_set)
      burst_count <= '0;
    else if (beat_push)
      burst_count <= burst_end ? 4'd0 : burst_count + 1'b1;
  end

  // header one cycle after the burst's last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_push <= 1'b0;
      record_formed <= 1'b0;
    end else begin
      hdr_push <= beat_push && burst_end;
      record_formed <= hdr_push && record_end || rec_valid && !ring_valid && rec_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_push && burst_end) begin
      hdr_len <= burst_count;
      record_end <= rec_last;
    end
  end

endmodule
