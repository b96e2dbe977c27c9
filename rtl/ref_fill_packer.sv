// Fill packer: assembles one tile row from one or two beats and writes it as three macro words
module ref_fill_packer (
  input  logic clk,
  input  logic rst_n,
  input  logic beat_valid,
  input  logic [15:0][9:0] beat_sample,
  input  logic [7:0] beat_rotate,
  input  logic beat_head,
  input  logic beat_tail,
  input  logic beat_chroma,
  input  logic [3:0] beat_row,
  input  logic [3:0] beat_slot,
  input  logic finish,
  output logic [5:0] luma_write_enable,
  output logic [5:0][6:0] luma_write_address,
  output logic [5:0][63:0] luma_write_data,
  output logic [2:0] chroma_write_enable,
  output logic [2:0][6:0] chroma_write_address,
  output logic [2:0][63:0] chroma_write_data,
  output logic done_valid,
  output logic [3:0] done_slot,
  output logic busy
);

  logic [7:0][19:0] beat_pair;
  logic [7:0][19:0] rotated_pair;
  logic [8:0] first_beat;
  logic [8:0] load_pair;
  logic [8:0][19:0] row_pair;
  logic [6:0] write_address;
  logic finish_pending;

  // rotate the row start to pair 0
  assign beat_pair = beat_sample;

  always_comb begin
    rotated_pair = '0;
    for (int r = 0; r < 8; r++) begin
      for (int j = 0; j < 8; j++) begin
        rotated_pair[j] |= {20{beat_rotate[r]}} & beat_pair[(j + r) % 8];
      end
    end
  end

  // Pair j of the row sits in the first beat while j + rotate < 8. A single-beat row loads
  // every pair, so the pairs past the picture's right edge hold defined values.
  always_comb begin
    for (int j = 0; j < 9; j++) begin
      first_beat[j] = 1'b0;
      for (int r = 0; r < 8; r++) begin
        if (j + r < 8) begin
          first_beat[j] |= beat_rotate[r];
        end
      end
      if (first_beat[j]) begin
        load_pair[j] = beat_valid && beat_head;
      end else begin
        load_pair[j] = beat_valid && beat_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 9; j++) begin
      if (load_pair[j]) begin
        row_pair[j] <= rotated_pair[j % 8];
      end
    end
  end

  // macro write, the cycle after the row's last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_write_enable <= '0;
      chroma_write_enable <= '0;
      finish_pending <= 1'b0;
      done_valid <= 1'b0;
      done_slot <= '0;
    end else begin
      luma_write_enable <= '0;
      chroma_write_enable <= '0;
      if (beat_valid && beat_tail) begin
        if (beat_chroma) begin
          chroma_write_enable <= 3'b111;
        end else if (beat_row[0]) begin
          luma_write_enable <= 6'b111000;
        end else begin
          luma_write_enable <= 6'b000111;
        end
      end
      finish_pending <= finish;
      done_valid <= finish_pending;
      if (finish_pending) begin
        done_slot <= write_address[6:3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_chroma) begin
      write_address <= {beat_slot, beat_row[2:0]};
    end else begin
      write_address <= {beat_slot, beat_row[3:1]};
    end
  end

  // word g holds pairs 3g to 3g+2, for luma and chroma alike
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      for (int p = 0; p < 2; p++) begin
        luma_write_address[3 * p + g] = write_address;
        luma_write_data[3 * p + g] = {4'd0, row_pair[3 * g + 2], row_pair[3 * g + 1], row_pair[3 * g]};
      end
      chroma_write_address[g] = write_address;
      chroma_write_data[g] = {4'd0, row_pair[3 * g + 2], row_pair[3 * g + 1], row_pair[3 * g]};
    end
  end

  assign busy = finish_pending || done_valid;

endmodule
