`timescale 1ns/1ps

module vsb_scan_checker #(
  parameter int CHAINS = 8,
  parameter int PATTERN_BITS = 64,
  parameter real PERIOD = 10.0
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  bit invert [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_miss [CHAINS];
  int longest;
  int seed;

  // pattern bit of a chain at a cycle, from a hash so that no history is kept
  function automatic bit pattern(int chain, int cycle);
    logic [31:0] x;
    x = cycle * 32'h9e3779b1 ^ chain * 32'h85ebca77 ^ seed;
    x ^= x >> 15;
    x *= 32'h2c1b3c6d;
    x ^= x >> 12;
    x *= 32'h297a2d39;
    x ^= x >> 15;
    return x[0];
  endfunction

  initial begin
    string table_name;
    int file;
    int failures;

    clk = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("chains=%s", table_name)) $fatal(1, "no +chains=FILE");
    file = $fopen(table_name, "r");
    if (file == 0) $fatal(1, "cannot open %s", table_name);
    for (int c = 0; c < CHAINS; c++) begin
      int inverted;
      if ($fscanf(file, "%d %d", length[c], inverted) != 2) $fatal(1, "%s: no line for chain %0d", table_name, c);
      if (length[c] < 1) $fatal(1, "%s: chain %0d has length %0d", table_name, c, length[c]);
      invert[c] = inverted != 0;
      longest = length[c] > longest ? length[c] : longest;
      first_miss[c] = -1;
    end
    $fclose(file);

    // Bit k enters at edge k and leaves the last of L flops after edge k + L - 1.
    for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern(c, 0);
    for (int edge_index = 0; edge_index < longest + PATTERN_BITS; edge_index++) begin
      #(PERIOD / 4) clk = 1'b1;
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) begin
        int entered;
        entered = edge_index - length[c] + 1;
        if (entered >= 0 && entered < PATTERN_BITS) begin
          compared[c]++;
          if (scan_out[c] !== (pattern(c, entered) ^ invert[c])) begin
            if (mismatches[c] == 0) first_miss[c] = entered;
            mismatches[c]++;
          end
        end
        scan_in[c] = pattern(c, edge_index + 1);
      end
      #(PERIOD / 4) clk = 1'b0;
      #(PERIOD / 4);
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN chain %0d length %0d compared %0d mismatches %0d first %0d", c, length[c], compared[c],
               mismatches[c], first_miss[c]);
      failures += mismatches[c] != 0 || compared[c] != PATTERN_BITS;
    end
    $display("SCAN END %0d", failures);
    if (failures != 0) $error("%0d scan chains did not shift their pattern", failures);
    $finish;
  end

endmodule
