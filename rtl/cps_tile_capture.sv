// Capture of the two broadcast beats at the tile's pins. Beat 0 is taken at the edge where bc_sel is high and
// beat 1 at the next edge; both stay in these registers until the tile's next quad, at least eight cycles later.
// Fields that feed many loads are captured more than once, one copy per group of loads. The registers hold the
// complement of the payload. The scan flops have an inverted output only, which then gives the payload itself, and
// no inverter is needed on the hold feedback or towards the loads.
module cps_tile_capture
  import cps_pkg::*;
  import cps_tile_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       bc_sel,
  input  logic [BEAT_BITS-1:0]                       bc_data,

  output logic [11:0]                                quad_x,
  output logic [11:0]                                quad_y,
  output logic [RATE_COPIES-1:0][2:0]                quad_rate,
  output logic [RATE_COPIES-1:0][1:0]                quad_msaa,
  output logic [7:0]                                 quad_prim,
  output logic [4*SAMPLES-1:0]                       coverage,
  output logic [ROW_USED_BITS-1:0]                   row,
  output logic [RECORD_USED_BITS-1:0]                record
);

  localparam int BEAT0_ROW_BITS = BEAT_BITS - QUAD_BITS;
  localparam int BEAT1_ROW_BITS = ROW_USED_BITS - BEAT0_ROW_BITS;
  localparam int BEAT1_BITS = PAYLOAD_BITS - BEAT_BITS;
  localparam int BEAT1_GROUPS = copies_for(BEAT1_BITS);

  // Beat 0: the quad and the low part of the table row
  logic [11:0]                  cap_beat0_x_n;
  logic [11:0]                  cap_beat0_y_n;
  logic [RATE_COPIES-1:0][2:0]  cap_beat0_rate_n;
  logic [RATE_COPIES-1:0][1:0]  cap_beat0_msaa_n;
  logic [7:0]                   cap_beat0_prim_n;
  logic [4*SAMPLES-1:0]         cap_beat0_cover_n;
  logic [BEAT0_ROW_BITS-1:0]    cap_beat0_row_n;

  // bc_sel drives these enables directly. The only earlier signal, the wake-up register, is on the ungated clock.
  always_ff @(posedge clk) begin
    if (bc_sel) begin
      cap_beat0_x_n <= ~bc_data[QUAD_X_LSB +: 12];
      cap_beat0_y_n <= ~bc_data[QUAD_Y_LSB +: 12];
      for (int i = 0; i < RATE_COPIES; i++) begin
        cap_beat0_rate_n[i] <= ~bc_data[QUAD_RATE_LSB +: 3];
        cap_beat0_msaa_n[i] <= ~bc_data[QUAD_MSAA_LSB +: 2];
      end
      cap_beat0_prim_n <= ~bc_data[QUAD_PRIM_LSB +: 8];
      cap_beat0_cover_n <= ~bc_data[QUAD_COVER_LSB +: 4*SAMPLES];
      cap_beat0_row_n <= ~bc_data[QUAD_BITS +: BEAT0_ROW_BITS];
    end
  end

  // Beat 1 enables, one copy per group of loads
  logic [BEAT1_GROUPS-1:0] cap_load_beat1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_load_beat1 <= '0;
    end else begin
      cap_load_beat1 <= {BEAT1_GROUPS{bc_sel}};
    end
  end

  // Beat 1: the high part of the table row and the record
  logic [BEAT1_BITS-1:0] cap_beat1_n;

  for (genvar group = 0; group < BEAT1_GROUPS; group++) begin : g_beat1
    localparam int LOW = group * LOAD_GROUP;
    localparam int WIDTH = LOW + LOAD_GROUP > BEAT1_BITS ? BEAT1_BITS - LOW : LOAD_GROUP;

    always_ff @(posedge clk) begin
      if (cap_load_beat1[group]) begin
        cap_beat1_n[LOW +: WIDTH] <= ~bc_data[LOW +: WIDTH];
      end
    end
  end

  assign quad_x = ~cap_beat0_x_n;
  assign quad_y = ~cap_beat0_y_n;
  assign quad_rate = ~cap_beat0_rate_n;
  assign quad_msaa = ~cap_beat0_msaa_n;
  assign quad_prim = ~cap_beat0_prim_n;
  assign coverage = ~cap_beat0_cover_n;
  assign row = ~{cap_beat1_n[BEAT1_ROW_BITS-1:0], cap_beat0_row_n};
  assign record = ~cap_beat1_n[BEAT1_ROW_BITS +: RECORD_USED_BITS];

endmodule
