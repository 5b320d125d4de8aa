module tile_walker
  import vsb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [2:0]             tile_id,
  input  logic                   head_valid,
  input  logic [BCAST_WIDTH-1:0] head_data,
  output logic                   pop,
  input  logic                   drain_free,
  input  logic                   coverage_busy,
  input  logic                   depth_busy,
  output logic                   clear,
  output logic [15:0]            clear_value,
  output logic                   emit_test,
  output logic                   emit_close,
  output logic [5:0]             emit_word,
  output logic [5:0]             emit_slot,
  output logic [31:0]            emit_depth,
  output logic [509:0]           emit_columns,
  output logic [2:0]             emit_a_sign,
  output logic [47:0]            emit_b,
  output logic [53:0]            emit_b3
);

  localparam int PAYLOAD_LSB = 9;
  localparam int A_LSB [3] = '{EDGE0_A_LSB, EDGE1_A_LSB, EDGE2_A_LSB};
  localparam int B_LSB [3] = '{EDGE0_B_LSB, EDGE1_B_LSB, EDGE2_B_LSB};
  localparam int C_LSB [3] = '{EDGE0_C_LSB, EDGE1_C_LSB, EDGE2_C_LSB};

  typedef struct packed {
    logic       found;
    logic [3:0] offset;
    logic [2:0] start;
    logic [3:0] shift;
    logic [5:0] x;
    logic [5:0] y;
  } row_t;

  // bit j set when distance is at least j
  function automatic logic [8:0] reach(input logic [6:0] distance);
    logic [8:0] result;
    for (int j = 0; j <= 8; j++)
      result[j] = !distance[6] && distance >= 7'(j);
    return result;
  endfunction

  // first row at or below row y that holds a bin of this tile. start is the
  // x offset from x min of the tile's first bin in row y, and a row further
  // down by offset begins offset * width bins later in n. columns[k] is set
  // when x min + k lies in the box, and rows[j] when y + j does.
  function automatic row_t find_row(
    input logic [2:0] start,
    input logic [2:0] width_low,
    input logic [7:0] columns,
    input logic [8:0] rows,
    input logic [5:0] x_min,
    input logic [5:0] y,
    input logic       skip_first
  );
    row_t       result;
    logic [7:0] turned;
    logic [8:0] hit;
    logic [8:0] lowest;
    logic       seen;
    logic [2:0] column;

    // columns seen from start
    for (int v = 0; v < 8; v++)
      turned[v] = columns[start - 3'(v)];
    for (int offset = 0; offset <= 8; offset++)
      hit[offset] = (skip_first ? offset != 0 : offset != 8) && rows[offset] && turned[3'(offset) * width_low];

    seen = 1'b0;
    for (int offset = 0; offset <= 8; offset++) begin
      lowest[offset] = hit[offset] && !seen;
      seen = seen || hit[offset];
    end

    result = '0;
    result.found = seen;
    for (int offset = 0; offset <= 8; offset++) begin
      column = start - 3'(offset) * width_low;
      if (lowest[offset]) begin
        result.offset = result.offset | 4'(offset);
        result.start = result.start | column;
        result.shift = result.shift | ({1'b0, column} - {1'b0, start});
        result.x = result.x | (x_min + 6'(column));
        result.y = result.y | (y + 6'(offset));
      end
    end
    return result;
  endfunction

  // queue head fields
  logic [PAYLOAD_WIDTH-1:0] head_payload;
  logic [1:0]               head_op;
  logic                     head_close;
  logic [5:0]               head_x_min;
  logic [5:0]               head_x_max;
  logic [5:0]               head_y_min;
  logic [5:0]               head_y_max;

  assign head_payload = head_data[BCAST_WIDTH-1:PAYLOAD_LSB];
  assign head_op = head_data[1:0];
  assign head_close = head_data[2];
  assign head_x_min = head_payload[BOX_XMIN_LSB +: 6];
  assign head_x_max = head_payload[BOX_XMAX_LSB +: 6];
  assign head_y_min = head_payload[BOX_YMIN_LSB +: 6];
  assign head_y_max = head_payload[BOX_YMAX_LSB +: 6];

  // screen
  logic [6:0] screen_width;
  logic [6:0] screen_height;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      screen_width <= '0;
      screen_height <= '0;
    end else if (pop && head_op == OP_SCREEN) begin
      screen_width <= head_payload[6:0];
      screen_height <= head_payload[14:8];
    end
  end

  // clamp and first bin of the head
  // columns and rows are compared as distances from the box corner, so the
  // clamp does not stand in front of the row lookup.
  logic [8:0] head_columns;
  logic [8:0] head_rows;
  logic [5:0] head_x_last;
  logic [5:0] head_y_last;
  logic [2:0] head_residue;
  row_t       head_row;
  logic       head_droppable;

  always_comb begin
    head_columns = reach(screen_width - 7'd1 - {1'b0, head_x_min}) & reach({1'b0, head_x_max} - {1'b0, head_x_min});
    head_rows = reach(screen_height - 7'd1 - {1'b0, head_y_min}) & reach({1'b0, head_y_max} - {1'b0, head_y_min});
    head_x_last = {1'b0, head_x_max} < screen_width ? head_x_max : 6'(screen_width - 7'd1);
    head_y_last = {1'b0, head_y_max} < screen_height ? head_y_max : 6'(screen_height - 7'd1);
    head_residue = 3'(head_y_min[2:0] * screen_width[2:0]) + head_x_min[2:0];
    head_row = find_row(tile_id - head_residue, screen_width[2:0], head_columns[7:0], head_rows, head_x_min, head_y_min, 1'b0);
    head_droppable = head_op == OP_PRIM && !head_row.found && !head_close;
  end

  // stage P
  logic         p_valid;
  logic         p_free;
  logic         p_take;
  logic         p_clk;
  logic [1:0]   p_op;
  logic         p_close;
  logic [5:0]   p_slot;
  logic [191:0] p_edges;
  logic [31:0]  p_depth;
  logic         p_has_bin;
  logic [5:0]   p_x_min;
  logic [5:0]   p_x_last;
  logic [5:0]   p_y_last;
  logic [7:0]   p_columns;
  logic [5:0]   p_bin_x;
  logic [5:0]   p_bin_y;
  logic [2:0]   p_start;

  assign pop = head_valid && (p_free || head_droppable);
  assign p_take = head_valid && p_free;

  always_ff @(posedge clk) begin
    if (!rst_n)
      p_valid <= 1'b0;
    else if (p_free)
      p_valid <= head_valid && !head_droppable;
  end

  vsb_clock_gate u_p_gate (
    .clk         (clk),
    .enable      (p_take),
    .test_enable (scan_en),
    .gated_clk   (p_clk)
  );

  always_ff @(posedge p_clk) begin
    p_op <= head_op;
    p_close <= head_close;
    p_slot <= head_data[8:3];
    p_edges <= head_payload[EDGE0_A_LSB+15:EDGE2_C_LSB];
    p_depth <= head_payload[31:0];
    p_has_bin <= head_row.found;
    p_x_min <= head_x_min;
    p_x_last <= head_x_last;
    p_y_last <= head_y_last;
    p_columns <= head_columns[7:0];
    p_bin_x <= head_row.x;
    p_bin_y <= head_row.y;
    p_start <= head_row.start;
  end

  // next row and row end of the first bin
  row_t       p_row;
  logic       p_row_more;

  always_comb begin
    p_row = find_row(p_start, screen_width[2:0], p_columns, reach({1'b0, p_y_last - p_bin_y}), p_x_min, p_bin_y, 1'b1);
    p_row_more = ({1'b0, p_bin_x} + 7'd8) <= {1'b0, p_x_last};
  end

  // stage W state
  logic       w_valid;
  logic       w_close_pending;
  logic [5:0] w_slot;
  logic [31:0] w_depth;
  logic [6:0] w_width;
  logic [5:0] w_x_min;
  logic [5:0] w_x_last;
  logic [5:0] w_y_last;
  logic [7:0] w_columns;
  logic [5:0] w_bin_x;
  logic [5:0] w_bin_y;
  logic       w_row_more;
  logic       w_next_found;
  logic [5:0] w_next_x;
  logic [5:0] w_next_y;
  logic [3:0] w_next_offset;
  logic [2:0] w_next_start;
  logic [3:0] w_next_shift;

  // stage control
  logic [1:0] free_halves;
  logic       free_ok;
  logic       w_last;
  logic       w_emit;
  logic       w_done;
  logic       w_advance;
  logic       w_row_step;
  logic       w_accept;
  logic       w_reload;
  logic       w_load;
  logic       p_binned;
  logic       p_marker;
  logic       p_clear;
  logic       pipe_empty;
  logic       merge;
  logic       bubble;

  always_comb begin
    free_ok = free_halves != 2'd0;
    w_last = !w_row_more && !w_next_found;
    w_emit = w_valid && free_ok;
    w_done = w_emit && w_last;
    w_advance = w_emit && !w_last;
    w_row_step = w_advance && !w_row_more;
    w_accept = !w_valid || w_done;
    w_reload = !w_valid || w_last;

    p_binned = p_op == OP_PRIM && p_has_bin;
    p_marker = p_op == OP_CLOSE || (p_close && !p_binned);
    p_clear = p_op == OP_CLEAR;
    pipe_empty = !w_valid && !coverage_busy && !depth_busy;

    w_load = p_valid && p_binned && w_accept;
    merge = p_valid && p_marker && !p_clear && w_valid && !w_close_pending;
    bubble = p_valid && p_marker && !w_valid && free_ok && (!p_clear || pipe_empty);
    clear = p_valid && p_clear && pipe_empty && (!p_close || free_ok);
    p_free = !p_valid || w_load || merge || bubble || clear || (!p_binned && !p_marker && !p_clear);

    emit_test = w_emit;
    emit_close = (w_done && (w_close_pending || merge)) || bubble;
  end

  assign clear_value = p_depth[15:0];

  // a close is merged into the primitive in W when it can be, so that a
  // closing primitive with no bin here costs no cycle. each close takes one
  // of the two stream bank halves until the drain frees it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_close_pending <= 1'b0;
      free_halves <= 2'd2;
    end else begin
      w_valid <= w_load || (w_valid && !w_done);
      if (w_load)
        w_close_pending <= p_close;
      else if (w_done)
        w_close_pending <= 1'b0;
      else if (merge)
        w_close_pending <= 1'b1;
      free_halves <= free_halves - 2'(emit_close) + 2'(drain_free);
    end
  end

  // per-primitive registers
  logic prim_clk;
  logic step_clk;
  logic row_clk;

  vsb_clock_gate u_prim_gate (
    .clk         (clk),
    .enable      (w_load),
    .test_enable (scan_en),
    .gated_clk   (prim_clk)
  );

  vsb_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (w_load || w_advance),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  vsb_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (w_load || w_row_step),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge prim_clk) begin
    w_slot <= p_slot;
    w_depth <= p_depth;
    w_width <= screen_width;
    w_x_min <= p_x_min;
    w_x_last <= p_x_last;
    w_y_last <= p_y_last;
    w_columns <= p_columns;
  end

  // walk
  row_t w_row;

  assign w_row = find_row(w_next_start, w_width[2:0], w_columns, reach({1'b0, w_y_last - w_next_y}), w_x_min, w_next_y, 1'b1);

  // the step and row registers tick only on a load or a step, so the choice
  // between the two is made from W's own state and not from the late load.
  always_ff @(posedge step_clk) begin
    if (w_reload) begin
      w_bin_x <= p_bin_x;
      w_bin_y <= p_bin_y;
      w_row_more <= p_row_more;
    end else if (w_row_more) begin
      w_bin_x <= w_bin_x + 6'd8;
      w_row_more <= ({1'b0, w_bin_x} + 7'd16) <= {1'b0, w_x_last};
    end else begin
      w_bin_x <= w_next_x;
      w_bin_y <= w_next_y;
      w_row_more <= ({1'b0, w_next_x} + 7'd8) <= {1'b0, w_x_last};
    end
  end

  always_ff @(posedge row_clk) begin
    if (w_reload) begin
      w_next_found <= p_row.found;
      w_next_x <= p_row.x;
      w_next_y <= p_row.y;
      w_next_offset <= p_row.offset;
      w_next_start <= p_row.start;
      w_next_shift <= p_row.shift;
    end else begin
      w_next_found <= w_row.found;
      w_next_x <= w_row.x;
      w_next_y <= w_row.y;
      w_next_offset <= w_row.offset;
      w_next_start <= w_row.start;
      w_next_shift <= w_row.shift;
    end
  end

  // edge values
  for (genvar e = 0; e < 3; e++) begin : g_edge
    logic signed [15:0] p_a;
    logic signed [15:0] p_b;
    logic signed [31:0] p_c;
    logic signed [33:0] p_value;
    logic signed [15:0] w_a;
    logic signed [15:0] w_b;
    logic signed [17:0] w_a3;
    logic signed [17:0] w_b3;
    logic signed [33:0] w_value;
    logic signed [33:0] w_row_value;
    logic signed [20:0] b_high;
    logic signed [20:0] b_low;
    logic signed [20:0] a_high;
    logic signed [20:0] a_low;
    logic signed [20:0] a_carry;
    logic signed [33:0] row_sum;

    assign p_a = p_edges[A_LSB[e]-EDGE2_C_LSB +: 16];
    assign p_b = p_edges[B_LSB[e]-EDGE2_C_LSB +: 16];
    assign p_c = p_edges[C_LSB[e]-EDGE2_C_LSB +: 32];

    // value at the origin of the first bin
    assign p_value = ((p_a * signed'({1'b0, p_bin_x}) + p_b * signed'({1'b0, p_bin_y})) <<< 7) + 34'(p_c);

    always_ff @(posedge prim_clk) begin
      w_a <= p_a;
      w_b <= p_b;
      w_a3 <= p_a * 18'sd3;
      w_b3 <= p_b * 18'sd3;
    end

    // a row step moves offset rows down and shift bins across, both held as
    // high and low parts so that the step is a sum of a few terms. a step to
    // the left takes the complement of A and adds the missing one back.
    always_comb begin
      case ({w_next_offset[3], w_next_offset[2]})
        2'b10: b_high = 21'(w_b) <<< 3;
        2'b01: b_high = 21'(w_b) <<< 2;
        default: b_high = '0;
      endcase
      case (w_next_offset[1:0])
        2'd1: b_low = 21'(w_b);
        2'd2: b_low = 21'(w_b) <<< 1;
        2'd3: b_low = 21'(w_b3);
        default: b_low = '0;
      endcase
      case (w_next_shift[3:2])
        2'b01: a_high = 21'(w_a) <<< 2;
        2'b10: a_high = ~21'(w_a) <<< 3;
        2'b11: a_high = ~21'(w_a) <<< 2;
        default: a_high = '0;
      endcase
      case (w_next_shift[3:2])
        2'b10: a_carry = 21'sd8;
        2'b11: a_carry = 21'sd4;
        default: a_carry = '0;
      endcase
      case (w_next_shift[1:0])
        2'd1: a_low = 21'(w_a);
        2'd2: a_low = 21'(w_a) <<< 1;
        2'd3: a_low = 21'(w_a3);
        default: a_low = '0;
      endcase
      row_sum = w_row_value + ((34'(b_high) + 34'(b_low) + 34'(a_high) + 34'(a_carry) + 34'(a_low)) <<< 7);
    end

    always_ff @(posedge step_clk) begin
      if (w_reload)
        w_value <= p_value;
      else if (w_row_more)
        w_value <= w_value + (34'(w_a) <<< 10);
      else
        w_value <= row_sum;
    end

    always_ff @(posedge row_clk) begin
      if (w_reload)
        w_row_value <= p_value;
      else
        w_row_value <= row_sum;
    end

    // values at the five column lines of the bin, 32 pixels apart
    assign emit_columns[170*e +: 34] = w_value;
    assign emit_columns[170*e + 34 +: 34] = w_value + (34'(w_a) <<< 5);
    assign emit_columns[170*e + 68 +: 34] = w_value + (34'(w_a) <<< 6);
    assign emit_columns[170*e + 102 +: 34] = w_value + (34'(w_a3) <<< 5);
    assign emit_columns[170*e + 136 +: 34] = w_value + (34'(w_a) <<< 7);
    assign emit_a_sign[e] = w_a[15];
    assign emit_b[16*e +: 16] = w_b;
    assign emit_b3[18*e +: 18] = w_b3;
  end

  // test out of W
  logic [8:0] w_bin_number;

  assign w_bin_number = 9'(w_bin_y) * 9'(w_width) + 9'(w_bin_x);
  assign emit_word = w_bin_number[8:3];
  assign emit_slot = w_slot;
  assign emit_depth = w_depth;

endmodule
