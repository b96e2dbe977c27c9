// The chroma read scheduler gives each descriptor seven macro read cycles of one window row.
// The queue head starts once all its tiles are valid and the interpolator grants a credit, and
// moves into the current register for its remaining cycles. Each of the three macros reads the
// pair word of its group from the tile column and row that the word falls in. The read
// description follows one cycle behind the macro enables, aligned with the macro data.
module ref_chroma_reader
  import affine_mc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic head_valid,
  input  logic [3:0][3:0] head_slot,
  input  logic signed [4:0] head_x_position,
  input  logic [1:0] head_columns_to_edge,
  input  logic signed [4:0] head_y_position,
  input  logic [1:0] head_rows_to_edge,
  input  chroma_tag_t head_tag,
  output logic pop,
  input  logic [15:0] tile_valid,
  input  logic credit,
  input  logic [3:0] x_remainder,
  input  logic [2:0] y_remainder,
  output logic unpin,
  output logic [15:0] unpin_mask,
  output logic [2:0] read_enable,
  output logic [2:0][6:0] read_address,
  output logic read_valid,
  output chroma_read_t read
);

  localparam logic [2:0] LAST_STEP = 3'd6;

  logic busy;
  logic [2:0] step;
  logic [3:0][3:0] current_slot;
  logic signed [4:0] current_x_position;
  logic [1:0] current_columns_to_edge;
  logic signed [4:0] current_y_position;
  logic [1:0] current_rows_to_edge;
  chroma_tag_t current_tag;
  logic [15:0] head_mask;
  logic head_ready;
  logic start;
  logic proceed;
  logic issue;
  logic [3:0][3:0] source_slot;
  logic signed [4:0] source_x_position;
  logic signed [4:0] source_y_position;
  logic [1:0] source_rows_to_edge;
  logic [2:0] source_step;
  logic [3:0] y_limit;
  logic [3:0] row;
  logic [1:0] source_group;
  logic [2:0][6:0] address;
  logic issued;
  logic [2:0] issued_step;
  logic [1:0] first_group;
  logic [4:0] group_start;
  logic [4:0] far_tile_limit;

  function automatic logic [15:0] decode(input logic [3:0][3:0] slot);
    decode = '0;
    for (int k = 0; k < 4; k++) begin
      decode[slot[k]] = 1'b1;
    end
  endfunction

  // word group of the first pair, 0 left of the picture
  function automatic logic [1:0] group_of(input logic signed [4:0] position);
    if (position >= 5'sd6) begin
      group_of = 2'd2;
    end else if (position >= 5'sd3) begin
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

  // clamped row, relative to the first tile row
  always_comb begin
    logic signed [4:0] sum;
    case (source_rows_to_edge)
      2'd0: y_limit = {1'b0, y_remainder};
      2'd1: y_limit = {1'b1, y_remainder};
      default: y_limit = 4'd15;
    endcase
    sum = source_y_position + 5'(source_step);
    if (sum < 0) begin
      row = '0;
    end else if (sum[3:0] > y_limit) begin
      row = y_limit;
    end else begin
      row = sum[3:0];
    end
  end

  // macro addresses
  assign source_group = group_of(source_x_position);

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      logic [3:0] slot;
      slot = source_slot[{row[3], 2'(g) < source_group}];
      address[g] = {slot, row[2:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
    end else begin
      read_enable <= {3{issue}};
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
    end
  end

  // horizontal placement, formed while the macros read
  assign first_group = group_of(current_x_position);

  always_comb begin
    case (first_group)
      2'd1: group_start = 5'd3;
      2'd2: group_start = 5'd6;
      default: group_start = 5'd0;
    endcase
  end

  assign far_tile_limit = 5'd18 + 5'(x_remainder) - group_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issued;
    end
  end

  always_ff @(posedge clk) begin
    if (issued) begin
      read.select.first_group <= first_group;
      read.select.offset <= 6'(current_x_position) - 6'(group_start);
      case (current_columns_to_edge)
        2'd0: read.select.limit <= 5'(x_remainder) - group_start;
        2'd1: read.select.limit <= 5'd9 + 5'(x_remainder) - group_start;
        2'd2: read.select.limit <= (far_tile_limit > 5'd17) ? 5'd17 : far_tile_limit;
        default: read.select.limit <= 5'd17;
      endcase
      read.first <= issued_step == 3'd0;
      read.last <= issued_step == LAST_STEP;
      read.tag <= current_tag;
    end
  end

endmodule
