// Radix-4 Booth partial product rows, each sign-extended and taken modulo 2^WIDTH.
// A negative row is the one's complement of its multiple, and its increment sits in
// the free low bits of the next row. The last row's increment is an output of its
// own, since only the caller knows a free place for it.
// With a constant zero below the multiplier, digit 0 would have no recoding gate and
// the multiplier's two low bits would select a whole row each. The caller therefore
// gives a live signal as the bit below, one that is zero whenever the product is used,
// such as a NaN flag.
// A multiplicand that comes straight from a register can be given in several equal
// copies, and digit i then reads copy i * MULTIPLICAND_COPIES / DIGITS, so that each
// register copy sees only its share of the rows.
module cps_fbooth #(
  parameter int MULTIPLICAND_WIDTH = 24,
  parameter bit MULTIPLICAND_SIGNED = 1'b0,
  parameter int MULTIPLICAND_COPIES = 1,
  parameter int MULTIPLIER_WIDTH = 17,
  parameter bit MULTIPLIER_SIGNED = 1'b0,
  parameter bit NEGATE = 1'b0,
  parameter int WIDTH = 26,
  parameter int DIGITS = (MULTIPLIER_WIDTH + 2) / 2
) (
  input  logic [MULTIPLICAND_COPIES-1:0][MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]                            multiplier,
  input  logic                                                   below,
  output logic [WIDTH-1:0]                                       rows [DIGITS],
  output logic                                                   last_increment
);

  localparam int MULTIPLE_WIDTH = MULTIPLICAND_WIDTH + 2;

  // Recoding input
  // The multiplier is extended by at least one bit, so an unsigned multiplier keeps
  // its top digit positive.
  logic [2 * DIGITS:0] recoded;
  logic                multiplier_fill;

  assign multiplier_fill = MULTIPLIER_SIGNED ? multiplier[MULTIPLIER_WIDTH-1] : 1'b0;
  assign recoded = {{(2 * DIGITS - MULTIPLIER_WIDTH){multiplier_fill}}, multiplier, below};

  // Multiples of each copy
  logic signed [MULTIPLE_WIDTH-1:0] single [MULTIPLICAND_COPIES];
  logic signed [MULTIPLE_WIDTH-1:0] double [MULTIPLICAND_COPIES];

  always_comb begin
    for (int copy = 0; copy < MULTIPLICAND_COPIES; copy++) begin
      logic fill;

      fill = MULTIPLICAND_SIGNED ? multiplicand[copy][MULTIPLICAND_WIDTH-1] : 1'b0;
      single[copy] = {{2{fill}}, multiplicand[copy]};
      double[copy] = {fill, multiplicand[copy], 1'b0};
    end
  end

  // Rows
  logic [DIGITS-1:0] increments;

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      logic [2:0]                       triple;
      logic                             one;
      logic                             two;
      logic signed [MULTIPLE_WIDTH-1:0] value;
      int                               copy;

      copy = i * MULTIPLICAND_COPIES / DIGITS;
      triple = recoded[2 * i +: 3];
      one = triple[1] ^ triple[0];
      two = triple == 3'b100 || triple == 3'b011;
      increments[i] = (triple[2] ^ NEGATE) && (one || two);
      value = (one ? single[copy] : '0) | (two ? double[copy] : '0);
      value = value ^ {MULTIPLE_WIDTH{increments[i]}};
      rows[i] = WIDTH'(value) << (2 * i);
    end

    for (int i = 1; i < DIGITS; i++) begin
      if (2 * i - 2 < WIDTH) begin
        rows[i][2 * i - 2] = increments[i - 1];
      end
    end
  end

  assign last_increment = increments[DIGITS-1];

endmodule
