module top_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mbist_mode,
  output logic       mbist_done,
  output logic       mbist_fail,

  // command bus to the collars
  output logic       depth_read,
  output logic       depth_write,
  output logic       stream_read,
  output logic       stream_write,
  output logic [6:0] command_address,
  output logic       command_data,

  // compare results from the collars
  input  logic [7:0] depth_mismatch,
  input  logic [7:0] stream_mismatch
);

  logic       running;
  logic       ended;
  logic       stream_phase;
  logic [2:0] element;
  logic [1:0] step;
  logic [6:0] address;
  logic       final_command;
  logic [2:0] drain;

  logic       operation_write;
  logic       operation_data;
  logic       descending;
  logic       next_descending;
  logic [6:0] top_address;
  logic       last_step;
  logic       last_address;
  logic       last_element;

  // march c+ elements
  // 0 up(w0), 1 up(r0,w1,r1), 2 up(r1,w0,r0), 3 down(r0,w1,r1), 4 down(r1,w0,r0), 5 up(r0)
  assign operation_write = element == 3'd0 || step == 2'd1;
  assign operation_data = (element == 3'd1 || element == 3'd3) ? step != 2'd0
                        : (element == 3'd2 || element == 3'd4) ? step == 2'd0
                        : 1'b0;
  assign descending = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign top_address = stream_phase ? 7'd127 : 7'd63;
  assign last_step = (element == 3'd0 || element == 3'd5) ? 1'b1 : step == 2'd2;
  assign last_address = descending ? address == 7'd0 : address == top_address;
  assign last_element = element == 3'd5;

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      ended <= 1'b0;
      stream_phase <= 1'b0;
      element <= 3'd0;
      step <= 2'd0;
      address <= 7'd0;
    end else if (!running) begin
      running <= mbist_mode && !ended;
    end else if (!last_step) begin
      step <= step + 2'd1;
    end else if (!last_address) begin
      step <= 2'd0;
      address <= descending ? address - 7'd1 : address + 7'd1;
    end else if (!last_element) begin
      step <= 2'd0;
      element <= element + 3'd1;
      address <= next_descending ? top_address : 7'd0;
    end else if (!stream_phase) begin
      step <= 2'd0;
      element <= 3'd0;
      address <= 7'd0;
      stream_phase <= 1'b1;
    end else begin
      running <= 1'b0;
      ended <= 1'b1;
    end
  end

  // command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_read <= 1'b0;
      depth_write <= 1'b0;
      stream_read <= 1'b0;
      stream_write <= 1'b0;
      final_command <= 1'b0;
    end else begin
      depth_read <= running && !stream_phase && !operation_write;
      depth_write <= running && !stream_phase && operation_write;
      stream_read <= running && stream_phase && !operation_write;
      stream_write <= running && stream_phase && operation_write;
      final_command <= running && stream_phase && last_element && last_address;
    end
  end

  always_ff @(posedge clk) begin
    command_address <= address;
    command_data <= operation_data;
  end

  // done waits four edges after the last command, so that its compare (collar, macro, collar compare) is already in fail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= 3'd0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      drain <= {drain[1:0], final_command};
      mbist_done <= mbist_done || drain[2];
      mbist_fail <= mbist_fail || (|depth_mismatch) || (|stream_mismatch);
    end
  end

endmodule
