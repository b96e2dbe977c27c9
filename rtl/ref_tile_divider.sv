// Tile column of a position by a constant reciprocal multiply
module ref_tile_divider #(
  parameter int QUOTIENT_BITS = 9
) (
  input  logic signed [14:0] value,
  input  logic signed [26:0] offset,
  output logic [QUOTIENT_BITS-1:0] quotient
);

  // The multiplier 7282 = 2^13 - 2^10 + 2^7 - 2^4 + 2^1 exceeds 2^17 / 18 by 4 / 18, so the
  // quotient is exact for dividends below 32768. Corner offsets come in as multiples of 7282,
  // which keeps the corner adders out of the multiply.
  logic signed [26:0] extended;
  logic signed [26:0] product;

  assign extended = 27'(value);
  assign product = (extended <<< 13) - (extended <<< 10) + (extended <<< 7) - (extended <<< 4)
                   + (extended <<< 1) + offset;
  assign quotient = QUOTIENT_BITS'(product >>> 17);

endmodule
