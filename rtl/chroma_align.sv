// Chroma read alignment: three macro words into one window row of seven Cb/Cr pairs.
// The first stage registers the words beside the macros with their read tag. The second
// places pair i of the row at linear position Clip3(0, limit, offset + i) of the three
// words, where word position / 3 lies in macro group (first_group + position / 3) mod 3,
// and registers the row.
module chroma_align
  import affine_mc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic read_valid,
  input  chroma_read_t read,
  input  logic [2:0][63:0] read_data,
  output logic row_valid,
  output chroma_row_t row
);

  localparam int PAIR_BITS = 2 * SAMPLE_BITS;

  logic [3:0] last_pair;
  logic [6:0][2:0][2:0] choice;
  logic capture_valid;
  logic [6:0][2:0][2:0] capture_choice;
  logic capture_first;
  logic capture_last;
  chroma_tag_t capture_tag;
  logic [2:0][2:0][PAIR_BITS-1:0] capture_pair;
  logic [6:0][PAIR_BITS-1:0] aligned_pair;
  logic [2:0][3:0] unused_data;

  // three words hold nine pairs
  assign last_pair = (read.select.limit > 5'd8) ? 4'd8 : 4'(read.select.limit);

  // The source of each pair is decoded ahead of the capture register, which leaves the
  // alignment stage a one-hot selection among the nine captured pairs.
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      logic signed [6:0] unclamped;
      logic [3:0] position;
      logic [1:0] word;
      logic [1:0] pair;
      logic [1:0] group;

      unclamped = 7'(read.select.offset) + 7'(i);
      if (unclamped < 0) begin
        position = '0;
      end else if (unclamped > $signed({3'b000, last_pair})) begin
        position = last_pair;
      end else begin
        position = 4'(unclamped);
      end

      word = 2'(position / 4'd3);
      pair = 2'(position % 4'd3);
      group = 2'((3'(read.select.first_group) + 3'(word)) % 3'd3);
      for (int g = 0; g < 3; g++) begin
        for (int n = 0; n < 3; n++) begin
          choice[i][g][n] = (group == 2'(g)) && (pair == 2'(n));
        end
      end
    end
  end

  // capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_choice <= choice;
    capture_first <= read.first;
    capture_last <= read.last;
    capture_tag <= read.tag;
    for (int group = 0; group < 3; group++) begin
      capture_pair[group] <= read_data[group][3*PAIR_BITS-1:0];
    end
  end

  // bits 63:60 are written as zero and never read
  always_comb begin
    for (int group = 0; group < 3; group++) begin
      unused_data[group] = read_data[group][63:3*PAIR_BITS];
    end
  end

  // alignment
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      aligned_pair[i] = '0;
      for (int g = 0; g < 3; g++) begin
        for (int n = 0; n < 3; n++) begin
          aligned_pair[i] = aligned_pair[i] | ({PAIR_BITS{capture_choice[i][g][n]}} & capture_pair[g][n]);
        end
      end
    end
  end

  // aligned row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      row.cb[i] <= aligned_pair[i][SAMPLE_BITS-1:0];
      row.cr[i] <= aligned_pair[i][PAIR_BITS-1:SAMPLE_BITS];
    end
    row.first <= capture_first;
    row.last <= capture_last;
    row.tag <= capture_tag;
  end

endmodule
