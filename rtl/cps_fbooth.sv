// Radix-4 Booth partial product rows, each sign-extended and taken modulo 2^WIDTH.
// A negative row is the one's complement of its multiple, and its increment sits in
// the free low bits of the next row. The last row's increment is an output of its
// own, since only the caller knows a free place for it.
// With a constant zero below the multiplier, digit 0 would have no recoding gate and
// the multiplier's two low bits would select a whole row each. The caller therefore
// gives a live signal as the bit below, one that is zero whenever the product is used,
// such as a NaN flag.
module cps_fbooth #(
  parameter int MULTIPLICAND_WIDTH = 24,
  parameter bit MULTIPLICAND_SIGNED = 1'b0,
  parameter int MULTIPLIER_WIDTH = 17,
  parameter bit MULTIPLIER_SIGNED = 1'b0,
  parameter bit NEGATE = 1'b0,
  parameter int WIDTH = 26,
  parameter int DIGITS = (MULTIPLIER_WIDTH + 2) / 2
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic                          below,
  output logic [WIDTH-1:0]              rows [DIGITS],
  output logic                          last_increment
);

  localparam int MULTIPLE_WIDTH = MULTIPLICAND_WIDTH + 2;

  // Recoding input
  // The multiplier is extended by at least one bit, so an unsigned multiplier keeps
  // its top digit positive.
  logic [2 * DIGITS:0] recoded;
  logic                multiplier_fill;

  assign multiplier_fill = MULTIPLIER_SIGNED ? multiplier[MULTIPLIER_WIDTH-1] : 1'b0;
  assign recoded = {{(2 * DIGITS - MULTIPLIER_WIDTH){multiplier_fill}}, multiplier, below};

  // Multiples
  logic signed [MULTIPLE_WIDTH-1:0] single;
  logic signed [MULTIPLE_WIDTH-1:0] double;
  logic                             multiplicand_fill;

  assign multiplicand_fill = MULTIPLICAND_SIGNED ? multiplicand[MULTIPLICAND_WIDTH-1] : 1'b0;
  assign single = {{2{multiplicand_fill}}, multiplicand};
  assign double = {multiplicand_fill, multiplicand, 1'b0};

  // Rows
  logic [DIGITS-1:0] increments;

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      logic [2:0]                       triple;
      logic                             one;
      logic                             two;
      logic signed [MULTIPLE_WIDTH-1:0] value;

      triple = recoded[2 * i +: 3];
      one = triple[1] ^ triple[0];
      two = triple == 3'b100 || triple == 3'b011;
      increments[i] = (triple[2] ^ NEGATE) && (one || two);
      value = (one ? single : '0) | (two ? double : '0);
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
