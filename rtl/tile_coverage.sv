module tile_coverage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_test,
  input  logic         in_close,
  input  logic [5:0]   in_word,
  input  logic [5:0]   in_slot,
  input  logic [31:0]  in_depth,
  input  logic [509:0] in_columns,
  input  logic [2:0]   in_a_sign,
  input  logic [47:0]  in_b,
  input  logic [53:0]  in_b3,
  output logic         busy,
  output logic         out_test,
  output logic         out_close,
  output logic [5:0]   out_word,
  output logic [5:0]   out_slot,
  output logic [31:0]  out_depth,
  output logic [3:0]   out_covered,
  output logic [3:0]   out_full
);

  // stage E1 registers
  logic         e1_test;
  logic         e1_close;
  logic         e1_clk;
  logic [5:0]   e1_word;
  logic [5:0]   e1_slot;
  logic [31:0]  e1_depth;
  logic [509:0] e1_columns;
  logic [2:0]   e1_a_sign;
  logic [47:0]  e1_b;
  logic [53:0]  e1_b3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_test <= 1'b0;
      e1_close <= 1'b0;
    end else begin
      e1_test <= in_test;
      e1_close <= in_close;
    end
  end

  vsb_clock_gate u_e1_gate (
    .clk         (clk),
    .enable      (in_test),
    .test_enable (scan_en),
    .gated_clk   (e1_clk)
  );

  always_ff @(posedge e1_clk) begin
    e1_word <= in_word;
    e1_slot <= in_slot;
    e1_depth <= in_depth;
    e1_columns <= in_columns;
    e1_a_sign <= in_a_sign;
    e1_b <= in_b;
    e1_b3 <= in_b3;
  end

  // corner signs
  // sub-block corners fall on a 5 x 5 grid of points 32 pixels apart. W adds
  // the column steps, so each grid point here is the sign of a sum of two.
  logic [74:0] e1_inside;
  logic [2:0]  e1_a_rising;
  logic [2:0]  e1_b_rising;

  for (genvar e = 0; e < 3; e++) begin : g_edge
    logic signed [15:0] b;
    logic signed [17:0] b3;
    logic signed [33:0] y_step [5];

    assign b = e1_b[16*e +: 16];
    assign b3 = e1_b3[18*e +: 18];

    assign y_step[0] = '0;
    assign y_step[1] = 34'(b) <<< 5;
    assign y_step[2] = 34'(b) <<< 6;
    assign y_step[3] = 34'(b3) <<< 5;
    assign y_step[4] = 34'(b) <<< 7;

    for (genvar k = 0; k < 5; k++) begin : g_x
      logic signed [33:0] column;

      assign column = e1_columns[170*e + 34*k +: 34];

      for (genvar m = 0; m < 5; m++) begin : g_y
        logic signed [33:0] corner;

        assign corner = column + y_step[m];
        assign e1_inside[25*e + 5*k + m] = !corner[33];
      end
    end

    assign e1_a_rising[e] = !e1_a_sign[e];
    assign e1_b_rising[e] = !b[15];
  end

  // stage E2 registers
  logic        e2_clk;
  logic [74:0] e2_inside;
  logic [2:0]  e2_a_rising;
  logic [2:0]  e2_b_rising;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_test <= 1'b0;
      out_close <= 1'b0;
    end else begin
      out_test <= e1_test;
      out_close <= e1_close;
    end
  end

  vsb_clock_gate u_e2_gate (
    .clk         (clk),
    .enable      (e1_test),
    .test_enable (scan_en),
    .gated_clk   (e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    out_word <= e1_word;
    out_slot <= e1_slot;
    out_depth <= e1_depth;
    e2_inside <= e1_inside;
    e2_a_rising <= e1_a_rising;
    e2_b_rising <= e1_b_rising;
  end

  assign busy = e1_test || out_test;

  // sub-blocks to blocks
  logic [3:0][3:0] touched;
  logic [3:0][3:0] filled;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        touched[i][j] = 1'b1;
        filled[i][j] = 1'b1;
        for (int e = 0; e < 3; e++) begin
          touched[i][j] = touched[i][j] && e2_inside[25*e + 5*(i + int'(e2_a_rising[e])) + j + int'(e2_b_rising[e])];
          filled[i][j] = filled[i][j] && e2_inside[25*e + 5*(i + int'(!e2_a_rising[e])) + j + int'(!e2_b_rising[e])];
        end
      end
    end
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < 2; q++) begin
        out_covered[p + 2*q] = touched[2*p][2*q] || touched[2*p+1][2*q] || touched[2*p][2*q+1] || touched[2*p+1][2*q+1];
        out_full[p + 2*q] = filled[2*p][2*q] && filled[2*p+1][2*q] && filled[2*p][2*q+1] && filled[2*p+1][2*q+1];
      end
    end
  end

endmodule
