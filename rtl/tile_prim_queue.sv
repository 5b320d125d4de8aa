module tile_prim_queue
  import vsb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   write_valid,
  input  logic [BCAST_WIDTH-1:0] write_data,
  output logic                   head_valid,
  output logic [BCAST_WIDTH-1:0] head_data,
  input  logic                   pop,
  output logic                   credit
);

  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  logic [QUEUE_DEPTH-1:0]                  write_select;
  logic [QUEUE_DEPTH-1:0]                  read_select;
  logic [COUNT_WIDTH-1:0]                  count;
  logic [QUEUE_DEPTH-1:0][BCAST_WIDTH-1:0] selected;

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= QUEUE_DEPTH'(1);
      read_select <= QUEUE_DEPTH'(1);
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (write_valid)
        write_select <= {write_select[QUEUE_DEPTH-2:0], write_select[QUEUE_DEPTH-1]};
      if (pop)
        read_select <= {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
      if (write_valid && !pop)
        count <= count + 1'b1;
      else if (pop && !write_valid)
        count <= count - 1'b1;
      credit <= pop;
    end
  end

  assign head_valid = count != '0;

  // entries
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic [BCAST_WIDTH-1:0] entry;

    vsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid & write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= write_data;

    assign selected[i] = read_select[i] ? entry : '0;
  end

  // head
  always_comb begin
    head_data = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++)
      head_data = head_data | selected[i];
  end

endmodule
