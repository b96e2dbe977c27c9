// Luma interpolation
//
// Window rows wait in an input buffer of eight read cycles. The horizontal lanes take the 36
// outputs of each subblock (nine window rows of four) as one stream across subblock boundaries
// and write them into one half of a double 9x4 buffer. The four vertical lanes make one output
// row per cycle from a half as soon as the six rows it needs are there. The PROF border samples
// are picked from the window rows as they pass, and each output row leaves with the border
// samples that its correction needs.
module luma_interp
  import affine_mc_pkg::*;
#(
  parameter int LUMA_H_LANES = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic rows_valid,
  input  luma_rows_t rows,
  output logic credit,
  output logic pred_valid,
  input  logic pred_ready,
  output luma_pred_row_t pred
);

  localparam int LANES = LUMA_H_LANES;
  localparam int TAPS = 6;
  localparam int WINDOW = 9;
  localparam int COLUMNS = 4;
  localparam int ITEMS = WINDOW * COLUMNS;
  localparam int ENTRIES = 8;
  localparam int TAGS = 4;
  localparam int LAST_PAIR = 4;

  // Horizontal results are kept with 8192 added, which makes them 15-bit positive numbers. The
  // vertical bias takes 64 * 8192 off again, since the taps of every fraction sum to 64.
  localparam int H_BITS = 15;
  localparam int H_SUM_BITS = 17;
  localparam int V_SUM_BITS = 22;
  localparam logic [H_SUM_BITS-1:0] H_BIAS = 17'd32768;
  localparam logic [V_SUM_BITS-1:0] V_BIAS = 22'h380000;

  // stream positions
  function automatic int common_divisor(input int a, input int b);
    int remainder;
    while (b != 0) begin
      remainder = a % b;
      a = b;
      b = remainder;
    end
    return a;
  endfunction

  function automatic int bits_for(input int values);
    int bits;
    bits = 1;
    while ((1 << bits) < values) begin
      bits++;
    end
    return bits;
  endfunction

  // Lane 0's item only takes multiples of STEP, so the stream position is kept in those units.
  localparam int STEP = common_divisor(LANES, ITEMS);
  localparam int POSITIONS = ITEMS / STEP;
  localparam int ADVANCE = LANES / STEP;
  localparam int POSITION_BITS = bits_for(POSITIONS);

  function automatic int slot_count();
    int slots;
    slots = 0;
    for (int u = 0; u < POSITIONS; u++) begin
      if (((u * STEP) % 4 + LANES - 1) / 4 + 1 > slots) begin
        slots = ((u * STEP) % 4 + LANES - 1) / 4 + 1;
      end
    end
    return slots;
  endfunction

  localparam int SLOTS = slot_count();

  // lane-to-entry tables
  // Tables are flat vectors, position-major, so that every simulator takes them as parameters.
  function automatic logic [POSITIONS*ITEMS-1:0] item_masks(input bit next);
    logic [POSITIONS*ITEMS-1:0] mask;
    int first;
    for (int u = 0; u < POSITIONS; u++) begin
      first = next ? u * STEP - ITEMS : u * STEP;
      for (int e = 0; e < ITEMS; e++) begin
        mask[u * ITEMS + e] = e >= first && e < first + LANES;
      end
    end
    return mask;
  endfunction

  function automatic logic [POSITIONS*6-1:0] item_ends(input bit next);
    logic [POSITIONS*6-1:0] item_end;
    int last;
    for (int u = 0; u < POSITIONS; u++) begin
      last = next ? u * STEP + LANES - ITEMS : u * STEP + LANES;
      item_end[u * 6 +: 6] = 6'(last < 0 ? 0 : (last > ITEMS ? ITEMS : last));
    end
    return item_end;
  endfunction

  // Entry e takes lane (e + rotation) mod LANES, the lane that computed its item.
  function automatic logic [POSITIONS*4-1:0] rotations(input bit next);
    logic [POSITIONS*4-1:0] rotation;
    int first;
    for (int u = 0; u < POSITIONS; u++) begin
      first = next ? u * STEP - ITEMS : u * STEP;
      rotation[u * 4 +: 4] = 4'(((LANES - first % LANES) % LANES + LANES) % LANES);
    end
    return rotation;
  endfunction

  localparam logic [POSITIONS*ITEMS-1:0] CURRENT_MASK = item_masks(1'b0);
  localparam logic [POSITIONS*ITEMS-1:0] NEXT_MASK = item_masks(1'b1);
  localparam logic [POSITIONS*6-1:0] CURRENT_END = item_ends(1'b0);
  localparam logic [POSITIONS*6-1:0] NEXT_END = item_ends(1'b1);
  localparam logic [POSITIONS*4-1:0] CURRENT_ROTATION = rotations(1'b0);
  localparam logic [POSITIONS*4-1:0] NEXT_ROTATION = rotations(1'b1);

  // input buffer
  logic [ENTRIES-1:0][1:0][WINDOW-1:0][SAMPLE_BITS-1:0] entry;
  logic [ENTRIES-1:0] write_select;
  logic [ENTRIES-1:0] read_select;
  logic [3:0] entry_count;
  logic [3:0] count_next;
  logic [1:0] pops;
  logic [2:0] credit_history;
  logic [2:0] in_flight;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (rows_valid && write_select[e]) begin
        entry[e] <= rows.sample;
      end
    end
  end

  // A read reaches the buffer four cycles after the reader saw the credit, so the reads granted
  // in the last four credit cycles may still be on their way. The credit stays high while the
  // buffer has room for those and one more.
  assign count_next = entry_count + 4'(rows_valid) - 4'(pops);
  assign in_flight = 3'(credit) + 3'(credit_history[0]) + 3'(credit_history[1]) + 3'(credit_history[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= ENTRIES'(1);
      read_select <= ENTRIES'(1);
      entry_count <= '0;
      credit <= 1'b0;
      credit_history <= '0;
    end else begin
      if (rows_valid) begin
        write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
      end
      if (pops == 2'd1) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end else if (pops == 2'd2) begin
        read_select <= {read_select[ENTRIES-3:0], read_select[ENTRIES-1:ENTRIES-2]};
      end
      entry_count <= count_next;
      credit <= 5'(count_next) + 5'(in_flight) < 5'(ENTRIES);
      credit_history <= {credit_history[1:0], credit};
    end
  end

  // subblock tags
  luma_tag_t [TAGS-1:0] tag_store;
  logic [1:0] tag_write_pointer;
  logic [1:0] tag_read_pointer;
  logic [2:0] tag_count;
  logic tag_push;
  logic tag_pop;
  luma_tag_t current_tag;
  luma_tag_t next_tag;

  assign tag_push = rows_valid && rows.first;
  assign current_tag = tag_count == 0 ? rows.tag : tag_store[tag_read_pointer];
  assign next_tag = tag_count == 1 ? rows.tag : tag_store[tag_read_pointer + 2'd1];

  always_ff @(posedge clk) begin
    if (tag_push) begin
      tag_store[tag_write_pointer] <= rows.tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write_pointer <= '0;
      tag_read_pointer <= '0;
      tag_count <= '0;
    end else begin
      tag_write_pointer <= tag_write_pointer + 2'(tag_push);
      tag_read_pointer <= tag_read_pointer + 2'(tag_pop);
      tag_count <= tag_count + 3'(tag_push) - 3'(tag_pop);
    end
  end

  // stream state
  logic [POSITION_BITS-1:0] position;
  logic current_half;
  logic [1:0] occupied;
  logic [1:0][5:0] items_done;
  luma_tag_t [1:0] half_tag;

  logic [5:0] item;
  logic [1:0] phase;
  logic [3:0] first_row;
  logic [2:0] first_pair;
  logic [6:0] stream_end;
  logic finishes;
  logic crossing;
  logic [2:0] last_pair;
  logic [2:0] needed_entries;
  logic [2:0] next_offset;

  assign item = 6'(position * STEP);
  assign phase = item[1:0];
  assign first_row = item[5:2];
  assign first_pair = item[5:3];
  assign stream_end = 7'(item) + 7'(LANES);
  assign finishes = stream_end >= 7'(ITEMS);
  assign crossing = stream_end > 7'(ITEMS);
  assign last_pair = finishes ? 3'(LAST_PAIR) : 3'((stream_end - 7'd1) / 7'd8);
  assign needed_entries = last_pair - first_pair + 3'd1;
  assign next_offset = 3'(LAST_PAIR + 1) - first_pair;

  // launch decision
  logic [3:0] entries_available;
  logic [2:0] tags_available;
  logic launch;
  logic take_next;
  logic finish;

  // The read cycle arriving on the input counts as present, so the lanes can use it in the cycle
  // it is written. This keeps the credit loop short enough for the planned lane rate.
  assign entries_available = entry_count + 4'(rows_valid);
  assign tags_available = tag_count + 3'(tag_push);
  assign launch = tags_available != 0 && entries_available >= 4'(needed_entries) && (position != 0 || !occupied[current_half]);
  assign take_next = launch && crossing && tags_available >= 3'd2 && entries_available > 4'(next_offset) && !occupied[!current_half];
  assign finish = launch && finishes;
  assign tag_pop = finish;

  // A cycle frees at most two entries.
  always_comb begin
    if (finish) begin
      pops = 2'(next_offset);
    end else if (launch) begin
      pops = 2'(stream_end[5:3] - first_pair);
    end else begin
      pops = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      current_half <= 1'b0;
    end else if (launch) begin
      if (finish && take_next) begin
        position <= POSITION_BITS'(int'(position) + ADVANCE - POSITIONS);
      end else if (finish) begin
        position <= '0;
      end else begin
        position <= POSITION_BITS'(int'(position) + ADVANCE);
      end
      current_half <= current_half ^ finish;
    end
  end

  // buffer read ports
  logic [SLOTS-1:0][1:0][WINDOW-1:0][SAMPLE_BITS-1:0] port;

  always_comb begin
    for (int p = 0; p < SLOTS; p++) begin
      port[p] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        port[p] |= entry[e] & {2 * WINDOW * SAMPLE_BITS{read_select[(e - p + ENTRIES) % ENTRIES]}};
      end
      if (entry_count == 4'(p)) begin
        port[p] = rows.sample;
      end
    end
  end

  // row slots
  logic [SLOTS-1:0][WINDOW-1:0][SAMPLE_BITS-1:0] slot_sample;
  logic [SLOTS-1:0] slot_next;
  logic [SLOTS-1:0][3:0] slot_row;

  always_comb begin
    logic [3:0] stream_row;
    logic [2:0] offset;
    logic select;
    for (int s = 0; s < SLOTS; s++) begin
      stream_row = first_row + 4'(s);
      slot_next[s] = stream_row > 4'(WINDOW - 1);
      if (slot_next[s]) begin
        offset = next_offset;
        select = stream_row[0] ^ 1'b1;
        slot_row[s] = stream_row - 4'(WINDOW);
      end else begin
        offset = stream_row[3:1] - first_pair;
        select = stream_row[0];
        slot_row[s] = stream_row;
      end
      slot_sample[s] = '0;
      for (int p = 0; p < SLOTS; p++) begin
        if (offset == 3'(p)) begin
          slot_sample[s] = port[p][select];
        end
      end
    end
  end

  // lane fractions
  logic [LANES-1:0][3:0] lane_fraction;

  always_comb begin
    int slot;
    for (int j = 0; j < LANES; j++) begin
      slot = (int'(phase) + j) / 4;
      lane_fraction[j] = current_tag.x_frac;
      if (slot < SLOTS && slot_next[slot]) begin
        lane_fraction[j] = next_tag.x_frac;
      end
    end
  end

  // horizontal operand stage
  logic select_valid;
  logic select_next;
  logic select_half;
  logic [POSITION_BITS-1:0] select_position;
  logic [SLOTS-1:0][WINDOW-1:0][SAMPLE_BITS-1:0] select_sample;
  logic [LANES-1:0][3:0] select_fraction;
  logic [3:0] select_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    select_next <= take_next;
    select_half <= current_half;
    select_position <= position;
    select_sample <= slot_sample;
    select_fraction <= lane_fraction;
    select_phase <= 4'b0001 << phase;
  end

  // lane operands
  logic [LANES-1:0][TAPS-1:0][SAMPLE_BITS-1:0] operand;

  always_comb begin
    int slot;
    int column;
    for (int j = 0; j < LANES; j++) begin
      operand[j] = '0;
      for (int phase_value = 0; phase_value < 4; phase_value++) begin
        slot = (phase_value + j) / 4;
        column = (phase_value + j) % 4;
        if (slot < SLOTS) begin
          for (int k = 0; k < TAPS; k++) begin
            operand[j][k] |= select_sample[slot][column + k] & {SAMPLE_BITS{select_phase[phase_value]}};
          end
        end
      end
    end
  end

  // horizontal filter stage
  logic [LANES-1:0][H_SUM_BITS-1:0] horizontal_sum;
  logic [LANES-1:0][H_SUM_BITS-1:0] horizontal_carry;

  for (genvar j = 0; j < LANES; j++) begin : g_horizontal
    luma_filter #(
      .INPUT_BITS(SAMPLE_BITS),
      .RESULT_BITS(H_SUM_BITS),
      .BIAS(H_BIAS)
    ) u_filter (
      .fraction(select_fraction[j]),
      .tap(operand[j]),
      .sum(horizontal_sum[j]),
      .carry(horizontal_carry[j])
    );
  end

  logic product_valid;
  logic product_next;
  logic product_half;
  logic [POSITION_BITS-1:0] product_position;
  logic [LANES-1:0][H_SUM_BITS-1:0] product_sum;
  logic [LANES-1:0][H_SUM_BITS-1:0] product_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_next <= select_next;
    product_half <= select_half;
    product_position <= select_position;
    product_sum <= horizontal_sum;
    product_carry <= horizontal_carry;
  end

  // horizontal results
  logic [LANES-1:0][H_BITS-1:0] result;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      result[j] = H_BITS'((product_sum[j] + product_carry[j]) >> 2);
    end
  end

  // intermediate buffer writes
  logic [1:0][ITEMS-1:0][H_BITS-1:0] intermediate;
  logic [1:0][ITEMS-1:0] write_mask;
  logic [1:0][LANES-1:0][H_BITS-1:0] rotated;
  logic [1:0] write_half;
  logic [1:0][5:0] write_end;

  always_comb begin
    logic [3:0] rotation;
    for (int b = 0; b < 2; b++) begin
      if (product_valid && product_half == 1'(b)) begin
        write_half[b] = 1'b1;
        write_mask[b] = CURRENT_MASK[product_position * ITEMS +: ITEMS];
        write_end[b] = CURRENT_END[product_position * 6 +: 6];
        rotation = CURRENT_ROTATION[product_position * 4 +: 4];
      end else begin
        write_half[b] = product_valid && product_next;
        write_mask[b] = product_valid && product_next ? NEXT_MASK[product_position * ITEMS +: ITEMS] : '0;
        write_end[b] = NEXT_END[product_position * 6 +: 6];
        rotation = NEXT_ROTATION[product_position * 4 +: 4];
      end
      for (int t = 0; t < LANES; t++) begin
        rotated[b][t] = result[(t + int'(rotation)) % LANES];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int e = 0; e < ITEMS; e++) begin
        if (write_mask[b][e]) begin
          intermediate[b][e] <= rotated[b][e % LANES];
        end
      end
    end
  end

  // border samples
  logic [1:0][COLUMNS-1:0][SAMPLE_BITS-1:0] border_top;
  logic [1:0][COLUMNS-1:0][SAMPLE_BITS-1:0] border_bottom;
  logic [1:0][COLUMNS-1:0][SAMPLE_BITS-1:0] border_left;
  logic [1:0][COLUMNS-1:0][SAMPLE_BITS-1:0] border_right;

  // Each window row is captured in the cycle that launches its column-0 item, which happens
  // exactly once per row.
  always_ff @(posedge clk) begin
    logic half;
    logic [3:0] top_row;
    int left_column;
    for (int s = 0; s < SLOTS; s++) begin
      if (launch && 4 * s >= int'(phase) && 4 * s - int'(phase) < LANES && (!slot_next[s] || take_next)) begin
        half = slot_next[s] ? !current_half : current_half;
        top_row = slot_next[s] ? 4'(next_tag.y_frac[3]) + 4'd1 : 4'(current_tag.y_frac[3]) + 4'd1;
        left_column = slot_next[s] ? int'(next_tag.x_frac[3]) + 1 : int'(current_tag.x_frac[3]) + 1;
        for (int c = 0; c < COLUMNS; c++) begin
          if (slot_row[s] == top_row) begin
            border_top[half][c] <= slot_sample[s][left_column + 1 + c];
          end
          if (slot_row[s] == top_row + 4'd5) begin
            border_bottom[half][c] <= slot_sample[s][left_column + 1 + c];
          end
        end
        for (int r = 0; r < COLUMNS; r++) begin
          if (slot_row[s] == top_row + 4'(r + 1)) begin
            border_left[half][r] <= slot_sample[s][left_column];
            border_right[half][r] <= slot_sample[s][left_column + 5];
          end
        end
      end
    end
  end

  // half occupancy
  logic vertical_half;
  logic [1:0] vertical_row;
  logic vertical_launch;
  logic release_half;

  assign release_half = vertical_launch && vertical_row == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      items_done <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (release_half && vertical_half == 1'(b)) begin
          occupied[b] <= 1'b0;
        end else if (launch && position == 0 && current_half == 1'(b)) begin
          occupied[b] <= 1'b1;
        end else if (take_next && current_half != 1'(b)) begin
          occupied[b] <= 1'b1;
        end

        if (release_half && vertical_half == 1'(b)) begin
          items_done[b] <= '0;
        end else if (write_half[b]) begin
          items_done[b] <= write_end[b];
        end
      end
    end
  end

  luma_tag_t [1:0] half_tag_next;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (launch && position == 0 && current_half == 1'(b)) begin
        half_tag_next[b] = current_tag;
      end else if (take_next && current_half != 1'(b)) begin
        half_tag_next[b] = next_tag;
      end else begin
        half_tag_next[b] = half_tag[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    half_tag <= half_tag_next;
  end

  // vertical launch
  // The filter stage and the output row register hold while the output row is not taken.
  logic vertical_ready;
  logic output_free;
  logic stage_free;
  logic vertical_valid;
  logic [1:0] vertical_output_row;
  luma_tag_t vertical_tag;
  logic [COLUMNS-1:0][SAMPLE_BITS-1:0] vertical_outer;
  logic [SAMPLE_BITS-1:0] vertical_left;
  logic [SAMPLE_BITS-1:0] vertical_right;

  assign vertical_ready = items_done[vertical_half] >= 6'd24 + {2'b00, vertical_row, 2'b00};
  assign output_free = !pred_valid || pred_ready;
  assign stage_free = !vertical_valid || output_free;
  assign vertical_launch = vertical_ready && stage_free;

  logic vertical_half_next;
  logic [1:0] vertical_row_next;
  logic [1:0][3:0] vertical_select;
  logic [3:0] vertical_fraction;

  assign vertical_half_next = vertical_half ^ release_half;
  assign vertical_row_next = vertical_row + 2'(vertical_launch);

  // The operand selects and the fraction of the vertical lanes come straight from flops, which
  // keeps their decoding out of the vertical filter stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vertical_half <= 1'b0;
      vertical_row <= '0;
      vertical_select <= 8'b0000_0001;
    end else begin
      vertical_half <= vertical_half_next;
      vertical_row <= vertical_row_next;
      for (int b = 0; b < 2; b++) begin
        for (int r = 0; r < 4; r++) begin
          vertical_select[b][r] <= vertical_half_next == 1'(b) && vertical_row_next == 2'(r);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    vertical_fraction <= half_tag_next[vertical_half_next].y_frac;
  end

  // vertical filter stage
  logic [COLUMNS-1:0][TAPS-1:0][H_BITS-1:0] vertical_operand;
  logic [COLUMNS-1:0][V_SUM_BITS-1:0] vertical_sum;
  logic [COLUMNS-1:0][V_SUM_BITS-1:0] vertical_carry;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      for (int k = 0; k < TAPS; k++) begin
        vertical_operand[c][k] = '0;
        for (int b = 0; b < 2; b++) begin
          for (int r = 0; r < 4; r++) begin
            vertical_operand[c][k] |= intermediate[b][COLUMNS * (r + k) + c] & {H_BITS{vertical_select[b][r]}};
          end
        end
      end
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_vertical
    luma_filter #(
      .INPUT_BITS(H_BITS),
      .RESULT_BITS(V_SUM_BITS),
      .BIAS(V_BIAS)
    ) u_filter (
      .fraction(vertical_fraction),
      .tap(vertical_operand[c]),
      .sum(vertical_sum[c]),
      .carry(vertical_carry[c])
    );
  end

  logic [COLUMNS-1:0][V_SUM_BITS-1:0] column_sum;
  logic [COLUMNS-1:0][V_SUM_BITS-1:0] column_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vertical_valid <= 1'b0;
    end else if (stage_free) begin
      vertical_valid <= vertical_launch;
    end
  end

  // The row takes its border samples along at launch, because the lanes may refill the half's
  // borders for the next subblock once its last row has launched.
  always_ff @(posedge clk) begin
    if (stage_free) begin
      vertical_output_row <= vertical_row;
      vertical_tag <= half_tag[vertical_half];
      vertical_outer <= (vertical_row == 2'd3) ? border_bottom[vertical_half] : border_top[vertical_half];
      vertical_left <= border_left[vertical_half][vertical_row];
      vertical_right <= border_right[vertical_half][vertical_row];
      column_sum <= vertical_sum;
      column_carry <= vertical_carry;
    end
  end

  // output row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
    end else if (output_free) begin
      pred_valid <= vertical_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && vertical_valid) begin
      for (int c = 0; c < COLUMNS; c++) begin
        pred.sample[c] <= PRED_BITS'((column_sum[c] + column_carry[c]) >> 6);
      end
      pred.row <= vertical_output_row;
      pred.border_outer <= vertical_outer;
      pred.border_left <= vertical_left;
      pred.border_right <= vertical_right;
      pred.tag <= vertical_tag;
    end
  end

endmodule
