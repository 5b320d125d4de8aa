module vsb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sample;

  // bits are sampled independently, so a bus must be gray coded or held stable while it crosses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample <= '0;
      q <= '0;
    end else begin
      sample <= d;
      q <= sample;
    end
  end

endmodule
