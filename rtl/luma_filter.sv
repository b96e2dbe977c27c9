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

  // fL of H.266 for affine subblocks, tap 0 leftmost
  function automatic logic signed [7:0] coefficient(input int fraction_value, input int k);
    logic [TAPS*8-1:0] row;
    case (fraction_value)
      0: row = {8'd0, 8'd0, 8'd64, 8'd0, 8'd0, 8'd0};
      1: row = {8'd1, -8'd3, 8'd63, 8'd4, -8'd2, 8'd1};
      2: row = {8'd1, -8'd5, 8'd62, 8'd8, -8'd3, 8'd1};
      3: row = {8'd2, -8'd8, 8'd60, 8'd13, -8'd4, 8'd1};
      4: row = {8'd3, -8'd10, 8'd58, 8'd17, -8'd5, 8'd1};
      5: row = {8'd3, -8'd11, 8'd52, 8'd26, -8'd8, 8'd2};
      6: row = {8'd2, -8'd9, 8'd47, 8'd31, -8'd10, 8'd3};
      7: row = {8'd3, -8'd11, 8'd45, 8'd34, -8'd10, 8'd3};
      8: row = {8'd3, -8'd11, 8'd40, 8'd40, -8'd11, 8'd3};
      9: row = {8'd3, -8'd10, 8'd34, 8'd45, -8'd11, 8'd3};
      10: row = {8'd3, -8'd10, 8'd31, 8'd47, -8'd9, 8'd2};
      11: row = {8'd2, -8'd8, 8'd26, 8'd52, -8'd11, 8'd3};
      12: row = {8'd1, -8'd5, 8'd17, 8'd58, -8'd10, 8'd3};
      13: row = {8'd1, -8'd4, 8'd13, 8'd60, -8'd8, 8'd2};
      14: row = {8'd1, -8'd3, 8'd8, 8'd62, -8'd5, 8'd1};
      default: row = {8'd1, -8'd2, 8'd4, 8'd63, -8'd3, 8'd1};
    endcase
    return row[8 * (TAPS - 1 - k) +: 8];
  endfunction

  // Taps 1 and 4 are never positive. Their magnitudes multiply the inverted inputs,
  // -c * x = c * ~x - c * (2^INPUT_BITS - 1), so every partial product is positive and the
  // per-fraction constant in CORRECTION restores the difference together with BIAS.
  function automatic logic [TAPS-1:0] negative_taps();
    logic [TAPS-1:0] negative;
    negative = '0;
    for (int f = 0; f < FRACTIONS; f++) begin
      for (int k = 0; k < TAPS; k++) begin
        if (coefficient(f, k) < 0) begin
          negative[k] = 1'b1;
        end
      end
    end
    return negative;
  endfunction

  localparam logic [TAPS-1:0] NEGATIVE = negative_taps();

  // Tables are flat vectors, fraction-major, so that every simulator takes them as parameters.
  function automatic logic [FRACTIONS*TAPS*MAGNITUDE_BITS-1:0] magnitude_table();
    logic [FRACTIONS*TAPS*MAGNITUDE_BITS-1:0] table_value;
    for (int f = 0; f < FRACTIONS; f++) begin
      for (int k = 0; k < TAPS; k++) begin
        table_value[(f * TAPS + k) * MAGNITUDE_BITS +: MAGNITUDE_BITS] =
          MAGNITUDE_BITS'(NEGATIVE[k] ? -coefficient(f, k) : coefficient(f, k));
      end
    end
    return table_value;
  endfunction

  localparam logic [FRACTIONS*TAPS*MAGNITUDE_BITS-1:0] MAGNITUDE = magnitude_table();

  function automatic logic [FRACTIONS*RESULT_BITS-1:0] correction_table();
    logic [FRACTIONS*RESULT_BITS-1:0] table_value;
    longint correction;
    for (int f = 0; f < FRACTIONS; f++) begin
      correction = longint'(BIAS);
      for (int k = 0; k < TAPS; k++) begin
        if (NEGATIVE[k]) begin
          correction -= longint'(MAGNITUDE[(f * TAPS + k) * MAGNITUDE_BITS +: MAGNITUDE_BITS]) * ((longint'(1) << INPUT_BITS) - 1);
        end
      end
      table_value[f * RESULT_BITS +: RESULT_BITS] = correction[RESULT_BITS-1:0];
    end
    return table_value;
  endfunction

  localparam logic [FRACTIONS*RESULT_BITS-1:0] CORRECTION = correction_table();

  // Rows whose coefficient bit is zero for every fraction are left out of the adder tree.
  function automatic logic [ROWS*RESULT_BITS-1:0] present_bits();
    logic [ROWS*RESULT_BITS-1:0] present;
    logic [RESULT_BITS-1:0] inputs;
    logic used;
    present = '0;
    inputs = '0;
    inputs[INPUT_BITS-1:0] = '1;
    for (int k = 0; k < TAPS; k++) begin
      for (int b = 0; b < MAGNITUDE_BITS; b++) begin
        used = 1'b0;
        for (int f = 0; f < FRACTIONS; f++) begin
          used |= MAGNITUDE[(f * TAPS + k) * MAGNITUDE_BITS + b];
        end
        if (used) begin
          present[(k * MAGNITUDE_BITS + b) * RESULT_BITS +: RESULT_BITS] = inputs << b;
        end
      end
    end
    for (int f = 0; f < FRACTIONS; f++) begin
      present[PRODUCT_ROWS * RESULT_BITS +: RESULT_BITS] |= CORRECTION[f * RESULT_BITS +: RESULT_BITS];
    end
    return present;
  endfunction

  localparam logic [ROWS*RESULT_BITS-1:0] PRESENT = present_bits();

  // coefficient lookup
  logic [TAPS*MAGNITUDE_BITS-1:0] magnitude;
  logic [RESULT_BITS-1:0] correction;

  assign magnitude = MAGNITUDE[fraction * TAPS * MAGNITUDE_BITS +: TAPS * MAGNITUDE_BITS];
  assign correction = CORRECTION[fraction * RESULT_BITS +: RESULT_BITS];

  // partial products
  logic [ROWS-1:0][RESULT_BITS-1:0] row;

  always_comb begin
    logic [INPUT_BITS-1:0] multiplicand;
    logic [RESULT_BITS-1:0] product;
    for (int k = 0; k < TAPS; k++) begin
      multiplicand = NEGATIVE[k] ? ~tap[k] : tap[k];
      for (int b = 0; b < MAGNITUDE_BITS; b++) begin
        product = '0;
        product[INPUT_BITS-1:0] = multiplicand & {INPUT_BITS{magnitude[k * MAGNITUDE_BITS + b]}};
        row[k * MAGNITUDE_BITS + b] = product << b;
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
