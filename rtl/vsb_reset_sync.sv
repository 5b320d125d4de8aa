module vsb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sample;
  logic released;
  logic functional;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sample <= 1'b0;
      released <= 1'b0;
    end else begin
      sample <= 1'b1;
      released <= sample;
    end
  end

  // scan bypass
  // Scan drives the reset straight from the port. The select is built from kit
  // cells, because synthesis otherwise maps it as a gate with a consensus term
  // that keeps the port's path to every synchronous reset live with test_mode
  // low, which the crossing and timing checks then see as the raw reset.
  INVx1_ASAP7_75t_R u_functional (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (functional),
    .B2 (released),
    .Y  (rst_n_out)
  );

endmodule
