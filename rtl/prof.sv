// PROF correction of interpolated luma subblocks, one row of four samples per cycle.
// Offset entries, one per coded unit, wait in a four-entry queue whose head belongs to the
// coded unit now passing. Rows arrive in order from the interpolator, and each waits in the
// current row register until the row below it arrives, which its vertical gradient needs.
// Three stages follow: gradients with the row's offsets, the sum of both products, and the
// clipped correction added to the sample.
module prof
  import affine_mc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic offsets_valid,
  output logic offsets_ready,
  input  prof_offsets_t offsets,
  input  logic pred_valid,
  output logic pred_ready,
  input  luma_pred_row_t pred,
  output logic quad_valid,
  input  logic quad_ready,
  output luma_quad_t quad
);

  localparam int QUEUE_DEPTH = 4;
  localparam int SHIFTED_BITS = 10;
  localparam int GRADIENT_BITS = 11;
  localparam int OFFSET_BITS = 6;
  localparam int SUM_BITS = 17;

  localparam logic signed [SUM_BITS-1:0] CORRECTION_MAX = 8191;
  localparam logic signed [SUM_BITS-1:0] CORRECTION_MIN = -8192;

  typedef logic signed [SHIFTED_BITS-1:0] shifted_t;
  typedef logic signed [GRADIENT_BITS-1:0] gradient_t;
  typedef logic signed [OFFSET_BITS-1:0] offset_t;
  typedef logic signed [SUM_BITS-1:0] sum_t;

  // A border sample enters the gradient as (R << 4) >> 6, which is R >> 2.
  function automatic shifted_t border_shifted(input logic [SAMPLE_BITS-1:0] sample);
    border_shifted = shifted_t'(sample >> 2);
  endfunction

  function automatic shifted_t inner_shifted(input logic [PRED_BITS-1:0] sample);
    inner_shifted = shifted_t'(signed'(sample) >>> 6);
  endfunction

  // Radix-4 Booth term of a gradient for digit bits {o[2i+1], o[2i], o[2i-1]}; a negative
  // term is the complement, and its +1 comes from booth_correction.
  function automatic sum_t booth_term(input gradient_t gradient, input logic [2:0] digit);
    case (digit)
      3'b001, 3'b010: booth_term = SUM_BITS'(gradient);
      3'b011: booth_term = SUM_BITS'(gradient) <<< 1;
      3'b100: booth_term = ~(SUM_BITS'(gradient) <<< 1);
      3'b101, 3'b110: booth_term = ~SUM_BITS'(gradient);
      default: booth_term = '0;
    endcase
  endfunction

  function automatic sum_t booth_correction(input offset_t offset);
    logic [OFFSET_BITS:0] bits;
    bits = {offset, 1'b0};
    booth_correction = '0;
    for (int i = 0; i < OFFSET_BITS / 2; i++) begin
      booth_correction[2*i] = bits[2*i+2] & ~(bits[2*i+1] & bits[2*i]);
    end
  endfunction

  // gH * offset_x + gV * offset_y as one multi-operand addition
  function automatic sum_t product_sum(input gradient_t horizontal, input offset_t horizontal_offset,
                                       input gradient_t vertical, input offset_t vertical_offset);
    logic [OFFSET_BITS:0] bits_x;
    logic [OFFSET_BITS:0] bits_y;
    bits_x = {horizontal_offset, 1'b0};
    bits_y = {vertical_offset, 1'b0};
    product_sum = booth_term(horizontal, bits_x[2:0])
                + (booth_term(horizontal, bits_x[4:2]) <<< 2)
                + (booth_term(horizontal, bits_x[6:4]) <<< 4)
                + booth_term(vertical, bits_y[2:0])
                + (booth_term(vertical, bits_y[4:2]) <<< 2)
                + (booth_term(vertical, bits_y[6:4]) <<< 4)
                + booth_correction(horizontal_offset)
                + booth_correction(vertical_offset);
  endfunction

  logic advance;
  logic issue;

  // offset queue
  // Entries shift toward the head, so the head is always entry 0 and needs no read pointer.
  prof_offsets_t entry [QUEUE_DEPTH];
  logic [2:0] count;
  logic head_valid;
  logic push;
  logic pop;

  assign head_valid = count != 3'd0;
  assign offsets_ready = count != 3'(QUEUE_DEPTH);
  assign push = offsets_valid & offsets_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push && 3'(i) == count - 3'(pop)) begin
        entry[i] <= offsets;
      end else if (pop && i < QUEUE_DEPTH - 1) begin
        entry[i] <= entry[(i + 1) % QUEUE_DEPTH];
      end
    end
  end

  // row issue
  // Every row waits for a head entry, even without PROF, so that the subblock tagged cu_last
  // always has an entry to release. A row arriving while the last row of a subblock issues
  // starts the next subblock.
  logic current_valid;
  logic current_last;
  luma_pred_row_t current;
  shifted_t [3:0] row_above;

  assign current_last = current.row == 2'd3;
  assign issue = current_valid & head_valid & advance & (current_last | pred_valid);
  assign pred_ready = ~current_valid | issue;
  assign pop = issue & current_last & current.tag.cu_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (pred_valid & pred_ready) begin
      current_valid <= 1'b1;
    end else if (issue) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pred_valid & pred_ready) begin
      current <= pred;
      for (int x = 0; x < 4; x++) begin
        row_above[x] <= inner_shifted(current.sample[x]);
      end
    end
  end

  // gradients and offsets
  logic [PRED_BITS-1:0] row_center [4];
  gradient_t row_gradient_hor [4];
  gradient_t row_gradient_ver [4];
  offset_t row_offset_x [4];
  offset_t row_offset_y [4];

  always_comb begin
    shifted_t center_shifted [4];
    shifted_t above [4];
    shifted_t below [4];
    shifted_t left;
    shifted_t right;
    shifted_t next;
    shifted_t previous;
    logic [3:0] position;
    for (int x = 0; x < 4; x++) begin
      row_center[x] = current.sample[x];
      center_shifted[x] = inner_shifted(row_center[x]);
      if (current.row == 2'd0) begin
        above[x] = border_shifted(current.border_outer[x]);
      end else begin
        above[x] = row_above[x];
      end
      if (current_last) begin
        below[x] = border_shifted(current.border_outer[x]);
      end else begin
        below[x] = inner_shifted(pred.sample[x]);
      end
    end
    left = border_shifted(current.border_left);
    right = border_shifted(current.border_right);
    for (int x = 0; x < 4; x++) begin
      previous = (x == 0) ? left : center_shifted[(x + 3) % 4];
      next = (x == 3) ? right : center_shifted[(x + 1) % 4];
      row_gradient_hor[x] = GRADIENT_BITS'(next) - GRADIENT_BITS'(previous);
      row_gradient_ver[x] = GRADIENT_BITS'(below[x]) - GRADIENT_BITS'(above[x]);
      position = {current.row, 2'(x)};
      if (current.tag.list) begin
        row_offset_x[x] = entry[0].offset_x_l1[position];
        row_offset_y[x] = entry[0].offset_y_l1[position];
      end else begin
        row_offset_x[x] = entry[0].offset_x_l0[position];
        row_offset_y[x] = entry[0].offset_y_l0[position];
      end
    end
  end

  // gradient stage
  logic gradient_valid;
  logic [PRED_BITS-1:0] gradient_center [4];
  gradient_t gradient_hor [4];
  gradient_t gradient_ver [4];
  offset_t gradient_offset_x [4];
  offset_t gradient_offset_y [4];
  logic [1:0] gradient_row;
  luma_tag_t gradient_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gradient_valid <= 1'b0;
    end else if (advance) begin
      gradient_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      gradient_center <= row_center;
      gradient_hor <= row_gradient_hor;
      gradient_ver <= row_gradient_ver;
      gradient_offset_x <= row_offset_x;
      gradient_offset_y <= row_offset_y;
      gradient_row <= current.row;
      gradient_tag <= current.tag;
    end
  end

  // product stage
  logic product_valid;
  logic [PRED_BITS-1:0] product_center [4];
  sum_t product [4];
  logic [1:0] product_row;
  luma_tag_t product_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= gradient_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & gradient_valid) begin
      for (int x = 0; x < 4; x++) begin
        product[x] <= product_sum(gradient_hor[x], gradient_offset_x[x],
                                  gradient_ver[x], gradient_offset_y[x]);
      end
      product_center <= gradient_center;
      product_row <= gradient_row;
      product_tag <= gradient_tag;
    end
  end

  // correction
  luma_quad_t corrected;

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      sum_t correction;
      if (!product_tag.prof_en) begin
        correction = '0;
      end else if (product[x] > CORRECTION_MAX) begin
        correction = CORRECTION_MAX;
      end else if (product[x] < CORRECTION_MIN) begin
        correction = CORRECTION_MIN;
      end else begin
        correction = product[x];
      end
      corrected.sample[x] = PROF_BITS'(signed'(product_center[x])) + PROF_BITS'(correction);
    end
    corrected.row = product_row;
    corrected.tag = product_tag;
  end

  // output with skid register
  // The stages above advance on the registered skid state, so quad_ready only steers the
  // output multiplexers.
  logic skid_valid;
  logic output_load;
  luma_quad_t skid_quad;

  assign advance = ~skid_valid;
  assign output_load = ~quad_valid | quad_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_load) begin
        quad_valid <= skid_valid | product_valid;
        skid_valid <= 1'b0;
      end else if (product_valid & advance) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load & skid_valid) begin
      quad <= skid_quad;
    end else if (output_load & product_valid) begin
      quad <= corrected;
    end
  end

  always_ff @(posedge clk) begin
    if (~output_load & product_valid & advance) begin
      skid_quad <= corrected;
    end
  end

endmodule
