// Picture edges in samples, tiles and words for the window and read stages
module ref_limits (
  input  logic clk,
  input  logic [12:0] width,
  input  logic [12:0] height,
  output logic [12:0] luma_x_last,
  output logic [12:0] luma_y_last,
  output logic [11:0] chroma_x_last,
  output logic [11:0] chroma_y_last,
  output logic [8:0] last_column,
  output logic [8:0] last_row,
  output logic [4:0] luma_x_remainder,
  output logic [3:0] chroma_x_remainder,
  output logic [3:0] luma_y_remainder,
  output logic [2:0] chroma_y_remainder
);

  // These registers settle three edges after a picture change. The picture changes only while
  // the unit is idle, and a command needs at least four cycles to become a descriptor here.
  logic [8:0] quotient;

  // last samples
  always_ff @(posedge clk) begin
    luma_x_last <= width - 13'd1;
    luma_y_last <= height - 13'd1;
    chroma_x_last <= width[12:1] - 12'd1;
    chroma_y_last <= height[12:1] - 12'd1;
  end

  // last tile column and row
  ref_tile_divider u_last_column (
    .value({2'b00, luma_x_last}),
    .offset(27'sd0),
    .quotient(quotient)
  );

  always_ff @(posedge clk) begin
    last_column <= quotient;
    last_row <= luma_y_last[12:4];
  end

  // edge remainders
  // With the even sizes of 4:2:0 video the chroma edge falls in the same tile column and row as
  // the luma edge, so the chroma remainders are the luma ones halved.
  always_ff @(posedge clk) begin
    luma_x_remainder <= luma_x_last[4:0] - 5'(last_column * 5'd18);
  end

  assign chroma_x_remainder = luma_x_remainder[4:1];
  assign luma_y_remainder = luma_y_last[3:0];
  assign chroma_y_remainder = luma_y_last[3:1];

endmodule
