module vsb_tile
  import vsb_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic [2:0]             tile_id,
  input  logic                   bcast_valid,
  input  logic [BCAST_WIDTH-1:0] bcast_data,
  output logic                   bcast_credit,
  output logic                   depth_rd_en,
  output logic [5:0]             depth_rd_addr,
  input  logic [63:0]            depth_rd_data,
  output logic                   depth_wr_en,
  output logic [5:0]             depth_wr_addr,
  output logic [63:0]            depth_wr_data,
  output logic                   stream_wr_en,
  output logic [6:0]             stream_wr_addr,
  output logic [63:0]            stream_wr_data,
  output logic [63:0]            stream_wr_mask,
  output logic                   batch_done,
  output logic [63:0]            occ_mask,
  input  logic                   drain_free,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out
);

  // reset and tile number are registered at the edge like every other input,
  // so the reset tree inside the tile starts from a local flop.
  logic       rst_n;
  logic [2:0] tile_number;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
    tile_number <= tile_id;
  end

  // scan chains are stitched in layout
  assign scan_out = '0;

  // queue
  logic                   head_valid;
  logic [BCAST_WIDTH-1:0] head_data;
  logic                   pop;

  tile_prim_queue u_queue (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (bcast_valid),
    .write_data  (bcast_data),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .pop         (pop),
    .credit      (bcast_credit)
  );

  // walker
  logic         drained;
  logic         coverage_busy;
  logic         depth_busy;
  logic         clear;
  logic [15:0]  clear_value;
  logic         emit_test;
  logic         emit_close;
  logic [5:0]   emit_word;
  logic [5:0]   emit_slot;
  logic [31:0]  emit_depth;
  logic [509:0] emit_columns;
  logic [2:0]   emit_a_sign;
  logic [47:0]  emit_b;
  logic [53:0]  emit_b3;

  tile_walker u_walker (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .tile_id       (tile_number),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .pop           (pop),
    .drain_free    (drained),
    .coverage_busy (coverage_busy),
    .depth_busy    (depth_busy),
    .clear         (clear),
    .clear_value   (clear_value),
    .emit_test     (emit_test),
    .emit_close    (emit_close),
    .emit_word     (emit_word),
    .emit_slot     (emit_slot),
    .emit_depth    (emit_depth),
    .emit_columns  (emit_columns),
    .emit_a_sign   (emit_a_sign),
    .emit_b        (emit_b),
    .emit_b3       (emit_b3)
  );

  // coverage
  logic        covered_test;
  logic        covered_close;
  logic [5:0]  covered_word;
  logic [5:0]  covered_slot;
  logic [31:0] covered_depth;
  logic [3:0]  covered_blocks;
  logic [3:0]  full_blocks;

  tile_coverage u_coverage (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_test     (emit_test),
    .in_close    (emit_close),
    .in_word     (emit_word),
    .in_slot     (emit_slot),
    .in_depth    (emit_depth),
    .in_columns  (emit_columns),
    .in_a_sign   (emit_a_sign),
    .in_b        (emit_b),
    .in_b3       (emit_b3),
    .busy        (coverage_busy),
    .out_test    (covered_test),
    .out_close   (covered_close),
    .out_word    (covered_word),
    .out_slot    (covered_slot),
    .out_depth   (covered_depth),
    .out_covered (covered_blocks),
    .out_full    (full_blocks)
  );

  // depth
  logic       result_close;
  logic       result_visible;
  logic [5:0] result_word;
  logic [5:0] result_slot;

  tile_depth u_depth (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_valid    (emit_test),
    .read_word     (emit_word),
    .depth_rd_en   (depth_rd_en),
    .depth_rd_addr (depth_rd_addr),
    .depth_rd_data (depth_rd_data),
    .depth_wr_en   (depth_wr_en),
    .depth_wr_addr (depth_wr_addr),
    .depth_wr_data (depth_wr_data),
    .clear         (clear),
    .clear_value   (clear_value),
    .in_test       (covered_test),
    .in_close      (covered_close),
    .in_word       (covered_word),
    .in_slot       (covered_slot),
    .in_depth      (covered_depth),
    .in_covered    (covered_blocks),
    .in_full       (full_blocks),
    .busy          (depth_busy),
    .out_close     (result_close),
    .out_visible   (result_visible),
    .out_word      (result_word),
    .out_slot      (result_slot)
  );

  // stream
  tile_stream u_stream (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_close       (result_close),
    .in_visible     (result_visible),
    .in_word        (result_word),
    .in_slot        (result_slot),
    .stream_wr_en   (stream_wr_en),
    .stream_wr_addr (stream_wr_addr),
    .stream_wr_data (stream_wr_data),
    .stream_wr_mask (stream_wr_mask),
    .batch_done     (batch_done),
    .occ_mask       (occ_mask),
    .drain_free     (drain_free),
    .drained        (drained)
  );

endmodule
