module tile_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_close,
  input  logic        in_visible,
  input  logic [5:0]  in_word,
  input  logic [5:0]  in_slot,
  output logic        stream_wr_en,
  output logic [6:0]  stream_wr_addr,
  output logic [63:0] stream_wr_data,
  output logic [63:0] stream_wr_mask,
  output logic        batch_done,
  output logic [63:0] occ_mask,
  input  logic        drain_free,
  output logic        drained
);

  logic [1:0][63:0] occupied;
  logic             fill_half;
  logic             drain_half;
  logic             closed;
  logic             first;
  logic [63:0]      slot_bit;

  assign first = !occupied[fill_half][in_word];
  assign slot_bit = 64'd1 << in_slot;

  // halves and batch end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_half <= 1'b0;
      drain_half <= 1'b0;
      closed <= 1'b0;
      batch_done <= 1'b0;
      drained <= 1'b0;
    end else begin
      fill_half <= fill_half ^ in_close;
      drain_half <= drain_half ^ drained;
      closed <= in_close;
      batch_done <= closed;
      drained <= drain_free;
    end
  end

  // occupancy flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (drained && drain_half == h[0])
          occupied[h] <= '0;
        else if (in_visible && fill_half == h[0])
          occupied[h][in_word] <= 1'b1;
      end
    end
  end

  // bank write
  logic write_clk;

  vsb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (in_visible),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_wr_en <= 1'b0;
      stream_wr_addr <= '0;
    end else begin
      stream_wr_en <= in_visible;
      if (in_visible)
        stream_wr_addr <= {fill_half, in_word};
    end
  end

  // the first write of a word in a batch writes the whole word, so that a
  // half is never cleared in the bank.
  always_ff @(posedge write_clk) begin
    stream_wr_data <= slot_bit;
    stream_wr_mask <= first ? '1 : slot_bit;
  end

  // oldest done half
  logic mask_clk;

  vsb_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (closed || drained || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!rst_n)
      occ_mask <= '0;
    else if (drained)
      occ_mask <= occupied[!drain_half];
    else
      occ_mask <= occupied[drain_half];
  end

endmodule
