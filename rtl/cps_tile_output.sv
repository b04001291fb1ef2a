// Result assembly and the output register at the tr_* pins. Products and differences leave their units one a cycle
// and wait in lines until the output edge; the quad's fields and each coarse pixel's flags are held in registers
// that each serve one quad interval. The output register loads zeros whenever no result is due.
// The scan flops have an inverted output only, so registers that would need an inverter behind them hold the
// complement instead (names ending in _n), and in the lines each stage takes the inverted output of the stage before
// it.
module cps_tile_output
  import cps_pkg::*;
  import cps_tile_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [SCHEDULE_BITS-1:0] schedule,
  input  logic [11:0]              quad_x,
  input  logic [11:0]              quad_y,
  input  logic [2:0]               quad_rate,
  input  logic [1:0]               quad_msaa,
  input  logic [7:0]               quad_prim,
  input  logic                     snapped,
  input  logic                     empty,
  input  logic [31:0]              product,
  input  logic [31:0]              difference,

  output logic [31:0]              product_two,
  output logic [31:0]              product_four,
  output logic                     tr_valid,
  output logic [RESULT_BITS-1:0]   tr_data
);

  localparam int QUAD_FIELD_BITS = 38;
  localparam int DATA_BITS = 384 + HEADER_BITS;
  localparam int OUTPUT_COPIES = copies_for(DATA_BITS);
  localparam int HEADER_COPIES = copies_for(HEADER_BITS);
  localparam int FIELD_COPIES = copies_for(QUAD_FIELD_BITS);

  // Schedule
  logic [FIELD_COPIES-1:0]   quad_load;
  logic [PIXELS-1:0]         flags_load;
  logic [OUTPUT_COPIES-1:0]  output_load;

  cps_tile_enable #(.EDGES(one_edge(QUAD_HOLD_EDGE)), .COPIES(FIELD_COPIES)) u_quad_load (
    .clk     (clk),
    .rst_n   (rst_n),
    .schedule(schedule),
    .load    (quad_load)
  );

  for (genvar c = 0; c < PIXELS; c++) begin : g_flags_load
    cps_tile_enable #(.EDGES(one_edge(POSITION_EDGE + 2*c + 1)), .COPIES(1)) u_flags_load (
      .clk     (clk),
      .rst_n   (rst_n),
      .schedule(schedule),
      .load    (flags_load[c])
    );
  end

  cps_tile_enable #(.EDGES(one_edge(TILE_LATENCY)), .COPIES(OUTPUT_COPIES)) u_output_load (
    .clk     (clk),
    .rst_n   (rst_n),
    .schedule(schedule),
    .load    (output_load)
  );

  // Product and difference lines; index i holds the value that left its unit i cycles ago, complemented where i is
  // odd
  logic [31:0] out_line_product [1:PRODUCT_DEPTH];
  logic [31:0] out_line_difference [1:DIFFERENCE_DEPTH];
  logic [31:0] products [0:PRODUCT_DEPTH];
  logic [31:0] differences [0:DIFFERENCE_DEPTH];

  always_ff @(posedge clk) begin
    out_line_product[1] <= ~product;
    for (int i = 2; i <= PRODUCT_DEPTH; i++) begin
      out_line_product[i] <= ~out_line_product[i-1];
    end
    out_line_difference[1] <= ~difference;
    for (int i = 2; i <= DIFFERENCE_DEPTH; i++) begin
      out_line_difference[i] <= ~out_line_difference[i-1];
    end
  end

  always_comb begin
    products[0] = product;
    for (int i = 1; i <= PRODUCT_DEPTH; i++) begin
      products[i] = i % 2 == 1 ? ~out_line_product[i] : out_line_product[i];
    end
    differences[0] = difference;
    for (int i = 1; i <= DIFFERENCE_DEPTH; i++) begin
      differences[i] = i % 2 == 1 ? ~out_line_difference[i] : out_line_difference[i];
    end
  end

  assign product_two = products[2];
  assign product_four = products[4];

  // Quad fields, with the illegal flag
  logic [QUAD_FIELD_BITS-1:0] out_hold_quad_n;
  logic [QUAD_FIELD_BITS-1:0] quad_fields;
  logic                       illegal;

  assign illegal = quad_rate == 3'd7 || 3'(width_log(quad_rate)) + 3'(height_log(quad_rate)) + 3'(quad_msaa) > 3'd6;
  assign quad_fields = {illegal, quad_prim, quad_msaa, quad_rate, quad_y, quad_x};

  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < QUAD_FIELD_BITS; bit_index++) begin
      if (quad_load[bit_index / LOAD_GROUP]) begin
        out_hold_quad_n[bit_index] <= ~quad_fields[bit_index];
      end
    end
  end

  // Flags of each coarse pixel
  logic [PIXELS-1:0] out_hold_snapped_n;
  logic [PIXELS-1:0] out_hold_empty_n;

  always_ff @(posedge clk) begin
    for (int c = 0; c < PIXELS; c++) begin
      if (flags_load[c]) begin
        out_hold_snapped_n[c] <= ~snapped;
        out_hold_empty_n[c] <= ~empty;
      end
    end
  end

  // Header chain, result bits 429 to 384
  logic [HEADER_BITS-1:0] out_hold_header [HEADER_HOLDS];
  logic [HEADER_BITS-1:0] header;

  assign header = ~{out_hold_quad_n[37], out_hold_empty_n, out_hold_snapped_n, out_hold_quad_n[36:0]};

  for (genvar j = 0; j < HEADER_HOLDS; j++) begin : g_header
    logic [HEADER_COPIES-1:0] header_load;

    cps_tile_enable #(.EDGES(one_edge(header_hold_edge(j))), .COPIES(HEADER_COPIES)) u_header_load (
      .clk     (clk),
      .rst_n   (rst_n),
      .schedule(schedule),
      .load    (header_load)
    );

    logic [HEADER_BITS-1:0] source;

    if (j == 0) begin : g_first
      assign source = header;
    end else begin : g_next
      assign source = out_hold_header[j-1];
    end

    always_ff @(posedge clk) begin
      for (int bit_index = 0; bit_index < HEADER_BITS; bit_index++) begin
        if (header_load[bit_index / LOAD_GROUP]) begin
          out_hold_header[j][bit_index] <= source[bit_index];
        end
      end
    end
  end

  // Result
  logic [DATA_BITS-1:0] result;

  always_comb begin
    for (int c = 0; c < PIXELS; c++) begin
      result[64*c +: 32] = products[TILE_LATENCY - 1 - B1_EDGE - 2*c];
      result[64*c + 32 +: 32] = products[TILE_LATENCY - 2 - B1_EDGE - 2*c];
    end
    for (int i = 0; i < 4; i++) begin
      result[256 + 32*i +: 32] = differences[TILE_LATENCY - 1 - DERIVATIVE_EDGE - i];
    end
    result[384 +: HEADER_BITS] = out_hold_header[HEADER_HOLDS-1];
  end

  // Output register
  logic                 out_valid;
  logic [DATA_BITS-1:0] out_data_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= schedule[TILE_LATENCY];
    end
  end

  // The reset also clears the data, so tr_data never holds a result while tr_valid is low
  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
      out_data_n[bit_index] <= output_load[bit_index / LOAD_GROUP] && rst_n ? ~result[bit_index] : 1'b1;
    end
  end

  assign tr_valid = out_valid;
  assign tr_data = {{(RESULT_BITS - DATA_BITS){1'b0}}, ~out_data_n};

endmodule
