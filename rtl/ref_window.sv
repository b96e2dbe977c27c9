// Clamped reference window of a descriptor and the tile keys of its corners
module ref_window (
  input  logic chroma,
  input  logic signed [15:0] x_int,
  input  logic signed [15:0] y_int,
  input  logic [12:0] luma_x_last,
  input  logic [12:0] luma_y_last,
  input  logic [11:0] chroma_x_last,
  input  logic [11:0] chroma_y_last,
  input  logic [8:0] last_column,
  output logic [8:0] left_column,
  output logic [8:0] right_column,
  output logic [8:0] top_row,
  output logic [8:0] bottom_row,
  output logic x_below,
  output logic [4:0] x_low,
  output logic signed [4:0] y_position
);

  logic signed [16:0] left;
  logic signed [16:0] right;
  logic signed [16:0] top;
  logic signed [16:0] bottom;
  logic signed [16:0] x_last;
  logic signed [16:0] y_last;
  logic left_above;
  logic right_below;
  logic right_above;
  logic top_below;
  logic top_above;
  logic bottom_below;
  logic bottom_above;
  logic signed [14:0] scaled;
  logic signed [26:0] right_offset;
  logic [8:0] left_quotient;
  logic [8:0] right_quotient;
  logic [12:0] top_clamped;
  logic [12:0] bottom_clamped;

  // window corners
  assign left = {x_int[15], x_int} - (chroma ? 17'sd1 : 17'sd2);
  assign right = {x_int[15], x_int} + (chroma ? 17'sd5 : 17'sd6);
  assign top = {y_int[15], y_int} - (chroma ? 17'sd1 : 17'sd2);
  assign bottom = {y_int[15], y_int} + (chroma ? 17'sd5 : 17'sd6);

  assign x_last = chroma ? {5'd0, chroma_x_last} : {4'd0, luma_x_last};
  assign y_last = chroma ? {5'd0, chroma_y_last} : {4'd0, luma_y_last};

  // position against the picture
  assign x_below = left[16];
  assign left_above = left > x_last;
  assign right_below = right[16];
  assign right_above = right > x_last;
  assign top_below = top[16];
  assign top_above = top > y_last;
  assign bottom_below = bottom[16];
  assign bottom_above = bottom > y_last;

  // tile columns
  // Luma columns are 18 samples wide and chroma columns 9, so chroma divides twice its position.
  assign scaled = chroma ? {x_int[13:0], 1'b0} : x_int[14:0];
  assign right_offset = chroma ? 27'sd72820 : 27'sd43692;

  ref_tile_divider u_left_divider (
    .value(scaled),
    .offset(-27'sd14564),
    .quotient(left_quotient)
  );

  ref_tile_divider u_right_divider (
    .value(scaled),
    .offset(right_offset),
    .quotient(right_quotient)
  );

  always_comb begin
    if (x_below) begin
      left_column = '0;
    end else if (left_above) begin
      left_column = last_column;
    end else begin
      left_column = left_quotient;
    end

    if (right_below) begin
      right_column = '0;
    end else if (right_above) begin
      right_column = last_column;
    end else begin
      right_column = right_quotient;
    end
  end

  // first column within its word group
  always_comb begin
    if (x_below) begin
      x_low = (left < -17'sd9) ? 5'b10111 : left[4:0];
    end else if (left_above) begin
      x_low = x_last[4:0];
    end else begin
      x_low = left[4:0];
    end
  end

  // tile rows
  always_comb begin
    if (top_below) begin
      top_clamped = '0;
    end else if (top_above) begin
      top_clamped = y_last[12:0];
    end else begin
      top_clamped = top[12:0];
    end

    if (bottom_below) begin
      bottom_clamped = '0;
    end else if (bottom_above) begin
      bottom_clamped = y_last[12:0];
    end else begin
      bottom_clamped = bottom[12:0];
    end
  end

  assign top_row = 9'(top_clamped >> (chroma ? 3 : 4));
  assign bottom_row = 9'(bottom_clamped >> (chroma ? 3 : 4));

  // first row within its tile
  always_comb begin
    if (top_below) begin
      y_position = (top < -17'sd9) ? -5'sd9 : top[4:0];
    end else if (chroma) begin
      y_position = {2'b00, top_clamped[2:0]};
    end else begin
      y_position = {1'b0, top_clamped[3:0]};
    end
  end

endmodule
