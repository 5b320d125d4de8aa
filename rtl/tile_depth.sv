module tile_depth
  import vsb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_valid,
  input  logic [5:0]  read_word,
  output logic        depth_rd_en,
  output logic [5:0]  depth_rd_addr,
  input  logic [63:0] depth_rd_data,
  output logic        depth_wr_en,
  output logic [5:0]  depth_wr_addr,
  output logic [63:0] depth_wr_data,
  input  logic        clear,
  input  logic [15:0] clear_value,
  input  logic        in_test,
  input  logic        in_close,
  input  logic [5:0]  in_word,
  input  logic [5:0]  in_slot,
  input  logic [31:0] in_depth,
  input  logic [3:0]  in_covered,
  input  logic [3:0]  in_full,
  output logic        busy,
  output logic        out_close,
  output logic        out_visible,
  output logic [5:0]  out_word,
  output logic [5:0]  out_slot
);

  // bank read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_rd_en <= 1'b0;
      depth_rd_addr <= '0;
    end else begin
      depth_rd_en <= read_valid;
      if (read_valid)
        depth_rd_addr <= read_word;
    end
  end

  // clear level and bin valid flags
  logic        clear_clk;
  logic [15:0] clear_level;
  logic [63:0] bin_valid;
  logic        write;

  vsb_clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (!rst_n)
      clear_level <= DEPTH_RESET;
    else
      clear_level <= clear_value;
  end

  // stage C registers
  logic        c_test;
  logic        c_close;
  logic        c_clk;
  logic [5:0]  c_word;
  logic [5:0]  c_slot;
  logic [15:0] c_depth_min;
  logic [15:0] c_depth_max;
  logic [3:0]  c_covered;
  logic [3:0]  c_full;
  logic        c_bin_valid;
  logic [63:0] c_bank_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_test <= 1'b0;
      c_close <= 1'b0;
    end else begin
      c_test <= in_test;
      c_close <= in_close;
    end
  end

  vsb_clock_gate u_c_gate (
    .clk         (clk),
    .enable      (in_test),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  // the valid flag is read a stage early and set a cycle after the write
  // leaves C. a write that this read misses is still in the history below
  // when the test reaches C.
  always_ff @(posedge c_clk) begin
    c_word <= in_word;
    c_slot <= in_slot;
    c_depth_min <= in_depth[ZMIN_LSB +: 16];
    c_depth_max <= in_depth[ZMAX_LSB +: 16];
    c_covered <= in_covered;
    c_full <= in_full;
    c_bin_valid <= bin_valid[in_word];
    c_bank_word <= depth_rd_data;
  end

  assign busy = c_test;

  // write history
  // the bank word misses the writes of the last three cycles, so the newest
  // of them to the same bin stands in for it.
  logic        older_valid;
  logic [5:0]  older_word;
  logic [63:0] older_data;
  logic        oldest_valid;
  logic [5:0]  oldest_word;
  logic [63:0] oldest_data;
  logic        write_clk;
  logic        older_clk;
  logic        oldest_clk;

  vsb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  vsb_clock_gate u_older_gate (
    .clk         (clk),
    .enable      (depth_wr_en),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  vsb_clock_gate u_oldest_gate (
    .clk         (clk),
    .enable      (older_valid),
    .test_enable (scan_en),
    .gated_clk   (oldest_clk)
  );

  // compare and update
  logic [63:0] stored;
  logic [63:0] updated;
  logic [3:0]  seen;
  logic [3:0]  lower;

  always_comb begin
    if (depth_wr_en && depth_wr_addr == c_word)
      stored = depth_wr_data;
    else if (older_valid && older_word == c_word)
      stored = older_data;
    else if (oldest_valid && oldest_word == c_word)
      stored = oldest_data;
    else if (c_bin_valid)
      stored = c_bank_word;
    else
      stored = {4{clear_level}};
    for (int b = 0; b < 4; b++) begin
      seen[b] = c_covered[b] && stored[16*b +: 16] >= c_depth_min;
      lower[b] = c_full[b] && c_depth_max < stored[16*b +: 16];
      updated[16*b +: 16] = lower[b] ? c_depth_max : stored[16*b +: 16];
    end
    write = c_test && lower != 4'b0000;
  end

  assign out_close = c_close;
  assign out_visible = c_test && seen != 4'b0000;
  assign out_word = c_word;
  assign out_slot = c_slot;

  // bank write and history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_wr_en <= 1'b0;
      depth_wr_addr <= '0;
      older_valid <= 1'b0;
      oldest_valid <= 1'b0;
      bin_valid <= '0;
    end else begin
      depth_wr_en <= write;
      if (write)
        depth_wr_addr <= c_word;
      older_valid <= depth_wr_en;
      oldest_valid <= older_valid;
      if (clear)
        bin_valid <= '0;
      else if (depth_wr_en)
        bin_valid[depth_wr_addr] <= 1'b1;
    end
  end

  always_ff @(posedge write_clk)
    depth_wr_data <= updated;

  always_ff @(posedge older_clk) begin
    older_word <= depth_wr_addr;
    older_data <= depth_wr_data;
  end

  always_ff @(posedge oldest_clk) begin
    oldest_word <= older_word;
    oldest_data <= older_data;
  end

endmodule
