// Perspective-correct barycentrics: the FP32 sequence from the evaluation positions to b1 and b2. Each coarse pixel
// issues q = Q(x, y) on plane unit 0 and p1 on plane unit 1 in its first cycle, and p2 on plane unit 0 in its
// second. The reciprocal takes q straight from plane unit 0, p1 and p2 wait in a line for the reciprocal, and the
// multiplier takes b1 = p1 * r and, one cycle later, b2 = p2 * r with r held. Plane unit 1 and the multiplier's
// first operand are held at zero in their idle cycles. The plane coefficients and the held reciprocal are kept as
// their complement, and the stages of the line alternate, because the scan flops have an inverted output only. No
// inverter is then needed behind these registers.
module cps_perspective
  import cps_pkg::*;
  import cps_fp_pkg::*;
  import cps_tile_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic [SCHEDULE_BITS-1:0]                      schedule,
  input  logic [9*32-1:0]                               planes,
  input  logic [PLANE_COPIES-1:0][POSITION_BITS-1:0]    position_x,
  input  logic [PLANE_COPIES-1:0][POSITION_BITS-1:0]    position_y,
  output logic [31:0]                                   product
);

  localparam int PLANE_BITS = 9 * 32;
  localparam int HOLD_COPIES = copies_for(PLANE_BITS);
  localparam int COEFFICIENT_COPIES = copies_for(4 * 32);
  localparam int OPERAND_COPIES = copies_for(32);

  // Schedule
  logic [HOLD_COPIES-1:0] hold_load;
  logic                   q_due;
  logic                   p1_due;
  logic                   held_due;
  logic                   multiply_due;

  cps_tile_enable #(.EDGES(one_edge(PLANE_HOLD_EDGE)), .COPIES(HOLD_COPIES)) u_hold_load (
    .clk     (clk),
    .rst_n   (rst_n),
    .schedule(schedule),
    .load    (hold_load)
  );

  always_comb begin
    q_due = 1'b0;
    p1_due = 1'b0;
    held_due = 1'b0;
    multiply_due = 1'b0;
    for (int c = 0; c < PIXELS; c++) begin
      q_due = q_due | schedule[POSITION_EDGE + 2*c];
      p1_due = p1_due | schedule[PLANE_EDGE + 2*c];
      held_due = held_due | schedule[RECIPROCAL_EDGE + 2*c + 1];
      multiply_due = multiply_due | schedule[RECIPROCAL_EDGE + 2*c] | schedule[RECIPROCAL_EDGE + 2*c + 1];
    end
  end

  logic [COEFFICIENT_COPIES-1:0] pos_select_q;
  logic [COEFFICIENT_COPIES-1:0] pos_select_second;
  logic [OPERAND_COPIES-1:0]     pos_select_p1;
  logic [OPERAND_COPIES-1:0]     pos_select_held;
  logic [OPERAND_COPIES-1:0]     pos_select_multiply;

  always_ff @(posedge clk) begin
    pos_select_q <= {COEFFICIENT_COPIES{q_due}};
    pos_select_second <= {COEFFICIENT_COPIES{q_due}};
    pos_select_p1 <= {OPERAND_COPIES{p1_due}};
    pos_select_held <= {OPERAND_COPIES{held_due}};
    pos_select_multiply <= {OPERAND_COPIES{multiply_due}};
  end

  // Plane coefficients, held from the first plane issue to the last
  logic [PLANE_BITS-1:0] pos_hold_planes_n;
  logic [PLANE_BITS-1:0] held_planes;

  for (genvar group = 0; group < HOLD_COPIES; group++) begin : g_hold
    localparam int LOW = group * LOAD_GROUP;
    localparam int WIDTH = LOW + LOAD_GROUP > PLANE_BITS ? PLANE_BITS - LOW : LOAD_GROUP;

    always_ff @(posedge clk) begin
      if (hold_load[group]) begin
        pos_hold_planes_n[LOW +: WIDTH] <= ~planes[LOW +: WIDTH];
      end
    end
  end

  assign held_planes = ~pos_hold_planes_n;

  // Plane unit 0 takes Q in a coarse pixel's first cycle and P2 in its second, plane unit 1 takes P1 in the first
  logic [3*32-1:0] first_plane;
  logic [3*32-1:0] second_plane;

  always_comb begin
    for (int bit_index = 0; bit_index < 3*32; bit_index++) begin
      automatic int copy = bit_index * COEFFICIENT_COPIES / (3*32);

      first_plane[bit_index] = pos_select_q[copy] ? held_planes[bit_index] : held_planes[6*32 + bit_index];
      second_plane[bit_index] = pos_select_second[copy] & held_planes[3*32 + bit_index];
    end
  end

  // Plane units
  logic [31:0] plane_first;
  logic [31:0] plane_second;

  cps_plane_eval u_plane_first (
    .clk   (clk),
    .a     (first_plane[0 +: 32]),
    .b     (first_plane[32 +: 32]),
    .c     (first_plane[64 +: 32]),
    .x     (position_x[0]),
    .y     (position_y[0]),
    .result(plane_first)
  );

  cps_plane_eval u_plane_second (
    .clk   (clk),
    .a     (second_plane[0 +: 32]),
    .b     (second_plane[32 +: 32]),
    .c     (second_plane[64 +: 32]),
    .x     (position_x[1]),
    .y     (position_y[1]),
    .result(plane_second)
  );

  // Reciprocal of q
  logic [31:0] reciprocal;

  cps_frcp u_reciprocal (
    .clk   (clk),
    .a     (plane_first),
    .result(reciprocal)
  );

  // p1 and p2 wait for the reciprocal; stage i holds the complement where i is even
  logic [31:0] pos_line [FRCP_LATENCY];
  logic [31:0] waited;

  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      pos_line[0][bit_index] <= ~(pos_select_p1[bit_index / LOAD_GROUP] ? plane_second[bit_index] :
                                  plane_first[bit_index]);
    end
    for (int i = 1; i < FRCP_LATENCY; i++) begin
      pos_line[i] <= ~pos_line[i-1];
    end
  end

  assign waited = (FRCP_LATENCY - 1) % 2 == 0 ? ~pos_line[FRCP_LATENCY-1] : pos_line[FRCP_LATENCY-1];

  // Reciprocal, held for b2 as its complement
  logic [31:0] pos_hold_reciprocal_n;
  logic [31:0] multiplicand;
  logic [31:0] multiplier;

  always_ff @(posedge clk) begin
    pos_hold_reciprocal_n <= ~reciprocal;
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      multiplicand[bit_index] = pos_select_multiply[bit_index / LOAD_GROUP] & waited[bit_index];
      multiplier[bit_index] = pos_select_held[bit_index / LOAD_GROUP] ? ~pos_hold_reciprocal_n[bit_index] :
                              reciprocal[bit_index];
    end
  end

  // Perspective multiply
  cps_fmul u_multiply (
    .clk   (clk),
    .a     (multiplicand),
    .b     (multiplier),
    .result(product)
  );

endmodule
