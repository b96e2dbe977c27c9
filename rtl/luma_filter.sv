// Six-tap luma filter fL, reduced to a carry-save sum and carry
module luma_filter #(
  parameter int INPUT_BITS = 10,
  parameter int RESULT_BITS = 17,
  parameter logic [RESULT_BITS-1:0] BIAS = '0
) (
  input  logic [3:0] fraction,
  input  logic [5:0][INPUT_BITS-1:0] tap,
  output logic [RESULT_BITS-1:0] sum,
  output logic [RESULT_BITS-1:0] carry
);

  localparam int TAPS = 6;
  localparam int FRACTIONS = 16;
  localparam int MAGNITUDE_BITS = 7;
  localparam int PRODUCT_ROWS = TAPS * MAGNITUDE_BITS;
  localparam int ROWS = PRODUCT_ROWS + 1;

  typedef logic signed [7:0] coefficient_row_t [TAPS];

  // fL of H.266 for affine subblocks, tap 0 first
  localparam coefficient_row_t COEFFICIENT [FRACTIONS] = '{
    '{0, 0, 64, 0, 0, 0},
    '{1, -3, 63, 4, -2, 1},
    '{1, -5, 62, 8, -3, 1},
    '{2, -8, 60, 13, -4, 1},
    '{3, -10, 58, 17, -5, 1},
    '{3, -11, 52, 26, -8, 2},
    '{2, -9, 47, 31, -10, 3},
    '{3, -11, 45, 34, -10, 3},
    '{3, -11, 40, 40, -11, 3},
    '{3, -10, 34, 45, -11, 3},
    '{3, -10, 31, 47, -9, 2},
    '{2, -8, 26, 52, -11, 3},
    '{1, -5, 17, 58, -10, 3},
    '{1, -4, 13, 60, -8, 2},
    '{1, -3, 8, 62, -5, 1},
    '{1, -2, 4, 63, -3, 1}
  };

  // Taps 1 and 4 are never positive. Their magnitudes multiply the inverted inputs,
  // -c * x = c * ~x - c * (2^INPUT_BITS - 1), so every partial product is positive and the
  // per-fraction constant CORRECTION restores the difference together with BIAS.
  function automatic logic [TAPS-1:0] negative_taps();
    logic [TAPS-1:0] negative;
    negative = '0;
    for (int f = 0; f < FRACTIONS; f++) begin
      for (int k = 0; k < TAPS; k++) begin
        if (COEFFICIENT[f][k] < 0) begin
          negative[k] = 1'b1;
        end
      end
    end
    return negative;
  endfunction

  localparam logic [TAPS-1:0] NEGATIVE = negative_taps();

  function automatic logic [FRACTIONS-1:0][TAPS-1:0][MAGNITUDE_BITS-1:0] magnitude_table();
    logic [FRACTIONS-1:0][TAPS-1:0][MAGNITUDE_BITS-1:0] table_value;
    for (int f = 0; f < FRACTIONS; f++) begin
      for (int k = 0; k < TAPS; k++) begin
        table_value[f][k] = MAGNITUDE_BITS'(NEGATIVE[k] ? -COEFFICIENT[f][k] : COEFFICIENT[f][k]);
      end
    end
    return table_value;
  endfunction

  localparam logic [FRACTIONS-1:0][TAPS-1:0][MAGNITUDE_BITS-1:0] MAGNITUDE = magnitude_table();

  function automatic logic [FRACTIONS-1:0][RESULT_BITS-1:0] correction_table();
    logic [FRACTIONS-1:0][RESULT_BITS-1:0] table_value;
    longint correction;
    for (int f = 0; f < FRACTIONS; f++) begin
      correction = longint'(BIAS);
      for (int k = 0; k < TAPS; k++) begin
        if (NEGATIVE[k]) begin
          correction -= longint'(MAGNITUDE[f][k]) * ((longint'(1) << INPUT_BITS) - 1);
        end
      end
      table_value[f] = RESULT_BITS'(correction);
    end
    return table_value;
  endfunction

  localparam logic [FRACTIONS-1:0][RESULT_BITS-1:0] CORRECTION = correction_table();

  // Rows whose coefficient bit is zero for every fraction are left out of the adder tree.
  function automatic logic [ROWS-1:0][RESULT_BITS-1:0] present_bits();
    logic [ROWS-1:0][RESULT_BITS-1:0] present;
    logic used;
    present = '0;
    for (int k = 0; k < TAPS; k++) begin
      for (int b = 0; b < MAGNITUDE_BITS; b++) begin
        used = 1'b0;
        for (int f = 0; f < FRACTIONS; f++) begin
          used |= MAGNITUDE[f][k][b];
        end
        if (used) begin
          present[k * MAGNITUDE_BITS + b] = RESULT_BITS'({INPUT_BITS{1'b1}}) << b;
        end
      end
    end
    for (int f = 0; f < FRACTIONS; f++) begin
      present[PRODUCT_ROWS] |= CORRECTION[f];
    end
    return present;
  endfunction

  localparam logic [ROWS-1:0][RESULT_BITS-1:0] PRESENT = present_bits();

  // coefficient lookup
  logic [TAPS-1:0][MAGNITUDE_BITS-1:0] magnitude;
  logic [RESULT_BITS-1:0] correction;

  assign magnitude = MAGNITUDE[fraction];
  assign correction = CORRECTION[fraction];

  // partial products
  logic [ROWS-1:0][RESULT_BITS-1:0] row;

  always_comb begin
    logic [INPUT_BITS-1:0] multiplicand;
    for (int k = 0; k < TAPS; k++) begin
      multiplicand = NEGATIVE[k] ? ~tap[k] : tap[k];
      for (int b = 0; b < MAGNITUDE_BITS; b++) begin
        row[k * MAGNITUDE_BITS + b] = RESULT_BITS'(multiplicand & {INPUT_BITS{magnitude[k][b]}}) << b;
      end
    end
    row[PRODUCT_ROWS] = correction;
  end

  luma_compressor #(
    .ROWS(ROWS),
    .WIDTH(RESULT_BITS),
    .PRESENT(PRESENT)
  ) u_compressor (
    .operand(row),
    .sum(sum),
    .carry(carry)
  );

endmodule
