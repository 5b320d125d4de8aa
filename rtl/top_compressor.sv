module top_compressor
  import vsb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   batch_done,
  input  logic [511:0] occ_mask,
  output logic         drain_free,
  output logic [7:0]   stream_rd_en,
  output logic [55:0]  stream_rd_addr,
  input  logic [511:0] stream_rd_data,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [127:0] rec_data,
  output logic         rec_last
);

  // A tile shows its next batch on occ_mask from the second edge after
  // drain_free, so the next record starts at the third.
  localparam int SETTLE = 2;

  localparam int ROWS = WORDS_PER_TILE;

  logic [1:0]   done_count [NUM_TILES];
  logic         all_done;
  logic [511:0] bin_mask;
  logic         start;
  logic         busy;
  logic         reading;
  logic         mask_phase;
  logic [1:0]   mask_beat;
  logic [1:0]   settle_count;
  logic         drain_half;
  logic         drain_now;

  logic [ROWS-1:0] row_any;
  logic [ROWS-1:0] rows_left;
  logic [ROWS-1:0] upto_one [7];
  logic [ROWS-1:0] upto_two [7];
  logic [ROWS-1:0] row_next;
  logic [ROWS-1:0] row_after;
  logic [7:0]      next_bins;
  logic [7:0]      after_bins;
  logic            next_any;
  logic            after_any;
  logic [1:0]      rows_taken;
  logic            rows_clock;
  logic [7:0]      current;
  logic            window_valid [2];
  logic [7:0]      window [2];
  logic            window_clock;
  logic            shifted_valid [2];
  logic [7:0]      shifted [2];
  logic [7:0]      current_low;
  logic [7:0]      current_rest;
  logic [7:0]      front_low;
  logic [7:0]      front_rest;
  logic [7:0]      back_low;
  logic            produce;
  logic [7:0]      produce_first;
  logic [7:0]      produce_second;
  logic [7:0]      produce_current;
  logic [1:0]      consumed;
  logic            bins_left;
  logic            advance;
  logic            pair_clock;
  logic            pair_valid;
  logic [7:0]      pair_first;
  logic [7:0]      pair_second;
  logic            pair_last;

  logic [6:0]   fetch_pointer [NUM_TILES];
  logic [5:0]   fetch_word [NUM_TILES];
  logic [7:0]   fetch_any;
  logic [7:0]   fetch_issue;
  logic [7:0]   returning;
  logic [1:0]   queue_count [NUM_TILES];
  logic [63:0]  head_word [NUM_TILES];
  logic [63:0]  next_word [NUM_TILES];
  logic [7:0]   available;
  logic [7:0]   both_available;
  logic [7:0]   pop_first;
  logic [7:0]   pop_second;

  logic         has_second;
  logic         same_tile;
  logic         first_ready;
  logic         second_ready;
  logic         complete;
  logic [63:0]  first_word;
  logic [63:0]  second_word;

  logic         push;
  logic [127:0] push_data;
  logic         push_last;
  logic         main_free;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         main_clock;
  logic         skid_clock;

  // done batches per tile
  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_TILES; t++) begin
      if (!rst_n) begin
        done_count[t] <= 2'd0;
      end else begin
        done_count[t] <= done_count[t] + 2'(batch_done[t]) - 2'(drain_now);
      end
    end
  end

  always_comb begin
    all_done = 1'b1;
    for (int t = 0; t < NUM_TILES; t++) begin
      all_done = all_done && done_count[t] != 2'd0;
    end
  end

  // bin n is word n / 8 of tile n % 8
  always_comb begin
    for (int w = 0; w < ROWS; w++) begin
      for (int t = 0; t < NUM_TILES; t++) begin
        bin_mask[8 * w + t] = occ_mask[64 * t + w];
      end
    end
  end

  // record control
  assign start = (!busy || (push && push_last)) && !reading && all_done && settle_count == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      reading <= 1'b0;
      mask_phase <= 1'b0;
      mask_beat <= 2'd0;
      settle_count <= 2'd0;
      drain_half <= 1'b0;
      drain_free <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        reading <= 1'b1;
        mask_phase <= 1'b1;
        mask_beat <= 2'd0;
      end else begin
        if (push && push_last) begin
          busy <= 1'b0;
        end
        if (drain_now) begin
          reading <= 1'b0;
        end
        if (mask_phase && push) begin
          mask_beat <= mask_beat + 2'd1;
          if (mask_beat == 2'd3) begin
            mask_phase <= 1'b0;
          end
        end
      end
      if (drain_now) begin
        settle_count <= 2'(SETTLE);
      end else if (settle_count != 2'd0) begin
        settle_count <= settle_count - 2'd1;
      end
      if (drain_now) begin
        drain_half <= !drain_half;
      end
      drain_free <= drain_now;
    end
  end

  // The banks are released once the last read has been issued and the last
  // row has entered the window, while the tail of the record still drains
  // from the prefetch queues. The last read reaches its bank at the edge of
  // drain_free, which is safe because a tile writes a freed half no earlier
  // than the second edge after it.
  assign drain_now = reading && !mask_phase && fetch_any == 8'd0 && !next_any;

  // pair sequencer
  // Occupied rows enter a two-row window in bin order, and each pair is
  // taken from the rest of the current row followed by the window, so two
  // bins are found per cycle however sparse the rows are.
  always_comb begin
    for (int w = 0; w < ROWS; w++) begin
      row_any[w] = bin_mask[8 * w +: 8] != 8'd0;
    end
  end

  // first two rows left
  always_comb begin
    upto_one[0] = rows_left;
    upto_two[0] = '0;
    for (int level = 0; level < 6; level++) begin
      for (int w = 0; w < ROWS; w++) begin
        if (((w >> level) & 1) == 1) begin
          upto_one[level + 1][w] = upto_one[level][w] | upto_one[level][((w >> level) << level) - 1];
          upto_two[level + 1][w] = upto_two[level][w] | upto_two[level][((w >> level) << level) - 1]
                                 | (upto_one[level][w] & upto_one[level][((w >> level) << level) - 1]);
        end else begin
          upto_one[level + 1][w] = upto_one[level][w];
          upto_two[level + 1][w] = upto_two[level][w];
        end
      end
    end
  end

  assign row_next = rows_left & ~{upto_one[6][ROWS-2:0], 1'b0};
  assign row_after = rows_left & {upto_one[6][ROWS-2:0], 1'b0} & ~{upto_two[6][ROWS-2:0], 1'b0};
  assign next_any = upto_one[6][ROWS-1];
  assign after_any = upto_two[6][ROWS-1];

  always_comb begin
    next_bins = 8'd0;
    after_bins = 8'd0;
    for (int w = 0; w < ROWS; w++) begin
      next_bins = next_bins | ({8{row_next[w]}} & bin_mask[8 * w +: 8]);
      after_bins = after_bins | ({8{row_after[w]}} & bin_mask[8 * w +: 8]);
    end
  end

  // pair selection
  assign current_low = current & (~current + 8'd1);
  assign current_rest = current & ~current_low;
  assign front_low = window[0] & (~window[0] + 8'd1);
  assign front_rest = window[0] & ~front_low;
  assign back_low = window[1] & (~window[1] + 8'd1);

  always_comb begin
    produce = 1'b1;
    produce_first = current_low;
    produce_second = 8'd0;
    produce_current = 8'd0;
    consumed = 2'd0;
    if (current_rest != 8'd0) begin
      produce_second = current_rest & (~current_rest + 8'd1);
      produce_current = current_rest & ~produce_second;
    end else if (current != 8'd0) begin
      if (window_valid[0]) begin
        produce_second = front_low;
        produce_current = front_rest;
        consumed = 2'd1;
      end
    end else if (window_valid[0]) begin
      produce_first = front_low;
      consumed = 2'd1;
      if (front_rest != 8'd0) begin
        produce_second = front_rest & (~front_rest + 8'd1);
        produce_current = front_rest & ~produce_second;
      end else if (window_valid[1]) begin
        produce_second = back_low;
        produce_current = window[1] & ~back_low;
        consumed = 2'd2;
      end
    end else begin
      produce = 1'b0;
    end
    if (!advance) begin
      consumed = 2'd0;
    end
  end

  // window shift and refill
  always_comb begin
    case (consumed)
      2'd0: begin
        shifted_valid[0] = window_valid[0];
        shifted[0] = window[0];
        shifted_valid[1] = window_valid[1];
        shifted[1] = window[1];
      end
      2'd1: begin
        shifted_valid[0] = window_valid[1];
        shifted[0] = window[1];
        shifted_valid[1] = 1'b0;
        shifted[1] = window[1];
      end
      default: begin
        shifted_valid[0] = 1'b0;
        shifted[0] = window[1];
        shifted_valid[1] = 1'b0;
        shifted[1] = window[1];
      end
    endcase
    if (shifted_valid[0]) begin
      rows_taken = shifted_valid[1] ? 2'd0 : 2'd1;
    end else begin
      rows_taken = 2'd2;
    end
  end

  assign bins_left = pair_valid || current != 8'd0 || window_valid[0] || next_any;
  assign advance = busy && (!pair_valid || complete);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid[0] <= 1'b0;
      window_valid[1] <= 1'b0;
      current <= 8'd0;
      pair_valid <= 1'b0;
    end else if (start) begin
      window_valid[0] <= 1'b0;
      window_valid[1] <= 1'b0;
      current <= 8'd0;
      pair_valid <= 1'b0;
    end else if (busy) begin
      if (shifted_valid[0]) begin
        window_valid[0] <= 1'b1;
        window_valid[1] <= shifted_valid[1] || next_any;
      end else begin
        window_valid[0] <= next_any;
        window_valid[1] <= after_any;
      end
      if (advance) begin
        current <= produce_current;
        pair_valid <= produce;
      end
    end
  end

  vsb_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (busy && rows_taken != 2'd0 && (next_any || window_valid[0])),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    if (shifted_valid[0]) begin
      window[0] <= shifted[0];
      window[1] <= shifted_valid[1] ? shifted[1] : next_bins;
    end else begin
      window[0] <= next_bins;
      window[1] <= after_bins;
    end
  end

  vsb_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (start || (busy && rows_taken != 2'd0 && next_any)),
    .test_enable (scan_en),
    .gated_clk   (rows_clock)
  );

  always_ff @(posedge rows_clock) begin
    if (start) begin
      rows_left <= row_any;
    end else if (rows_taken == 2'd1) begin
      rows_left <= rows_left & ~row_next;
    end else begin
      rows_left <= rows_left & ~row_next & ~row_after;
    end
  end

  vsb_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    pair_first <= produce_first;
    pair_second <= produce_second;
    pair_last <= produce_current == 8'd0 && !shifted_valid[0] && !next_any;
  end

  // prefetch in word order
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_fetch
    logic [7:0]  group_after;
    logic [7:0]  bit_from;
    logic [63:0] ahead;
    logic [7:0]  group_any;
    logic [2:0]  group;
    logic [7:0]  group_bits;
    logic [2:0]  bit_index;
    logic [1:0]  reserved;
    logic [1:0]  popped;
    logic        space;
    logic [1:0]  words;
    logic [1:0]  remaining_entries;
    logic        head_load;
    logic        tail_load;
    logic        head_clock;
    logic        tail_clock;
    logic [63:0] head;
    logic [63:0] tail;

    always_comb begin
      for (int g = 0; g < 8; g++) begin
        group_after[g] = 3'(g) > fetch_pointer[t][5:3];
        bit_from[g] = 3'(g) >= fetch_pointer[t][2:0];
      end
      for (int g = 0; g < 8; g++) begin
        for (int b = 0; b < 8; b++) begin
          ahead[8 * g + b] = occ_mask[64 * t + 8 * g + b] && !fetch_pointer[t][6]
                          && (group_after[g] || (3'(g) == fetch_pointer[t][5:3] && bit_from[b]));
        end
      end
      for (int g = 0; g < 8; g++) begin
        group_any[g] = ahead[8 * g +: 8] != 8'd0;
      end
      group = 3'd0;
      for (int g = 7; g >= 0; g--) begin
        if (group_any[g]) begin
          group = 3'(g);
        end
      end
      group_bits = ahead[8 * group +: 8];
      bit_index = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (group_bits[b]) begin
          bit_index = 3'(b);
        end
      end
    end

    assign fetch_any[t] = group_any != 8'd0;
    assign fetch_word[t] = {group, bit_index};

    // A pop in this cycle frees its entry for a read issued at the same edge.
    assign reserved = queue_count[t] + 2'(stream_rd_en[t]) + 2'(returning[t]);
    assign popped = 2'(pop_first[t]) + 2'(pop_second[t]);
    assign space = reserved - popped < 2'd2;
    assign fetch_issue[t] = reading && fetch_any[t] && space;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fetch_pointer[t] <= 7'd0;
        stream_rd_en[t] <= 1'b0;
        returning[t] <= 1'b0;
      end else begin
        if (start) begin
          fetch_pointer[t] <= 7'd0;
        end else if (fetch_issue[t]) begin
          fetch_pointer[t] <= 7'(fetch_word[t]) + 7'd1;
        end
        stream_rd_en[t] <= fetch_issue[t];
        returning[t] <= stream_rd_en[t];
      end
    end

    always_ff @(posedge clk) begin
      if (fetch_issue[t]) begin
        stream_rd_addr[7 * t +: 7] <= {drain_half, fetch_word[t]};
      end
    end

    // prefetch queue
    // A word may be taken straight from the bank in the cycle it returns,
    // so a read issued on a pop is taken two cycles later and two entries
    // keep one word per cycle flowing from a bank.
    assign words = queue_count[t] + 2'(returning[t]);
    assign remaining_entries = words - popped;
    assign head_load = (popped == 2'd0 && queue_count[t] == 2'd0 && returning[t])
                    || (popped == 2'd1 && words == 2'd2);
    assign tail_load = popped == 2'd0 && queue_count[t] == 2'd1 && returning[t];

    vsb_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    always_ff @(posedge head_clock) begin
      head <= queue_count[t] == 2'd2 ? tail : stream_rd_data[64 * t +: 64];
    end

    vsb_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (tail_load),
      .test_enable (scan_en),
      .gated_clk   (tail_clock)
    );

    always_ff @(posedge tail_clock) begin
      tail <= stream_rd_data[64 * t +: 64];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_count[t] <= 2'd0;
      end else begin
        queue_count[t] <= remaining_entries;
      end
    end

    assign head_word[t] = queue_count[t] != 2'd0 ? head : stream_rd_data[64 * t +: 64];
    assign next_word[t] = queue_count[t] == 2'd2 ? tail : stream_rd_data[64 * t +: 64];
    assign available[t] = words != 2'd0;
    assign both_available[t] = words == 2'd2;
  end

  // merge in bin order
  // Two bins of one pair that come from the same bank are its queue's two
  // entries, so a pair is taken whole in one cycle.
  assign has_second = pair_second != 8'd0;
  assign same_tile = (pair_first & pair_second) != 8'd0;
  assign first_ready = (pair_first & available) != 8'd0;
  assign second_ready = !has_second
                     || (same_tile ? (pair_first & both_available) != 8'd0
                                   : (pair_second & available) != 8'd0);
  assign complete = busy && !mask_phase && pair_valid && !skid_valid && first_ready && second_ready;
  assign pop_first = complete ? pair_first : 8'd0;
  assign pop_second = complete ? pair_second : 8'd0;

  always_comb begin
    first_word = 64'd0;
    second_word = 64'd0;
    for (int t = 0; t < NUM_TILES; t++) begin
      first_word = first_word | ({64{pair_first[t]}} & head_word[t]);
      second_word = second_word | ({64{pair_second[t]}} & (pair_first[t] ? next_word[t] : head_word[t]));
    end
  end

  // record beats
  assign push = (mask_phase && !skid_valid) || complete;

  always_comb begin
    if (mask_phase) begin
      push_data = bin_mask[128 * mask_beat +: 128];
      push_last = mask_beat == 2'd3 && !bins_left;
    end else begin
      push_data = {second_word, first_word};
      push_last = pair_last;
    end
  end

  // output register with skid buffer
  assign main_free = !rec_valid || rec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        rec_valid <= skid_valid || push;
      end
      skid_valid <= !main_free && (skid_valid || push);
    end
  end

  vsb_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_free && (skid_valid || push)),
    .test_enable (scan_en),
    .gated_clk   (main_clock)
  );

  always_ff @(posedge main_clock) begin
    rec_data <= skid_valid ? skid_data : push_data;
    rec_last <= skid_valid ? skid_last : push_last;
  end

  vsb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!main_free && push),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= push_data;
    skid_last <= push_last;
  end

endmodule
