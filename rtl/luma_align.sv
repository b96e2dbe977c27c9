// Luma window alignment
//
// Turns the six luma macro words of a read cycle into the two nine-sample window rows. The
// first stage registers the words beside the macros and decodes, for each window sample, the
// group and sample position that it comes from. The second stage picks the samples out of the
// bank of each row. Clamping the position to the picture repeats the edge sample where the
// window leaves the picture.
module luma_align
  import affine_mc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic read_valid,
  input  luma_read_t read,
  input  logic [5:0][63:0] read_data,
  output logic rows_valid,
  output luma_rows_t rows
);

  localparam int WINDOW = 9;
  localparam int GROUPS = 3;
  localparam int WORD_SAMPLES = 6;

  // sample source decode
  localparam int SOURCES = GROUPS * WORD_SAMPLES;

  // The source of each sample is kept one-hot, which turns the wide sample selection of the
  // second stage into AND-OR gates instead of a tree of multiplexers.
  logic [WINDOW-1:0][SOURCES-1:0] source;

  // Clip3(0, limit, offset + i) is decoded by comparing offset against constants, so no adder
  // sits in front of the capture register. Position m is taken when the sample lies inside the
  // picture and offset equals m - i, or when it is clamped at an edge that is position m.
  always_comb begin
    logic signed [6:0] offset;
    logic signed [6:0] beyond;
    logic at_left;
    logic at_right;
    logic [SOURCES-1:0] position;
    offset = 7'(read.select.offset);
    beyond = offset - signed'({2'b00, read.select.limit});
    for (int i = 0; i < WINDOW; i++) begin
      at_left = offset <= 7'(-i);
      at_right = beyond >= 7'(-i);
      position[0] = at_left || (at_right && read.select.limit == 5'd0);
      for (int m = 1; m < SOURCES; m++) begin
        position[m] = !at_left && (at_right ? read.select.limit == 5'(m) : offset == 7'(m - i));
      end

      // word w of the window sits in group (first_group + w) mod 3
      case (read.select.first_group)
        2'd1: source[i] = {position[SOURCES-WORD_SAMPLES-1:0], position[SOURCES-1:SOURCES-WORD_SAMPLES]};
        2'd2: source[i] = {position[SOURCES-2*WORD_SAMPLES-1:0], position[SOURCES-1:SOURCES-2*WORD_SAMPLES]};
        default: source[i] = position;
      endcase
    end
  end

  // capture stage
  logic capture_valid;
  logic [1:0] capture_row_valid;
  logic [1:0] capture_row_parity;
  logic capture_first;
  logic capture_last;
  luma_tag_t capture_tag;
  logic [WINDOW-1:0][SOURCES-1:0] capture_source;
  logic [5:0][WORD_BITS-1:0] word;
  logic [5:0][WORD_BITS-1:0] capture_word;

  for (genvar m = 0; m < 6; m++) begin : g_word
    assign word[m] = read_data[m][WORD_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_row_valid <= read.row_valid;
    capture_row_parity <= read.row_parity;
    capture_first <= read.first;
    capture_last <= read.last;
    capture_tag <= read.tag;
    capture_source <= source;
    capture_word <= word;
  end

  // align stage
  logic [1:0][WINDOW-1:0][SAMPLE_BITS-1:0] aligned;

  always_comb begin
    logic [SOURCES*SAMPLE_BITS-1:0] bank;
    for (int n = 0; n < 2; n++) begin
      for (int g = 0; g < GROUPS; g++) begin
        bank[g * WORD_BITS +: WORD_BITS] = capture_word[GROUPS * capture_row_parity[n] + g];
      end
      for (int i = 0; i < WINDOW; i++) begin
        aligned[n][i] = '0;
        for (int m = 0; m < SOURCES; m++) begin
          aligned[n][i] |= bank[m * SAMPLE_BITS +: SAMPLE_BITS] & {SAMPLE_BITS{capture_source[i][m]}};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_valid <= 1'b0;
    end else begin
      rows_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    rows.row_valid <= capture_row_valid;
    rows.sample <= aligned;
    rows.first <= capture_first;
    rows.last <= capture_last;
    rows.tag <= capture_tag;
  end

endmodule
