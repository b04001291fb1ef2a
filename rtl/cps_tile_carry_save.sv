// Carry-save reduction of ROWS words to OUTPUTS words by levels of 3:2 counters, modulo 2^WIDTH
module cps_tile_carry_save #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int OUTPUTS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] words
);

  // Words left after a number of levels; each level turns every three words into two
  function automatic int words_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (words_after(levels) > OUTPUTS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [words_after(level)-1:0][WIDTH-1:0] level_words;

    if (level == 0) begin : g_rows
      assign level_words = rows;
    end else begin : g_counters
      localparam int INPUTS = words_after(level - 1);
      localparam int TRIPLES = INPUTS / 3;

      for (genvar t = 0; t < TRIPLES; t++) begin : g_triple
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = g_level[level-1].level_words[3*t];
        assign y = g_level[level-1].level_words[3*t + 1];
        assign z = g_level[level-1].level_words[3*t + 2];
        assign level_words[2*t] = x ^ y ^ z;
        assign level_words[2*t + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar r = 3 * TRIPLES; r < INPUTS; r++) begin : g_pass
        assign level_words[r - TRIPLES] = g_level[level-1].level_words[r];
      end
    end
  end

  for (genvar r = 0; r < OUTPUTS; r++) begin : g_output
    if (r < words_after(LEVELS)) begin : g_word
      assign words[r] = g_level[LEVELS].level_words[r];
    end else begin : g_zero
      assign words[r] = '0;
    end
  end

endmodule
