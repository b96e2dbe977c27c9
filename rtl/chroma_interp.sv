// Chroma interpolation of one 4x4 block per component and chroma descriptor.
// Window rows wait in one queue per component. Four horizontal lanes filter one row of one
// component per cycle, first the seven Cb rows of a block and then its seven Cr rows, and from
// the fourth row of a pass on each new row lets four vertical lanes produce one output row.
// All stages after the queues advance together and stop only while the output is held.
module chroma_interp
  import affine_mc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic row_valid,
  input  chroma_row_t row,
  output logic credit,
  output logic quad_valid,
  input  logic quad_ready,
  output chroma_quad_t quad
);

  localparam int CB_DEPTH = 8;
  localparam int CR_DEPTH = 11;
  localparam int ROW_BITS = 7 * SAMPLE_BITS;

  // input queues
  logic [ROW_BITS-1:0] cb_head;
  logic [ROW_BITS-1:0] cr_head;
  logic [3:0] cb_count;
  logic [3:0] cr_count;
  logic cb_pop;
  logic cr_pop;
  chroma_tag_t [3:0] tag_entry;
  logic [1:0] tag_write;
  logic [1:0] tag_read;
  logic tag_pop;
  logic unused_last;

  // pass sequencing
  logic pass_cr;
  logic [2:0] pass_row;
  logic advance;
  logic launch;

  // fetched row
  logic [6:0][SAMPLE_BITS-1:0] source;
  logic [2:0] horizontal_left;
  logic [5:0] horizontal_middle;
  logic [2:0] horizontal_right;
  logic fetched_valid;
  logic fetched_cr;
  logic [2:0] fetched_row;
  chroma_tag_t fetched_tag;
  logic [3:0][SAMPLE_BITS-1:0] fetched_sample;
  logic signed [SAMPLE_BITS:0] fetched_difference [1:6];
  logic [2:0] fetched_left;
  logic [5:0] fetched_middle;
  logic [2:0] fetched_right;

  // horizontal products
  logic horizontal_valid;
  logic horizontal_cr;
  logic [2:0] horizontal_row;
  chroma_tag_t horizontal_tag;
  logic signed [16:0] horizontal_inner [4];
  logic signed [17:0] horizontal_outer [4];

  // window of the last three horizontal rows
  logic signed [PRED_BITS-1:0] horizontal_sum [4];
  logic signed [PRED_BITS:0] horizontal_step [4];
  logic signed [PRED_BITS-1:0] window_sample [3][4];
  logic signed [PRED_BITS:0] window_step [3][4];
  logic [2:0] vertical_left;
  logic [5:0] vertical_middle;
  logic [2:0] vertical_right;
  logic pending_valid;
  logic pending_cr;
  logic [1:0] pending_row;
  chroma_tag_t pending_tag;
  logic [2:0] pending_left;
  logic [5:0] pending_middle;
  logic [2:0] pending_right;

  // vertical products
  logic vertical_valid;
  logic vertical_cr;
  logic [1:0] vertical_row;
  chroma_tag_t vertical_tag;
  logic signed [22:0] vertical_inner [4];
  logic signed [22:0] vertical_outer [4];
  logic signed [19:0] vertical_trail [4];
  logic signed [22:0] vertical_sum [4];

  // queues
  chroma_row_fifo #(
    .DEPTH(CB_DEPTH),
    .WIDTH(ROW_BITS)
  ) u_cb_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(row_valid),
    .push_data(row.cb),
    .pop(cb_pop),
    .head(cb_head),
    .count(cb_count)
  );

  chroma_row_fifo #(
    .DEPTH(CR_DEPTH),
    .WIDTH(ROW_BITS)
  ) u_cr_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(row_valid),
    .push_data(row.cr),
    .pop(cr_pop),
    .head(cr_head),
    .count(cr_count)
  );

  // blocks are counted in rows, seven each
  assign unused_last = row.last;

  // A block's tag enters with its first row and leaves with its last Cr row. The Cr queue
  // holds at most eleven rows, so no more than three blocks are ever inside.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_read <= '0;
    end else begin
      if (row_valid && row.first) begin
        tag_write <= tag_write + 1'b1;
      end
      if (tag_pop) begin
        tag_read <= tag_read + 1'b1;
      end
    end
  end

  // tag storage
  always_ff @(posedge clk) begin
    if (row_valid && row.first) begin
      tag_entry[tag_write] <= row.tag;
    end
  end

  // The queues are written four cycles after a read is issued, so the credit allows a read
  // only while both have room for five more rows. The Cr queue keeps a whole block until its
  // Cr pass and still needs that room with six rows of the block inside, hence its depth.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= (cb_count + 4'(row_valid) - 4'(cb_pop) <= 4'(CB_DEPTH - 5))
             && (cr_count + 4'(row_valid) - 4'(cr_pop) <= 4'(CR_DEPTH - 5));
    end
  end

  // pass sequencing
  assign advance = !quad_valid || quad_ready;
  assign launch = advance && (pass_cr ? (cr_count != '0) : (cb_count != '0));
  assign cb_pop = launch && !pass_cr;
  assign cr_pop = launch && pass_cr;
  assign tag_pop = cr_pop && (pass_row == 3'd6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_cr <= 1'b0;
      pass_row <= '0;
    end else if (launch) begin
      if (pass_row == 3'd6) begin
        pass_cr <= !pass_cr;
        pass_row <= '0;
      end else begin
        pass_row <= pass_row + 1'b1;
      end
    end
  end

  // fetch and neighbour differences
  assign source = pass_cr ? cr_head : cb_head;

  chroma_taps u_horizontal_taps (
    .frac(tag_entry[tag_read].x_frac),
    .left(horizontal_left),
    .middle(horizontal_middle),
    .right(horizontal_right)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched_valid <= 1'b0;
    end else if (advance) begin
      fetched_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      fetched_cr <= pass_cr;
      fetched_row <= pass_row;
      fetched_tag <= tag_entry[tag_read];
      fetched_left <= horizontal_left;
      fetched_middle <= horizontal_middle;
      fetched_right <= horizontal_right;
      for (int i = 0; i < 4; i++) begin
        fetched_sample[i] <= source[i+1];
      end
      for (int i = 1; i < 7; i++) begin
        fetched_difference[i] <= $signed({1'b0, source[i]}) - $signed({1'b0, source[i-1]});
      end
    end
  end

  // horizontal products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      horizontal_valid <= 1'b0;
    end else if (advance) begin
      horizontal_valid <= fetched_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      horizontal_cr <= fetched_cr;
      horizontal_row <= fetched_row;
      horizontal_tag <= fetched_tag;
      for (int lane = 0; lane < 4; lane++) begin
        horizontal_inner[lane] <= fetched_difference[lane+2] * $signed({1'b0, fetched_middle});
        horizontal_outer[lane] <= $signed({2'b00, fetched_sample[lane], 6'd0})
                                + 18'(fetched_difference[lane+1] * $signed({1'b0, fetched_left}))
                                - 18'(fetched_difference[lane+3] * $signed({1'b0, fetched_right}));
      end
    end
  end

  // Each window entry keeps a horizontal row and its difference to the row before, so the
  // vertical lanes use the same difference form as the horizontal ones.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      horizontal_sum[lane] = PRED_BITS'((18'(horizontal_inner[lane]) + horizontal_outer[lane]) >>> 2);
      horizontal_step[lane] = 17'(horizontal_sum[lane]) - 17'(window_sample[2][lane]);
    end
  end

  // window shift
  always_ff @(posedge clk) begin
    if (advance && horizontal_valid) begin
      window_sample[0] <= window_sample[1];
      window_sample[1] <= window_sample[2];
      window_sample[2] <= horizontal_sum;
      window_step[0] <= window_step[1];
      window_step[1] <= window_step[2];
      window_step[2] <= horizontal_step;
    end
  end

  // vertical job of the row just written
  chroma_taps u_vertical_taps (
    .frac(horizontal_tag.y_frac),
    .left(vertical_left),
    .middle(vertical_middle),
    .right(vertical_right)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (advance) begin
      pending_valid <= horizontal_valid && (horizontal_row >= 3'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pending_cr <= horizontal_cr;
      pending_row <= 2'(horizontal_row - 3'd3);
      pending_tag <= horizontal_tag;
      pending_left <= vertical_left;
      pending_middle <= vertical_middle;
      pending_right <= vertical_right;
    end
  end

  // vertical products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vertical_valid <= 1'b0;
    end else if (advance) begin
      vertical_valid <= pending_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      vertical_cr <= pending_cr;
      vertical_row <= pending_row;
      vertical_tag <= pending_tag;
      for (int lane = 0; lane < 4; lane++) begin
        vertical_inner[lane] <= window_step[1][lane] * $signed({1'b0, pending_middle});
        vertical_outer[lane] <= $signed({window_sample[0][lane], 6'd0})
                              + 23'(window_step[0][lane] * $signed({1'b0, pending_left}));
        vertical_trail[lane] <= window_step[2][lane] * $signed({1'b0, pending_right});
      end
    end
  end

  // output row
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      vertical_sum[lane] = vertical_inner[lane] + vertical_outer[lane] - 23'(vertical_trail[lane]);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
    end else if (advance) begin
      quad_valid <= vertical_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int lane = 0; lane < 4; lane++) begin
        quad.sample[lane] <= PRED_BITS'(vertical_sum[lane] >>> 6);
      end
      quad.row <= vertical_row;
      quad.component <= vertical_cr;
      quad.tag <= vertical_tag;
    end
  end

endmodule
