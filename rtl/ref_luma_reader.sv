// The luma read scheduler gives each descriptor five macro read cycles of two window rows.
// The queue head starts once all its tiles are valid and the interpolator grants a credit, and
// moves into the current register for its remaining cycles. Each row goes to the parity bank of
// its clamped picture row, and each word group reads the tile column its word falls in. The read
// description follows one cycle behind the macro enables, aligned with the macro data.
module ref_luma_reader
  import affine_mc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic head_valid,
  input  logic [3:0][3:0] head_slot,
  input  logic signed [5:0] head_x_position,
  input  logic [1:0] head_columns_to_edge,
  input  logic signed [4:0] head_y_position,
  input  logic [1:0] head_rows_to_edge,
  input  luma_tag_t head_tag,
  output logic pop,
  input  logic [15:0] tile_valid,
  input  logic credit,
  input  logic [4:0] x_remainder,
  input  logic [3:0] y_remainder,
  output logic unpin,
  output logic [15:0] unpin_mask,
  output logic [5:0] read_enable,
  output logic [5:0][6:0] read_address,
  output logic read_valid,
  output luma_read_t read
);

  localparam logic [2:0] LAST_STEP = 3'd4;

  logic busy;
  logic [2:0] step;
  logic [3:0][3:0] current_slot;
  logic signed [5:0] current_x_position;
  logic [1:0] current_columns_to_edge;
  logic signed [4:0] current_y_position;
  logic [1:0] current_rows_to_edge;
  luma_tag_t current_tag;
  logic [15:0] head_mask;
  logic head_ready;
  logic start;
  logic proceed;
  logic issue;
  logic [3:0][3:0] source_slot;
  logic signed [5:0] source_x_position;
  logic signed [4:0] source_y_position;
  logic [1:0] source_rows_to_edge;
  logic [2:0] source_step;
  logic [4:0] y_limit;
  logic [1:0][4:0] row;
  logic second_row;
  logic [1:0] source_group;
  logic [1:0] bank_enable;
  logic [5:0][6:0] address;
  logic issued;
  logic [2:0] issued_step;
  logic [1:0] issued_parity;
  logic [1:0] first_group;
  logic [4:0] group_start;
  logic [5:0] next_tile_limit;

  function automatic logic [15:0] decode(input logic [3:0][3:0] slot);
    decode = '0;
    for (int k = 0; k < 4; k++) begin
      decode[slot[k]] = 1'b1;
    end
  endfunction

  // word group of the first sample, 0 left of the picture
  function automatic logic [1:0] group_of(input logic signed [5:0] position);
    if (position >= 6'sd12) begin
      group_of = 2'd2;
    end else if (position >= 6'sd6) begin
      group_of = 2'd1;
    end else begin
      group_of = 2'd0;
    end
  endfunction

  // issue decision
  assign head_mask = decode(head_slot);
  assign head_ready = head_valid && ((head_mask & ~tile_valid) == '0);
  assign start = !busy && head_ready && credit;
  assign proceed = busy && credit;
  assign issue = start || proceed;
  assign pop = start;
  assign unpin = proceed && (step == LAST_STEP);
  assign unpin_mask = decode(current_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 3'd1;
    end else if (proceed) begin
      busy <= step != LAST_STEP;
      step <= step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_slot <= head_slot;
      current_x_position <= head_x_position;
      current_columns_to_edge <= head_columns_to_edge;
      current_y_position <= head_y_position;
      current_rows_to_edge <= head_rows_to_edge;
      current_tag <= head_tag;
    end
  end

  // source of this read cycle
  assign source_slot = busy ? current_slot : head_slot;
  assign source_x_position = busy ? current_x_position : head_x_position;
  assign source_y_position = busy ? current_y_position : head_y_position;
  assign source_rows_to_edge = busy ? current_rows_to_edge : head_rows_to_edge;
  assign source_step = busy ? step : 3'd0;

  // clamped rows, relative to the first tile row
  always_comb begin
    case (source_rows_to_edge)
      2'd0: y_limit = {1'b0, y_remainder};
      2'd1: y_limit = {1'b1, y_remainder};
      default: y_limit = 5'd31;
    endcase
    for (int n = 0; n < 2; n++) begin
      logic signed [5:0] sum;
      sum = 6'(source_y_position) + 6'({source_step, 1'b0}) + 6'(n);
      if (sum < 0) begin
        row[n] = '0;
      end else if (sum[4:0] > y_limit) begin
        row[n] = y_limit;
      end else begin
        row[n] = sum[4:0];
      end
    end
    second_row = (source_step != LAST_STEP) && (row[1] != row[0]);
  end

  // macro addresses
  // The rows of one cycle are one picture row apart or the same row, so two rows read
  // separately always fall in different banks.
  assign source_group = group_of(source_x_position);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic uses_first;
      logic [3:0] bank_line;
      uses_first = row[0][0] == p[0];
      bank_enable[p] = uses_first || second_row;
      bank_line = uses_first ? row[0][4:1] : row[1][4:1];
      for (int g = 0; g < 3; g++) begin
        logic [3:0] slot;
        slot = source_slot[{bank_line[3], 2'(g) < source_group}];
        address[3 * p + g] = {slot, bank_line[2:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
    end else begin
      read_enable <= issue ? {{3{bank_enable[1]}}, {3{bank_enable[0]}}} : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address <= address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else begin
      issued <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issued_step <= source_step;
      issued_parity <= {second_row ? row[1][0] : row[0][0], row[0][0]};
    end
  end

  // horizontal placement, formed while the macros read
  assign first_group = group_of(current_x_position);

  always_comb begin
    case (first_group)
      2'd1: group_start = 5'd6;
      2'd2: group_start = 5'd12;
      default: group_start = 5'd0;
    endcase
  end

  assign next_tile_limit = 6'd18 + 6'(x_remainder) - 6'(group_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issued;
    end
  end

  always_ff @(posedge clk) begin
    if (issued) begin
      read.row_valid <= (issued_step == LAST_STEP) ? 2'b01 : 2'b11;
      read.row_parity <= issued_parity;
      read.select.first_group <= first_group;
      read.select.offset <= current_x_position - 6'(group_start);
      case (current_columns_to_edge)
        2'd0: read.select.limit <= x_remainder - group_start;
        2'd1: read.select.limit <= (next_tile_limit > 6'd17) ? 5'd17 : next_tile_limit[4:0];
        default: read.select.limit <= 5'd17;
      endcase
      read.first <= issued_step == 3'd0;
      read.last <= issued_step == LAST_STEP;
      read.tag <= current_tag;
    end
  end

endmodule
