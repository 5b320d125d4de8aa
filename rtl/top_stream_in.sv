module top_stream_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         mbist_mode,
  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [255:0] prim_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data
);

  logic         edge_valid;
  logic [255:0] edge_data;
  logic         skid_valid;
  logic         ready;
  logic [255:0] skid_data;
  logic         accept;
  logic         store;
  logic         out_free;
  logic         edge_free;
  logic         out_load;
  logic         offer;
  logic         edge_capture;
  logic         skid_capture;
  logic         edge_clock;
  logic         skid_clock;
  logic         out_clock;

  // west edge register and skid buffer
  // ready repeats !skid_valid in a flop of its own, so that the port does
  // not wait behind the fanout of the skid select. The port is gated by
  // rst_n, which falls asynchronously, so that no transfer is taken while
  // the logic behind it is in reset.
  assign prim_ready = ready && rst_n && !mbist_mode;
  assign accept = prim_valid && prim_ready;

  // reserved kinds are taken and dropped
  assign store = accept && !prim_data[255];

  assign out_free = !out_valid || out_ready;
  assign edge_free = !edge_valid || out_free;
  assign out_load = edge_valid && out_free;

  // data capture
  // The data registers load whenever a packet is offered to a ready flop, in
  // reset and in BIST too, where nothing is taken and their contents are never
  // read. Their clock gates then never see a constant enable, which would leave
  // the registers unclocked in the mbist mode's timing.
  assign offer = prim_valid && ready;
  assign edge_capture = edge_free && (skid_valid || offer);
  assign skid_capture = !edge_free && offer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b1;
    end else begin
      if (edge_free) begin
        edge_valid <= skid_valid || store;
      end
      skid_valid <= !edge_free && (skid_valid || store);
      ready <= edge_free || !(skid_valid || store);
    end
  end

  vsb_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (edge_capture),
    .test_enable (scan_en),
    .gated_clk   (edge_clock)
  );

  always_ff @(posedge edge_clock) begin
    edge_data <= skid_valid ? skid_data : prim_data;
  end

  vsb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_capture),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= prim_data;
  end

  // spine register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= edge_valid;
    end
  end

  vsb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= edge_data;
  end

endmodule
