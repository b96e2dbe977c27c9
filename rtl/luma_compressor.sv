// Dadda reduction of partial-product rows to a sum and a carry row
module luma_compressor #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter logic [ROWS*WIDTH-1:0] PRESENT = '1
) (
  input  logic [ROWS-1:0][WIDTH-1:0] operand,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Column heights allowed after each level, counted back from the last level: 2, 3, 4, 6, 9, ...
  function automatic int level_height(input int level);
    int height;
    height = 2;
    for (int l = 0; l < level; l++) begin
      height = height * 3 / 2;
    end
    return height;
  endfunction

  function automatic int tallest_column();
    int tallest;
    int height;
    tallest = 0;
    for (int c = 0; c < WIDTH; c++) begin
      height = 0;
      for (int r = 0; r < ROWS; r++) begin
        height += int'(PRESENT[r * WIDTH + c]);
      end
      if (height > tallest) begin
        tallest = height;
      end
    end
    return tallest;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (level_height(levels) < tallest_column()) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Bits that PRESENT marks as absent are known zero and take no adder. On each level, columns
  // are taken from the least significant end, and full or half adders bring every column down to
  // the allowed height, counting the carries that arrive from the column below. Carries out of the
  // top column are dropped, so the result is modulo 2^WIDTH.
  always_comb begin
    logic [WIDTH-1:0][ROWS-1:0] column;
    logic [WIDTH-1:0][ROWS-1:0] next_column;
    int height [WIDTH];
    int next_height [WIDTH];
    int limit;
    int remaining;
    int used;

    // gather present bits
    column = '0;
    for (int c = 0; c < WIDTH; c++) begin
      height[c] = 0;
      for (int r = 0; r < ROWS; r++) begin
        if (PRESENT[r * WIDTH + c]) begin
          column[c][height[c]] = operand[r][c];
          height[c]++;
        end
      end
    end

    // adder levels
    for (int level = LEVELS - 1; level >= 0; level--) begin
      limit = level_height(level);
      next_column = '0;
      for (int c = 0; c < WIDTH; c++) begin
        next_height[c] = 0;
      end
      for (int c = 0; c < WIDTH; c++) begin
        used = 0;
        remaining = height[c] + next_height[c];
        while (remaining > limit && height[c] - used >= 2) begin
          if (remaining - limit >= 2 && height[c] - used >= 3) begin
            next_column[c][next_height[c]] = column[c][used] ^ column[c][used+1] ^ column[c][used+2];
            if (c + 1 < WIDTH) begin
              next_column[c+1][next_height[c+1]] = (column[c][used] & column[c][used+1])
                                                 | (column[c][used] & column[c][used+2])
                                                 | (column[c][used+1] & column[c][used+2]);
              next_height[c+1]++;
            end
            used += 3;
            remaining -= 2;
          end else begin
            next_column[c][next_height[c]] = column[c][used] ^ column[c][used+1];
            if (c + 1 < WIDTH) begin
              next_column[c+1][next_height[c+1]] = column[c][used] & column[c][used+1];
              next_height[c+1]++;
            end
            used += 2;
            remaining -= 1;
          end
          next_height[c]++;
        end
        for (int i = used; i < height[c]; i++) begin
          next_column[c][next_height[c]] = column[c][i];
          next_height[c]++;
        end
      end
      column = next_column;
      for (int c = 0; c < WIDTH; c++) begin
        height[c] = next_height[c];
      end
    end

    // last two rows
    for (int c = 0; c < WIDTH; c++) begin
      sum[c] = height[c] > 0 ? column[c][0] : 1'b0;
      carry[c] = height[c] > 1 ? column[c][1] : 1'b0;
    end
  end

endmodule
