module top_input
  import vsb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  output logic         bcast_valid,
  output logic [256:0] bcast_data,
  input  logic [7:0]   bcast_credit,
  output logic         ring_set,
  output logic [27:0]  ring_base,
  output logic [20:0]  ring_pages,
  input  logic         record_formed
);

  localparam int CREDIT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  logic [1:0]              kind;
  logic [7:0]              subtype;
  logic [6:0]              screen_width;
  logic [6:0]              screen_height;
  logic [13:0]             screen_area;
  logic                    is_prim;
  logic                    is_screen;
  logic                    is_ring;
  logic                    is_clear;
  logic                    screen_ok;
  logic                    ring_ok;
  logic [5:0]              slot;
  logic                    batch_open;
  logic                    prim_close;
  logic [CREDIT_WIDTH-1:0] credit_count [NUM_TILES];
  logic                    credit_ok;
  logic [5:0]              records_pending;
  logic                    records_clear;
  logic                    send_config;
  logic                    send_close;
  logic                    send;
  logic                    closes;
  logic                    ring_hold;
  logic                    ring_take;
  logic                    consume;
  logic [1:0]              operation;
  logic                    bcast_clock;
  logic                    ring_clock;

  // decode
  assign kind = in_data[255:254];
  assign subtype = in_data[247:240];
  assign is_prim = kind == KIND_PRIM;
  assign is_screen = kind == KIND_CONFIG && subtype == CFG_SCREEN;
  assign is_ring = kind == KIND_CONFIG && subtype == CFG_RING;
  assign is_clear = kind == KIND_CONFIG && subtype == CFG_CLEAR;

  assign screen_width = in_data[6:0];
  assign screen_height = in_data[14:8];
  assign screen_area = screen_width * screen_height;
  assign screen_ok = screen_width != 7'd0 && screen_height != 7'd0
                  && screen_width <= 7'd64 && screen_height <= 7'd64
                  && screen_area <= 14'd512;
  assign ring_ok = in_data[52:32] != 21'd0;

  assign batch_open = slot != 6'd0;
  assign prim_close = in_data[253] || slot == 6'd63;

  always_comb begin
    credit_ok = 1'b1;
    for (int t = 0; t < NUM_TILES; t++) begin
      credit_ok = credit_ok && credit_count[t] != '0;
    end
  end

  assign records_clear = records_pending == 6'd0;

  // packet outcome
  // A valid ring packet stays at the input until every closed batch has
  // formed its record, so that no earlier record goes to the new ring.
  assign send_config = (is_screen && screen_ok) || is_clear;
  assign send_close = batch_open && ((is_screen && !screen_ok) || is_ring);
  assign ring_hold = is_ring && ring_ok && (batch_open || !records_clear);
  assign ring_take = is_ring && ring_ok && !batch_open;

  assign in_ready = credit_ok && !ring_hold;
  assign consume = in_valid && in_ready;
  assign send = in_valid && credit_ok && (is_prim || send_config || send_close);
  assign closes = send && (is_prim ? prim_close : batch_open);

  always_comb begin
    if (is_prim) begin
      operation = OP_PRIM;
    end else if (send_close) begin
      operation = OP_CLOSE;
    end else if (is_screen) begin
      operation = OP_SCREEN;
    end else begin
      operation = OP_CLEAR;
    end
  end

  // slot and batch counting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 6'd0;
    end else if (send) begin
      if (is_prim && !prim_close) begin
        slot <= slot + 6'd1;
      end else begin
        slot <= 6'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      records_pending <= 6'd0;
    end else begin
      records_pending <= records_pending + 6'(closes) - 6'(record_formed);
    end
  end

  // credits
  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_TILES; t++) begin
      if (!rst_n) begin
        credit_count[t] <= CREDIT_WIDTH'(QUEUE_DEPTH);
      end else begin
        credit_count[t] <= credit_count[t] + CREDIT_WIDTH'(bcast_credit[t]) - CREDIT_WIDTH'(send);
      end
    end
  end

  // broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_valid <= 1'b0;
    end else begin
      bcast_valid <= send;
    end
  end

  vsb_clock_gate u_bcast_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (bcast_clock)
  );

  always_ff @(posedge bcast_clock) begin
    bcast_data <= {in_data[247:0], slot, is_prim ? prim_close : batch_open, operation};
  end

  // ring setting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_set <= 1'b0;
    end else begin
      ring_set <= consume && ring_take;
    end
  end

  vsb_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (consume && ring_take),
    .test_enable (scan_en),
    .gated_clk   (ring_clock)
  );

  always_ff @(posedge ring_clock) begin
    ring_base <= in_data[27:0];
    ring_pages <= in_data[52:32];
  end

endmodule
