module top_mbist_collar #(
  parameter int ADDRESS_WIDTH = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // command from the sequencer
  input  logic                     command_read,
  input  logic                     command_write,
  input  logic [ADDRESS_WIDTH-1:0] command_address,
  input  logic                     command_data,

  // bank test port
  output logic                     bist_rd_en,
  output logic                     bist_wr_en,
  output logic [ADDRESS_WIDTH-1:0] bist_addr,
  output logic [63:0]              bist_wr_data,
  input  logic [63:0]              rd_data,

  output logic                     mismatch
);

  logic data_bit;
  logic check;
  logic expected;

  // command and compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_rd_en <= 1'b0;
      bist_wr_en <= 1'b0;
      check <= 1'b0;
      mismatch <= 1'b0;
    end else begin
      bist_rd_en <= command_read;
      bist_wr_en <= command_write;
      check <= bist_rd_en;
      mismatch <= check && rd_data != {64{expected}};
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= command_address;
    data_bit <= command_data;
    expected <= data_bit;
  end

  assign bist_wr_data = {64{data_bit}};

endmodule
