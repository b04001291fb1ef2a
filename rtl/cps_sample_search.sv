// Sample search: for each coarse pixel, the count of covered samples, the sums of their positions and the covered
// sample of lowest rank. SEARCH_WIDTH lanes take one coverage bit and one table entry each per cycle. The cycle after
// beat 0 decodes the rate and MSAA mode into registers for each group of DECODE_GROUP lanes, and the search runs from
// the next cycle. At 32 lanes a coarse pixel takes two cycles (entries 0 to 31, then 32 to 63) and stage 2 adds the
// second half to the first; at 64 lanes it takes one cycle, the lanes idle in the next, and stage 3 takes the place
// of the join. Stage 1 reduces groups of lanes and stage 2 joins the groups, so coarse pixel c's totals are
// registered at edge TOTALS_EDGE + 2c at either width.
module cps_sample_search
  import cps_pkg::*;
  import cps_tile_pkg::*;
#(
  parameter int COUNT_COPIES = 1,
  parameter int SUM_COPIES = 1
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic [SCHEDULE_BITS-1:0]                   schedule,
  input  logic [DECODE_GROUPS-1:0][2:0]              rate,
  input  logic [DECODE_GROUPS-1:0][1:0]              msaa,
  input  logic [4*SAMPLES-1:0]                       coverage,
  input  logic [ROW_USED_BITS-1:0]                   row,

  output logic [COUNT_COPIES-1:0][COUNT_BITS-1:0]    count,
  output logic [SUM_COPIES-1:0][SUM_BITS-1:0]        sum_x,
  output logic [SUM_COPIES-1:0][SUM_BITS-1:0]        sum_y,
  output logic [OFFSET_BITS-1:0]                     nearest_x,
  output logic [OFFSET_BITS-1:0]                     nearest_y
);

  if (SEARCH_WIDTH != 32 && SEARCH_WIDTH != 64) begin : g_unsupported
    search_width_must_be_32_or_64 unsupported_search_width ();
  end

  localparam int GROUP_COUNT_BITS = $clog2(COUNT_GROUP) + 1;
  localparam int GROUP_SUM_BITS = OFFSET_BITS + $clog2(SUM_GROUP);
  localparam int KEY_BITS = RANK_BITS + 1;
  localparam int HALF_COPIES = 5;
  localparam int DECODE_BITS = 25;
  localparam int DECODE_COPIES = copies_for(DECODE_BITS);

  // Stage 2 joins all groups at 32 lanes and four groups' worth at 64, where stage 3 joins the rest
  localparam int JOINS = SEARCH_HALVES == 2 ? 1 : 4;
  localparam int JOIN_GROUPS = SEARCH_GROUPS / JOINS;
  localparam int JOIN_SUM_GROUPS = SUM_GROUPS / JOINS;
  localparam int JOIN_COUNT_GROUPS = COUNT_GROUPS / JOINS;

  // Row bits of entries 32 and up that beat 0 carries; the next quad's beat 0 replaces them before the last step
  localparam int BEAT0_ROW_BITS = BEAT_BITS - QUAD_BITS;
  localparam int HELD_ROW_LSB = ENTRY_BITS * SAMPLES / 2;
  localparam int HELD_ROW_BITS = BEAT0_ROW_BITS - HELD_ROW_LSB;
  localparam int HOLD_BITS = SEARCH_WIDTH + HELD_ROW_BITS;
  localparam int HOLD_COPIES = copies_for(HOLD_BITS);

  // Cycle of each step after beat 0
  function automatic int step_cycle(input int step);
    return SEARCH_HALVES == 2 ? step + 1 : 2 * step + 1;
  endfunction

  // Decode registers load at edge 1
  logic [DECODE_GROUPS-1:0][DECODE_COPIES-1:0] srch_load_decode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      srch_load_decode <= '0;
    end else begin
      srch_load_decode <= {(DECODE_GROUPS * DECODE_COPIES){schedule[0]}};
    end
  end

  // Rate and MSAA decode, one copy per decode group.
  // A sample index k lies in pixel p = k >> msaa, at column p % W and row p / W, so each bit of those is one bit
  // of k: px[0] = k[msaa] (W > 1), px[1] = k[msaa + 1] (W = 4), py[0] = k[msaa + log2 W] and
  // py[1] = k[msaa + log2 W + 1]. The selects are one-hot over the bit of k, and limit[b] is set when samples
  // of b significant index bits are in use.
  logic [DECODE_GROUPS-1:0][6:1] srch_select_limit;
  logic [DECODE_GROUPS-1:0][3:0] srch_select_x0;
  logic [DECODE_GROUPS-1:0][4:1] srch_select_x1;
  logic [DECODE_GROUPS-1:0][5:0] srch_select_y0;
  logic [DECODE_GROUPS-1:0][5:1] srch_select_y1;

  always_ff @(posedge clk) begin
    for (int group = 0; group < DECODE_GROUPS; group++) begin
      automatic logic [1:0] group_width_log = width_log(rate[group]);
      automatic logic [2:0] total_log = 3'(group_width_log) + 3'(height_log(rate[group])) + 3'(msaa[group]);
      automatic logic [2:0] row_bit = 3'(msaa[group]) + 3'(group_width_log);

      if (srch_load_decode[group][0]) begin
        for (int b = 1; b <= 6; b++) begin
          srch_select_limit[group][b] <= total_log >= 3'(b);
        end
      end
      if (srch_load_decode[group][1]) begin
        for (int b = 0; b <= 3; b++) begin
          srch_select_x0[group][b] <= group_width_log != 2'd0 && msaa[group] == 2'(b);
        end
        for (int b = 1; b <= 4; b++) begin
          srch_select_x1[group][b] <= group_width_log == 2'd2 && 3'(msaa[group]) + 3'd1 == 3'(b);
        end
      end
      if (srch_load_decode[group][2]) begin
        for (int b = 0; b <= 5; b++) begin
          srch_select_y0[group][b] <= row_bit == 3'(b);
        end
      end
      if (srch_load_decode[group][3]) begin
        for (int b = 1; b <= 5; b++) begin
          srch_select_y1[group][b] <= row_bit + 3'd1 == 3'(b);
        end
      end
    end
  end

  // Coverage of the last step and the beat-0 part of entries 32 and up, held from edge 2 for the steps of the second
  // half at 32 lanes. The holds keep the complement, since the scan flops have an inverted output only.
  logic [4*SAMPLES-1:0]     step_coverage;
  logic [ROW_USED_BITS-1:0] step_row;

  if (SEARCH_HALVES == 2) begin : g_hold
    logic [HOLD_COPIES-1:0]   srch_load_hold;
    logic [SEARCH_WIDTH-1:0]  srch_hold_coverage_n;
    logic [HELD_ROW_BITS-1:0] srch_hold_row_n;

    cps_tile_enable #(.EDGES(one_edge(2)), .COPIES(HOLD_COPIES)) u_hold_load (
      .clk     (clk),
      .rst_n   (rst_n),
      .schedule(schedule),
      .load    (srch_load_hold)
    );

    always_ff @(posedge clk) begin
      for (int bit_index = 0; bit_index < SEARCH_WIDTH; bit_index++) begin
        if (srch_load_hold[bit_index / LOAD_GROUP]) begin
          srch_hold_coverage_n[bit_index] <= ~coverage[4*SAMPLES - SEARCH_WIDTH + bit_index];
        end
      end
      for (int bit_index = 0; bit_index < HELD_ROW_BITS; bit_index++) begin
        if (srch_load_hold[(SEARCH_WIDTH + bit_index) / LOAD_GROUP]) begin
          srch_hold_row_n[bit_index] <= ~row[HELD_ROW_LSB + bit_index];
        end
      end
    end

    assign step_coverage = {~srch_hold_coverage_n, coverage[4*SAMPLES-SEARCH_WIDTH-1:0]};
    assign step_row = {row[ROW_USED_BITS-1:BEAT0_ROW_BITS], ~srch_hold_row_n, row[HELD_ROW_LSB-1:0]};
  end else begin : g_direct
    assign step_coverage = coverage;
    assign step_row = row;
  end

  // Step selects, one copy per decode group
  logic [SEARCH_STEPS-1:0]                    step_due;
  logic [DECODE_GROUPS-1:0][SEARCH_STEPS-1:0] srch_select_coverage;

  always_comb begin
    for (int step = 0; step < SEARCH_STEPS; step++) begin
      step_due[step] = schedule[step_cycle(step)];
    end
  end

  always_ff @(posedge clk) begin
    srch_select_coverage <= {DECODE_GROUPS{step_due}};
  end

  // Table entries of the lanes. At 32 lanes each decode group has its own copy of the half, and each lane two
  // copies for its table-entry multiplexer.
  logic [DECODE_GROUPS-1:0]                  lane_half;
  logic [SEARCH_WIDTH-1:0][ENTRY_BITS-1:0]   lane_entry;

  if (SEARCH_HALVES == 2) begin : g_halves
    logic                         half_due;
    logic [DECODE_GROUPS-1:0]     srch_select_half;
    logic [SEARCH_WIDTH-1:0][1:0] srch_select_entry;

    always_comb begin
      half_due = 1'b0;
      for (int step = 1; step < SEARCH_STEPS; step += 2) begin
        half_due = half_due | schedule[step_cycle(step)];
      end
    end

    always_ff @(posedge clk) begin
      srch_select_half <= {DECODE_GROUPS{half_due}};
      srch_select_entry <= {(2 * SEARCH_WIDTH){half_due}};
    end

    always_comb begin
      for (int lane = 0; lane < SEARCH_WIDTH; lane++) begin
        for (int bit_index = 0; bit_index < ENTRY_BITS; bit_index++) begin
          lane_entry[lane][bit_index] = srch_select_entry[lane][bit_index * 2 / ENTRY_BITS] ?
                                        step_row[ENTRY_BITS*(SEARCH_WIDTH + lane) + bit_index] :
                                        step_row[ENTRY_BITS*lane + bit_index];
        end
      end
    end

    assign lane_half = srch_select_half;
  end else begin : g_whole
    assign lane_entry = step_row[ENTRY_BITS*SEARCH_WIDTH-1:0];
    assign lane_half = '0;
  end

  // Lanes
  logic [SEARCH_WIDTH-1:0]                  covered;
  logic [SEARCH_WIDTH-1:0][OFFSET_BITS-1:0] lane_x;
  logic [SEARCH_WIDTH-1:0][OFFSET_BITS-1:0] lane_y;
  logic [SEARCH_WIDTH-1:0][KEY_BITS-1:0]    lane_key;

  always_comb begin
    for (int lane = 0; lane < SEARCH_WIDTH; lane++) begin
      automatic int group = lane / DECODE_GROUP;
      automatic logic half = lane_half[group];
      automatic logic [5:0] sample = SEARCH_HALVES == 2 ? {half, 5'(lane)} : 6'(lane);
      automatic int lane_bits = $clog2(lane + 1);
      automatic logic [6:0] limit = {srch_select_limit[group], 1'b1};
      automatic logic in_use = half ? limit[6] : limit[lane_bits];
      automatic logic [1:0] pixel_x = '0;
      automatic logic [1:0] pixel_y = '0;
      automatic logic lane_coverage = 1'b0;

      for (int b = 0; b <= 5; b++) begin
        if (b <= 3) begin
          pixel_x[0] = pixel_x[0] | (srch_select_x0[group][b] & sample[b]);
        end
        if (b >= 1 && b <= 4) begin
          pixel_x[1] = pixel_x[1] | (srch_select_x1[group][b] & sample[b]);
        end
        pixel_y[0] = pixel_y[0] | (srch_select_y0[group][b] & sample[b]);
        if (b >= 1) begin
          pixel_y[1] = pixel_y[1] | (srch_select_y1[group][b] & sample[b]);
        end
      end

      for (int step = 0; step < SEARCH_STEPS; step++) begin
        lane_coverage = lane_coverage | (srch_select_coverage[group][step] & step_coverage[SEARCH_WIDTH*step + lane]);
      end

      // An uncovered lane's rank is cleared, since entries of samples from N up may never have been written
      covered[lane] = lane_coverage & in_use;
      lane_x[lane] = {pixel_x, lane_entry[lane][3:0]};
      lane_y[lane] = {pixel_y, lane_entry[lane][7:4]};
      lane_key[lane] = {~covered[lane], lane_entry[lane][13:8] & {RANK_BITS{covered[lane]}}};
    end
  end

  // Group reduction: counts over groups of COUNT_GROUP lanes, sums over groups of SUM_GROUP and the lowest key over
  // groups of SEARCH_GROUP. The lower index wins a tie, and every pair of lanes in a group is compared at once.
  logic [COUNT_GROUPS-1:0][GROUP_COUNT_BITS-1:0]  group_count;
  logic [SUM_GROUPS-1:0][GROUP_SUM_BITS-1:0]      group_sum_x;
  logic [SUM_GROUPS-1:0][GROUP_SUM_BITS-1:0]      group_sum_y;
  logic [SEARCH_GROUPS-1:0][KEY_BITS-1:0]         group_key;
  logic [SEARCH_GROUPS-1:0][OFFSET_BITS-1:0]      group_x;
  logic [SEARCH_GROUPS-1:0][OFFSET_BITS-1:0]      group_y;

  always_comb begin
    for (int group = 0; group < COUNT_GROUPS; group++) begin
      group_count[group] = '0;
      for (int i = 0; i < COUNT_GROUP; i++) begin
        group_count[group] = group_count[group] + GROUP_COUNT_BITS'(covered[group * COUNT_GROUP + i]);
      end
    end

    for (int group = 0; group < SUM_GROUPS; group++) begin
      group_sum_x[group] = '0;
      group_sum_y[group] = '0;
      for (int i = 0; i < SUM_GROUP; i++) begin
        automatic int lane = group * SUM_GROUP + i;
        group_sum_x[group] = group_sum_x[group] + (covered[lane] ? GROUP_SUM_BITS'(lane_x[lane]) : '0);
        group_sum_y[group] = group_sum_y[group] + (covered[lane] ? GROUP_SUM_BITS'(lane_y[lane]) : '0);
      end
    end

    for (int group = 0; group < SEARCH_GROUPS; group++) begin
      automatic logic [SEARCH_GROUP-1:0] wins;

      for (int i = 0; i < SEARCH_GROUP; i++) begin
        wins[i] = 1'b1;
        for (int j = 0; j < SEARCH_GROUP; j++) begin
          if (j < i) begin
            wins[i] = wins[i] & (lane_key[group * SEARCH_GROUP + i] < lane_key[group * SEARCH_GROUP + j]);
          end
          if (j > i) begin
            wins[i] = wins[i] & (lane_key[group * SEARCH_GROUP + i] <= lane_key[group * SEARCH_GROUP + j]);
          end
        end
      end

      group_key[group] = '0;
      group_x[group] = '0;
      group_y[group] = '0;
      for (int i = 0; i < SEARCH_GROUP; i++) begin
        group_key[group] = group_key[group] | (wins[i] ? lane_key[group * SEARCH_GROUP + i] : '0);
        group_x[group] = group_x[group] | (wins[i] ? lane_x[group * SEARCH_GROUP + i] : '0);
        group_y[group] = group_y[group] | (wins[i] ? lane_y[group * SEARCH_GROUP + i] : '0);
      end
    end
  end

  // Stage 1
  logic [COUNT_GROUPS-1:0][GROUP_COUNT_BITS-1:0]  srch_s1_count;
  logic [SUM_GROUPS-1:0][GROUP_SUM_BITS-1:0]      srch_s1_sum_x;
  logic [SUM_GROUPS-1:0][GROUP_SUM_BITS-1:0]      srch_s1_sum_y;
  logic [1:0][SEARCH_GROUPS-1:0][KEY_BITS-1:0]    srch_s1_key;
  logic [SEARCH_GROUPS-1:0][OFFSET_BITS-1:0]      srch_s1_x;
  logic [SEARCH_GROUPS-1:0][OFFSET_BITS-1:0]      srch_s1_y;
  logic [HALF_COPIES-1:0]                         srch_s1_half;

  always_ff @(posedge clk) begin
    srch_s1_count <= group_count;
    srch_s1_sum_x <= group_sum_x;
    srch_s1_sum_y <= group_sum_y;
    srch_s1_key <= {2{group_key}};
    srch_s1_x <= group_x;
    srch_s1_y <= group_y;
    srch_s1_half <= {HALF_COPIES{lane_half[0]}};
  end

  // Stage 2 joins groups. At 32 lanes candidate 0 is the first half, which wins ties with the groups of the second
  // and outside a join takes no part. Every pair of candidates is compared at once.
  localparam int CANDIDATES = JOIN_GROUPS + 1;

  logic [JOINS-1:0][COUNT_BITS-1:0]  join_count;
  logic [JOINS-1:0][SUM_BITS-1:0]    join_sum_x;
  logic [JOINS-1:0][SUM_BITS-1:0]    join_sum_y;
  logic [JOINS-1:0][KEY_BITS-1:0]    join_key;
  logic [JOINS-1:0][OFFSET_BITS-1:0] join_x;
  logic [JOINS-1:0][OFFSET_BITS-1:0] join_y;

  logic [JOINS-1:0][KEY_BITS-1:0]    srch_s2_key;
  logic [JOINS-1:0][OFFSET_BITS-1:0] srch_s2_x;
  logic [JOINS-1:0][OFFSET_BITS-1:0] srch_s2_y;
  logic [COUNT_BITS-1:0]             first_count;
  logic [SUM_BITS-1:0]               first_sum_x;
  logic [SUM_BITS-1:0]               first_sum_y;

  always_comb begin
    for (int part = 0; part < JOINS; part++) begin
      automatic logic join_half_count = SEARCH_HALVES == 2 && srch_s1_half[0];
      automatic logic join_half_x = SEARCH_HALVES == 2 && srch_s1_half[1];
      automatic logic join_half_y = SEARCH_HALVES == 2 && srch_s1_half[2];
      automatic logic join_half_key = SEARCH_HALVES == 2 && srch_s1_half[3];
      automatic logic join_half_first = SEARCH_HALVES == 2 && srch_s1_half[4];
      automatic logic [1:0][CANDIDATES-1:0][KEY_BITS:0] key;
      automatic logic [CANDIDATES-1:0][OFFSET_BITS-1:0] best_x;
      automatic logic [CANDIDATES-1:0][OFFSET_BITS-1:0] best_y;
      automatic logic [CANDIDATES-1:0]                  wins;

      join_count[part] = join_half_count ? first_count : '0;
      join_sum_x[part] = join_half_x ? first_sum_x : '0;
      join_sum_y[part] = join_half_y ? first_sum_y : '0;
      for (int i = 0; i < JOIN_COUNT_GROUPS; i++) begin
        join_count[part] = join_count[part] + COUNT_BITS'(srch_s1_count[part * JOIN_COUNT_GROUPS + i]);
      end
      for (int i = 0; i < JOIN_SUM_GROUPS; i++) begin
        automatic int group = part * JOIN_SUM_GROUPS + i;
        join_sum_x[part] = join_sum_x[part] + SUM_BITS'(srch_s1_sum_x[group]);
        join_sum_y[part] = join_sum_y[part] + SUM_BITS'(srch_s1_sum_y[group]);
      end

      // A group's key has two copies, one for its comparisons with lower candidates and one for higher ones.
      // Outside a join the first half's key is cleared, because it is fed back from stage 2 and would otherwise keep
      // an unknown value from power-up.
      for (int copy = 0; copy < 2; copy++) begin
        key[copy][0] = {~join_half_key, srch_s2_key[0] & {KEY_BITS{join_half_first}}};
        for (int i = 0; i < JOIN_GROUPS; i++) begin
          key[copy][i + 1] = {1'b0, srch_s1_key[copy][part * JOIN_GROUPS + i]};
        end
      end
      best_x[0] = srch_s2_x[0];
      best_y[0] = srch_s2_y[0];
      for (int i = 0; i < JOIN_GROUPS; i++) begin
        best_x[i + 1] = srch_s1_x[part * JOIN_GROUPS + i];
        best_y[i + 1] = srch_s1_y[part * JOIN_GROUPS + i];
      end

      for (int i = 0; i < CANDIDATES; i++) begin
        wins[i] = 1'b1;
        for (int j = 0; j < CANDIDATES; j++) begin
          if (j < i) begin
            wins[i] = wins[i] & (key[0][i] < key[1][j]);
          end
          if (j > i) begin
            wins[i] = wins[i] & (key[1][i] <= key[0][j]);
          end
        end
      end

      join_key[part] = '0;
      join_x[part] = '0;
      join_y[part] = '0;
      for (int i = 0; i < CANDIDATES; i++) begin
        join_key[part] = join_key[part] | (wins[i] ? key[0][i][KEY_BITS-1:0] : '0);
        join_x[part] = join_x[part] | (wins[i] ? best_x[i] : '0);
        join_y[part] = join_y[part] | (wins[i] ? best_y[i] : '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    srch_s2_key <= join_key;
    srch_s2_x <= join_x;
    srch_s2_y <= join_y;
  end

  // Totals
  if (SEARCH_HALVES == 2) begin : g_totals
    // One more copy of each total, the last, holds the first half for the join
    logic [COUNT_COPIES:0][COUNT_BITS-1:0] srch_s2_count;
    logic [SUM_COPIES:0][SUM_BITS-1:0]     srch_s2_sum_x;
    logic [SUM_COPIES:0][SUM_BITS-1:0]     srch_s2_sum_y;

    always_ff @(posedge clk) begin
      srch_s2_count <= {(COUNT_COPIES + 1){join_count[0]}};
      srch_s2_sum_x <= {(SUM_COPIES + 1){join_sum_x[0]}};
      srch_s2_sum_y <= {(SUM_COPIES + 1){join_sum_y[0]}};
    end

    assign first_count = srch_s2_count[COUNT_COPIES];
    assign first_sum_x = srch_s2_sum_x[SUM_COPIES];
    assign first_sum_y = srch_s2_sum_y[SUM_COPIES];
    assign count = srch_s2_count[COUNT_COPIES-1:0];
    assign sum_x = srch_s2_sum_x[SUM_COPIES-1:0];
    assign sum_y = srch_s2_sum_y[SUM_COPIES-1:0];
    assign nearest_x = srch_s2_x[0];
    assign nearest_y = srch_s2_y[0];
  end else begin : g_last_join
    logic [JOINS-1:0][COUNT_BITS-1:0] srch_s2_count;
    logic [JOINS-1:0][SUM_BITS-1:0]   srch_s2_sum_x;
    logic [JOINS-1:0][SUM_BITS-1:0]   srch_s2_sum_y;
    logic [COUNT_BITS-1:0]            last_count;
    logic [SUM_BITS-1:0]              last_sum_x;
    logic [SUM_BITS-1:0]              last_sum_y;
    logic [OFFSET_BITS-1:0]           last_x;
    logic [OFFSET_BITS-1:0]           last_y;

    always_ff @(posedge clk) begin
      srch_s2_count <= join_count;
      srch_s2_sum_x <= join_sum_x;
      srch_s2_sum_y <= join_sum_y;
    end

    assign first_count = '0;
    assign first_sum_x = '0;
    assign first_sum_y = '0;

    always_comb begin
      automatic logic [JOINS-1:0][KEY_BITS-1:0]    key = srch_s2_key;
      automatic logic [JOINS-1:0][OFFSET_BITS-1:0] best_x = srch_s2_x;
      automatic logic [JOINS-1:0][OFFSET_BITS-1:0] best_y = srch_s2_y;

      last_count = '0;
      last_sum_x = '0;
      last_sum_y = '0;
      for (int part = 0; part < JOINS; part++) begin
        last_count = last_count + srch_s2_count[part];
        last_sum_x = last_sum_x + srch_s2_sum_x[part];
        last_sum_y = last_sum_y + srch_s2_sum_y[part];
      end

      for (int span = 1; span < JOINS; span *= 2) begin
        for (int i = 0; i + span < JOINS; i += 2 * span) begin
          if (key[i + span] < key[i]) begin
            key[i] = key[i + span];
            best_x[i] = best_x[i + span];
            best_y[i] = best_y[i + span];
          end
        end
      end

      last_x = best_x[0];
      last_y = best_y[0];
    end

    logic [COUNT_COPIES-1:0][COUNT_BITS-1:0] srch_s3_count;
    logic [SUM_COPIES-1:0][SUM_BITS-1:0]     srch_s3_sum_x;
    logic [SUM_COPIES-1:0][SUM_BITS-1:0]     srch_s3_sum_y;
    logic [OFFSET_BITS-1:0]                  srch_s3_x;
    logic [OFFSET_BITS-1:0]                  srch_s3_y;

    always_ff @(posedge clk) begin
      srch_s3_count <= {COUNT_COPIES{last_count}};
      srch_s3_sum_x <= {SUM_COPIES{last_sum_x}};
      srch_s3_sum_y <= {SUM_COPIES{last_sum_y}};
      srch_s3_x <= last_x;
      srch_s3_y <= last_y;
    end

    assign count = srch_s3_count;
    assign sum_x = srch_s3_sum_x;
    assign sum_y = srch_s3_sum_y;
    assign nearest_x = srch_s3_x;
    assign nearest_y = srch_s3_y;
  end

endmodule
