// Tile sizes and schedule
package cps_tile_pkg;
  import cps_pkg::*;
  import cps_fp_pkg::*;

  // Coarse pixels of a quad and cycles between quads for one tile
  localparam int PIXELS = 4;
  localparam int QUAD_INTERVAL = 8;

  // Search lanes, their first-stage groups (for the lowest rank, the sums and the count) and decode groups, and
  // steps for one quad
  localparam int SEARCH_GROUP = 4;
  localparam int SEARCH_GROUPS = SEARCH_WIDTH / SEARCH_GROUP;
  localparam int COUNT_GROUP = 16;
  localparam int COUNT_GROUPS = SEARCH_WIDTH / COUNT_GROUP;
  localparam int SUM_GROUP = 8;
  localparam int SUM_GROUPS = SEARCH_WIDTH / SUM_GROUP;
  localparam int DECODE_GROUP = 8;
  localparam int DECODE_GROUPS = SEARCH_WIDTH / DECODE_GROUP;
  localparam int SEARCH_STEPS = PIXELS * SAMPLES / SEARCH_WIDTH;
  localparam int SEARCH_HALVES = SAMPLES / SEARCH_WIDTH;

  // Register copies: bits per enable or select copy (each takes a multiplexer's select and its complement, so a
  // copy sees two or three loads a bit), and copies of the captured rate and MSAA mode, one for each search decode
  // group and one each for the edge test, the mean unit and the output
  localparam int LOAD_GROUP = 8;
  localparam int MASTER_LOADS = 20;
  localparam int RATE_COPIES = DECODE_GROUPS + 3;
  localparam int PLANE_COPIES = 2;

  // Search results
  localparam int COUNT_BITS = 7;
  localparam int SUM_BITS = 12;
  localparam int OFFSET_BITS = 6;
  localparam int RANK_BITS = 6;

  // Edge arithmetic
  localparam int STEP_BITS = EDGE_A_BITS + 6;
  localparam int CORNER_BITS = 36;
  localparam int RANGE_BITS = 31;
  localparam int COUNT_SPLIT = 3;
  localparam int LIMITED_BITS = 29;
  localparam int TEST_BITS = 37;
  localparam int TEST_WORDS = 3;

  // Evaluation position, 21-bit unsigned fixed point in 1/256 pixel
  localparam int POSITION_BITS = 21;
  localparam int QUOTIENT_BITS = 10;

  // Schedule, in edges from the edge that captures beat 0 (edge 0). A register "at edge e" is loaded by edge e
  // and holds its value through cycle e. Coarse pixel c reaches each point 2c edges after coarse pixel 0.
  localparam int TOTALS_EDGE = 4;
  localparam int POSITION_EDGE = TOTALS_EDGE + 2;
  localparam int PLANE_EDGE = POSITION_EDGE + PLANE_LATENCY;
  localparam int RECIPROCAL_EDGE = PLANE_EDGE + FRCP_LATENCY;
  localparam int B1_EDGE = RECIPROCAL_EDGE + FMUL_LATENCY;
  localparam int B2_LAST_EDGE = B1_EDGE + 2 * (PIXELS - 1) + 1;

  // The four differences issue in the cycles that b1[1], b2[1], b1[2] and b2[2] leave the multiplier
  localparam int DERIVATIVE_ISSUE = B1_EDGE + 2;
  localparam int DERIVATIVE_EDGE = DERIVATIVE_ISSUE + FADD_LATENCY;
  localparam int DERIVATIVE_LAST_EDGE = DERIVATIVE_EDGE + 3;

  // Output register edge: the tile's fixed latency from the beat-0 capture edge
  localparam int TILE_LATENCY = B2_LAST_EDGE + 1 > DERIVATIVE_LAST_EDGE + 1 ? B2_LAST_EDGE + 1 :
                                DERIVATIVE_LAST_EDGE + 1;

  // Depths of the product and difference lines that hold results until the output edge
  localparam int PRODUCT_DEPTH = TILE_LATENCY - 1 - B1_EDGE;
  localparam int DIFFERENCE_DEPTH = TILE_LATENCY - 1 - DERIVATIVE_EDGE;

  // Header: quad fields, then flags, held in registers that each serve one quad interval
  // The first hold loads at the edge where the next quad's fields and first flags arrive, which is after this quad's
  // last flags. Each further hold loads one quad interval later, and the last one keeps the header until the output
  // edge.
  localparam int HEADER_BITS = 46;
  localparam int QUAD_HOLD_EDGE = QUAD_INTERVAL - 1;
  localparam int HEADER_EDGE = QUAD_HOLD_EDGE + QUAD_INTERVAL;
  localparam int HEADER_HOLDS = (TILE_LATENCY - HEADER_EDGE + QUAD_INTERVAL - 1) / QUAD_INTERVAL;

  // Plane coefficients are held from the first plane issue to the last
  localparam int PLANE_HOLD_EDGE = POSITION_EDGE;

  // Schedule vector: bit 0 is bc_sel, high in the cycle before edge 0, and bit i is high in cycle i - 1
  localparam int SCHEDULE_BITS = TILE_LATENCY + 1;

  // Edges at which a register loads, as a mask over edges 0 to 63
  typedef logic [63:0] edge_mask_t;

  function automatic edge_mask_t pixel_edges(input int first);
    edge_mask_t mask;
    mask = '0;
    for (int c = 0; c < PIXELS; c++) begin
      mask[first + 2 * c] = 1'b1;
    end
    return mask;
  endfunction

  function automatic edge_mask_t one_edge(input int at);
    edge_mask_t mask;
    mask = '0;
    mask[at] = 1'b1;
    return mask;
  endfunction

  // Copies of an enable or select for a number of bits
  function automatic int copies_for(input int bits);
    return (bits + LOAD_GROUP - 1) / LOAD_GROUP;
  endfunction

  function automatic int header_hold_edge(input int index);
    return HEADER_EDGE + QUAD_INTERVAL * index;
  endfunction

  // Coarse-pixel size exponents of a rate code
  function automatic logic [1:0] width_log(input logic [2:0] rate);
    case (rate)
      3'd0, 3'd1: width_log = 2'd0;
      3'd2, 3'd3, 3'd4: width_log = 2'd1;
      default: width_log = 2'd2;
    endcase
  endfunction

  function automatic logic [1:0] height_log(input logic [2:0] rate);
    case (rate)
      3'd0, 3'd2: height_log = 2'd0;
      3'd1, 3'd3, 3'd5: height_log = 2'd1;
      default: height_log = 2'd2;
    endcase
  endfunction

endpackage
