// Final weighting and beat ordering of luma and chroma blocks.
// Uni-predicted luma rows are rounded in the cycle they arrive, while a list-0 row of a
// bi-predicted block is stored as w0 * q0 + 64 and completed by the list-1 row of the same
// position. Luma rows are collected into one 4x4 beat and chroma rows into two group slots,
// and the beats of each 8x8 group leave in the order Y0, Y1, Y2, Y3, Cb, Cr through a
// two-entry output buffer.
module bipred_avg
  import affine_mc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic luma_valid,
  output logic luma_ready,
  input  luma_quad_t luma,
  input  logic chroma_valid,
  output logic chroma_ready,
  input  chroma_quad_t chroma,
  output logic pred_valid,
  input  logic pred_ready,
  output logic [159:0] pred_data,
  output logic [1:0] pred_comp,
  output logic pred_last
);

  localparam int BEAT_BITS = 16 * SAMPLE_BITS;
  localparam int SUM_BITS = PROF_BITS + 4;
  localparam logic signed [SUM_BITS-1:0] ROUNDING = SUM_BITS'(64);

  typedef logic [3:0][3:0][SAMPLE_BITS-1:0] beat_t;

  // weighted sum after the shift by 7, ahead of its clip to [0, 1023]
  typedef struct packed {
    logic negative;
    logic excess;
    logic [SAMPLE_BITS-1:0] value;
  } rounded_t;

  // split of a weight into the major and minor codes of bipred_weight
  function automatic logic [4:0] split(input logic signed [4:0] weight);
    case (weight)
      -5'sd2: split = {3'd4, 2'd0};
      5'sd3: split = {3'd1, 2'd1};
      5'sd4: split = {3'd2, 2'd0};
      5'sd5: split = {3'd2, 2'd1};
      5'sd8: split = {3'd3, 2'd0};
      5'sd10: split = {3'd3, 2'd2};
      default: split = {3'd0, 2'd0};
    endcase
  endfunction

  // codes of both weights for each BCW index, so that decoding one is a table lookup
  function automatic logic [7:0][4:0] code_table(input logic list1);
    for (int index = 0; index < 8; index++) begin
      logic signed [4:0] weight;
      weight = bcw_weight(3'(index));
      code_table[index] = split(list1 ? weight : 5'sd8 - weight);
    end
  endfunction

  localparam logic [7:0][4:0] LIST0_CODE = code_table(1'b0);
  localparam logic [7:0][4:0] LIST1_CODE = code_table(1'b1);
  localparam logic [4:0] UNI_CODE = split(5'sd8);

  function automatic rounded_t shifted(input logic signed [SUM_BITS-1:0] sum);
    rounded_t result;
    result.negative = sum[SUM_BITS-1];
    result.excess = |sum[SUM_BITS-2:SAMPLE_BITS+7];
    result.value = sum[SAMPLE_BITS+6:7];
    return result;
  endfunction

  function automatic logic [SAMPLE_BITS-1:0] clip(input rounded_t rounded);
    if (rounded.negative) begin
      clip = '0;
    end else if (rounded.excess) begin
      clip = '1;
    end else begin
      clip = rounded.value;
    end
  endfunction

  // luma
  logic luma_accept;
  logic signed [PROF_BITS-1:0] luma_sample [4];
  logic signed [SUM_BITS-1:0] uni_sum [4];
  logic assembly_open;
  logic uni_write;
  logic luma_stage_valid;
  logic signed [PROF_BITS-1:0] luma_stage_sample [4];
  logic luma_stage_list1;
  logic [4:0] luma_stage_code;
  logic [1:0] luma_stage_row;
  logic [1:0] luma_stage_sub;
  logic luma_stage_moves;
  logic luma_stage_write;
  logic signed [SUM_BITS-1:0] luma_base [4];
  logic signed [SUM_BITS-1:0] luma_stage_sum [4];
  logic signed [SUM_BITS-1:0] luma_store [4][4];
  rounded_t [3:0][3:0] assembly;
  logic assembly_full;
  logic assembly_group_end;
  logic uni_last_row;
  beat_t luma_beat;
  beat_t direct_beat;
  logic [9:0] unused_luma_tag;

  // chroma
  logic chroma_is_list0;
  logic chroma_accept;
  logic stage_valid;
  logic [3:0][PRED_BITS-1:0] stage_sample;
  logic [4:0] stage_code;
  logic stage_bi;
  logic stage_list1;
  logic stage_write;
  logic stage_cu_last;
  logic [1:0] stage_row;
  logic stage_cr;
  logic stage_group_end;
  logic target_slot;
  logic signed [PROF_BITS-1:0] chroma_sample [4];
  logic signed [SUM_BITS-1:0] chroma_store [8][4];
  logic signed [SUM_BITS-1:0] chroma_base [4];
  logic signed [SUM_BITS-1:0] chroma_sum [4];
  logic [3:0][SAMPLE_BITS-1:0] chroma_result;
  beat_t [1:0] slot_cb;
  beat_t [1:0] slot_cr;
  logic [1:0] slot_cb_done;
  logic [1:0] slot_cr_done;
  logic [1:0] slot_last;
  logic write_slot;
  logic read_slot;
  logic [9:0] unused_chroma_tag;

  // beat order and output buffer
  logic chroma_turn;
  logic cr_next;
  logic full_push;
  logic direct_push;
  logic luma_push;
  logic chroma_push;
  logic push;
  logic [BEAT_BITS-1:0] push_data;
  logic [1:0] push_comp;
  logic push_last;
  logic pop;
  logic spare_valid;
  logic [BEAT_BITS-1:0] spare_data;
  logic [1:0] spare_comp;
  logic spare_last;

  // Uni rows are rounded in the cycle they are taken, which is the hit path. Rows of a
  // bi-predicted subblock pass a stage register, and a uni row waits while that stage is busy
  // so that the two paths never write the beat in the same cycle.
  assign assembly_open = !assembly_full || full_push;
  assign luma_stage_moves = luma_stage_valid && (!luma_stage_list1 || assembly_open);
  assign luma_stage_write = luma_stage_moves && luma_stage_list1;
  assign luma_ready = luma.tag.bi ? (!luma_stage_valid || luma_stage_moves)
                                  : (!luma_stage_valid && assembly_open);
  assign luma_accept = luma_valid && luma_ready;
  assign uni_write = luma_accept && !luma.tag.bi;
  assign uni_last_row = uni_write && (luma.row == 2'd3);
  assign unused_luma_tag = {luma.tag.prof_en, luma.tag.cu_last, luma.tag.x_frac, luma.tag.y_frac};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      luma_sample[k] = $signed(luma.sample[k]);
      uni_sum[k] = (SUM_BITS'(luma_sample[k]) <<< 3) + ROUNDING;
    end
  end

  // bi stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_stage_valid <= 1'b0;
    end else if (luma_accept && luma.tag.bi) begin
      luma_stage_valid <= 1'b1;
    end else if (luma_stage_moves) begin
      luma_stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (luma_accept && luma.tag.bi) begin
      luma_stage_sample <= luma_sample;
      luma_stage_list1 <= luma.tag.list;
      luma_stage_code <= luma.tag.list ? LIST1_CODE[luma.tag.bcw_idx] : LIST0_CODE[luma.tag.bcw_idx];
      luma_stage_row <= luma.row;
      luma_stage_sub <= luma.tag.sub;
    end
  end

  // A list-0 row is stored as w0 * q0 + 64. The list-1 row of the same position arrives later
  // in the same row order and adds w1 * q1 to it at the bottom of the store.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      luma_base[k] = luma_stage_list1 ? luma_store[0][k] : ROUNDING;
    end
  end

  bipred_weight #(
    .SUM_BITS(SUM_BITS)
  ) u_luma_weight (
    .sample(luma_stage_sample),
    .code(luma_stage_code),
    .base(luma_base),
    .sum(luma_stage_sum)
  );

  always_ff @(posedge clk) begin
    if (luma_stage_moves) begin
      luma_store[0] <= luma_store[1];
      luma_store[1] <= luma_store[2];
      luma_store[2] <= luma_store[3];
      luma_store[3] <= luma_stage_sum;
    end
  end

  // Luma rows enter the beat unclipped and are clipped on their way to the output buffer,
  // which keeps the clip out of the weighting cycle.
  always_ff @(posedge clk) begin
    if (uni_write) begin
      for (int k = 0; k < 4; k++) begin
        assembly[luma.row][k] <= shifted(uni_sum[k]);
      end
    end
    if (luma_stage_write) begin
      for (int k = 0; k < 4; k++) begin
        assembly[luma_stage_row][k] <= shifted(luma_stage_sum[k]);
      end
    end
    if (uni_last_row) begin
      assembly_group_end <= (luma.tag.sub == 2'd3);
    end
    if (luma_stage_write && (luma_stage_row == 2'd3)) begin
      assembly_group_end <= (luma_stage_sub == 2'd3);
    end
  end

  // beat complete
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_full <= 1'b0;
    end else if ((uni_last_row && !direct_push) || (luma_stage_write && (luma_stage_row == 2'd3))) begin
      assembly_full <= 1'b1;
    end else if (full_push) begin
      assembly_full <= 1'b0;
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < 4; k++) begin
        luma_beat[r][k] = clip(assembly[r][k]);
      end
    end
  end

  // The last row of a uni beat also goes straight to the output buffer with the three rows
  // before it, which takes a cycle off the hit latency.
  always_comb begin
    direct_beat = luma_beat;
    for (int k = 0; k < 4; k++) begin
      direct_beat[3][k] = clip(shifted(uni_sum[k]));
    end
  end

  // Chroma rows are weighted one cycle after they are taken. A row taken while the stage
  // completes a group belongs to the next slot, which must then be free.
  assign chroma_is_list0 = chroma.tag.bi && !chroma.tag.list;
  assign stage_group_end = stage_write && stage_cr && (stage_row == 2'd3);
  assign target_slot = write_slot ^ stage_group_end;
  assign chroma_ready = chroma_is_list0 || !slot_cr_done[target_slot];
  assign chroma_accept = chroma_valid && chroma_ready;
  assign unused_chroma_tag = {chroma.tag.x_frac, chroma.tag.y_frac};

  // chroma stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= chroma_accept;
    end
  end

  // weight codes decoded on entry
  always_ff @(posedge clk) begin
    if (chroma_accept) begin
      stage_sample <= chroma.sample;
      stage_bi <= chroma.tag.bi;
      stage_list1 <= chroma.tag.bi && chroma.tag.list;
      if (chroma_is_list0) begin
        stage_code <= LIST0_CODE[chroma.tag.bcw_idx];
      end else if (chroma.tag.bi) begin
        stage_code <= LIST1_CODE[chroma.tag.bcw_idx];
      end else begin
        stage_code <= UNI_CODE;
      end
      stage_cu_last <= chroma.tag.cu_last;
      stage_row <= chroma.row;
      stage_cr <= chroma.component;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write <= 1'b0;
    end else begin
      stage_write <= chroma_accept && !chroma_is_list0;
    end
  end

  // chroma weighting
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      chroma_sample[k] = PROF_BITS'($signed(stage_sample[k]));
      chroma_base[k] = stage_list1 ? chroma_store[0][k] : ROUNDING;
    end
  end

  bipred_weight #(
    .SUM_BITS(SUM_BITS)
  ) u_chroma_weight (
    .sample(chroma_sample),
    .code(stage_code),
    .base(chroma_base),
    .sum(chroma_sum)
  );

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      chroma_result[k] = clip(shifted(chroma_sum[k]));
    end
  end

  // chroma list-0 store
  always_ff @(posedge clk) begin
    if (stage_valid && stage_bi) begin
      for (int r = 0; r < 7; r++) begin
        chroma_store[r] <= chroma_store[r+1];
      end
      chroma_store[7] <= chroma_sum;
    end
  end

  // chroma slots
  always_ff @(posedge clk) begin
    if (stage_write && stage_cr) begin
      slot_cr[write_slot][stage_row] <= chroma_result;
    end
    if (stage_write && !stage_cr) begin
      slot_cb[write_slot][stage_row] <= chroma_result;
    end
    if (stage_group_end) begin
      slot_last[write_slot] <= stage_cu_last;
    end
  end

  // slot states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_cb_done <= '0;
      slot_cr_done <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      if (stage_write && !stage_cr && (stage_row == 2'd3)) begin
        slot_cb_done[write_slot] <= 1'b1;
      end
      if (stage_group_end) begin
        slot_cr_done[write_slot] <= 1'b1;
        write_slot <= !write_slot;
      end
      if (chroma_push && cr_next) begin
        slot_cb_done[read_slot] <= 1'b0;
        slot_cr_done[read_slot] <= 1'b0;
        read_slot <= !read_slot;
      end
    end
  end

  // beat order
  assign full_push = assembly_full && !chroma_turn && !spare_valid;
  assign direct_push = uni_last_row && !assembly_full && !chroma_turn && !spare_valid;
  assign luma_push = full_push || direct_push;
  assign chroma_push = chroma_turn && !spare_valid
                    && (cr_next ? slot_cr_done[read_slot] : slot_cb_done[read_slot]);
  assign push = luma_push || chroma_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chroma_turn <= 1'b0;
      cr_next <= 1'b0;
    end else begin
      if ((full_push && assembly_group_end) || (direct_push && (luma.tag.sub == 2'd3))) begin
        chroma_turn <= 1'b1;
      end
      if (chroma_push) begin
        cr_next <= !cr_next;
        if (cr_next) begin
          chroma_turn <= 1'b0;
        end
      end
    end
  end

  // next beat
  always_comb begin
    if (!chroma_turn) begin
      push_data = assembly_full ? luma_beat : direct_beat;
      push_comp = 2'd0;
      push_last = 1'b0;
    end else if (!cr_next) begin
      push_data = slot_cb[read_slot];
      push_comp = 2'd1;
      push_last = 1'b0;
    end else begin
      push_data = slot_cr[read_slot];
      push_comp = 2'd2;
      push_last = slot_last[read_slot];
    end
  end

  // A beat is pushed only while the spare entry is empty, so no push depends on pred_ready
  // in the same cycle.
  assign pop = pred_valid && pred_ready;

  // output buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!pred_valid || pop) begin
      pred_valid <= spare_valid || push;
      spare_valid <= 1'b0;
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!pred_valid || pop) begin
      if (spare_valid) begin
        pred_data <= spare_data;
        pred_comp <= spare_comp;
        pred_last <= spare_last;
      end else begin
        pred_data <= push_data;
        pred_comp <= push_comp;
        pred_last <= push_last;
      end
    end
    if (pred_valid && !pop && push) begin
      spare_data <= push_data;
      spare_comp <= push_comp;
      spare_last <= push_last;
    end
  end

endmodule
