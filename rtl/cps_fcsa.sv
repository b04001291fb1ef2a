// Carry-save reduction of ROWS words to OUTPUTS words by levels of 3:2 compressors,
// all modulo 2^WIDTH.
module cps_fcsa #(
  parameter int ROWS = 9,
  parameter int WIDTH = 26,
  parameter int OUTPUTS = 2
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] reduced [OUTPUTS]
);

  function automatic int count_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > OUTPUTS) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = count_after(level);

    logic [WIDTH-1:0] words [COUNT];

    if (level == 0) begin : g_input
      for (genvar r = 0; r < COUNT; r++) begin : g_row
        assign words[r] = rows[r];
      end
    end else begin : g_reduce
      localparam int GROUPS = count_after(level - 1) / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = g_level[level - 1].words[3 * g];
        assign y = g_level[level - 1].words[3 * g + 1];
        assign z = g_level[level - 1].words[3 * g + 2];
        assign words[2 * g] = x ^ y ^ z;
        assign words[2 * g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < count_after(level - 1); r++) begin : g_pass
        assign words[r - GROUPS] = g_level[level - 1].words[r];
      end
    end
  end

  for (genvar r = 0; r < OUTPUTS; r++) begin : g_output
    if (r < count_after(LEVELS)) begin : g_row
      assign reduced[r] = g_level[LEVELS].words[r];
    end else begin : g_empty
      assign reduced[r] = '0;
    end
  end

endmodule
