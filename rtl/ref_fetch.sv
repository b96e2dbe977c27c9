// Reference fetch finds the tiles of each descriptor's window in the tile cache and issues its
// macro reads. The clamped window gives up to four tile keys in the descriptor's first cycle, and
// they are looked up against the tags in the next, where a missing key takes one tile per cycle
// and queues its fill. Once every key hits, the descriptor enters the luma or chroma queue, whose
// head starts its reads when all its tiles are valid.
module ref_fetch
  import affine_mc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic descriptor_valid,
  output logic descriptor_ready,
  input  descriptor_t descriptor,
  input  picture_config_t picture,
  input  logic [15:0][33:0] luma_base,
  input  logic [15:0][33:0] chroma_base,
  input  logic flush,
  output logic mem_arvalid,
  input  logic mem_arready,
  output logic [39:0] mem_araddr,
  output logic [7:0] mem_arlen,
  output logic [2:0] mem_arsize,
  output logic [1:0] mem_arburst,
  input  logic mem_rvalid,
  output logic mem_rready,
  input  logic [255:0] mem_rdata,
  input  logic [1:0] mem_rresp,
  input  logic mem_rlast,
  output logic [5:0] luma_read_enable,
  output logic [5:0][6:0] luma_read_address,
  output logic [5:0] luma_write_enable,
  output logic [5:0][6:0] luma_write_address,
  output logic [5:0][63:0] luma_write_data,
  output logic [2:0] chroma_read_enable,
  output logic [2:0][6:0] chroma_read_address,
  output logic [2:0] chroma_write_enable,
  output logic [2:0][6:0] chroma_write_address,
  output logic [2:0][63:0] chroma_write_data,
  output logic luma_read_valid,
  output luma_read_t luma_read,
  input  logic luma_credit,
  output logic chroma_read_valid,
  output chroma_read_t chroma_read,
  input  logic chroma_credit,
  output logic reads_idle,
  output logic read_error,
  output logic [39:0] read_error_address,
  output logic [1:0] read_error_resp,
  output logic hit_pulse,
  output logic miss_pulse
);

  // descriptor in lookup, with its window and keys
  typedef struct packed {
    logic chroma;
    logic [3:0] picture;
    logic list;
    logic bi;
    logic [2:0] bcw_idx;
    logic prof_en;
    logic cu_last;
    logic [1:0] sub;
    logic [4:0] x_frac;
    logic [4:0] y_frac;
    logic [8:0] left_column;
    logic [8:0] right_column;
    logic [8:0] top_row;
    logic [8:0] bottom_row;
    logic x_below;
    logic [4:0] x_low;
    logic signed [4:0] y_position;
  } probe_t;

  // queue entries
  // Slot k holds the tile of key k, whose bit 0 selects the right column and bit 1 the bottom row.
  typedef struct packed {
    logic [3:0][3:0] slot;
    logic signed [5:0] x_position;
    logic [1:0] columns_to_edge;
    logic signed [4:0] y_position;
    logic [1:0] rows_to_edge;
    luma_tag_t tag;
  } luma_entry_t;

  typedef struct packed {
    logic [3:0][3:0] slot;
    logic signed [4:0] x_position;
    logic [1:0] columns_to_edge;
    logic signed [4:0] y_position;
    logic [1:0] rows_to_edge;
    chroma_tag_t tag;
  } chroma_entry_t;

  logic [12:0] luma_x_last;
  logic [12:0] luma_y_last;
  logic [11:0] chroma_x_last;
  logic [11:0] chroma_y_last;
  logic [8:0] last_column;
  logic [8:0] last_row;
  logic [4:0] luma_x_remainder;
  logic [3:0] chroma_x_remainder;
  logic [3:0] luma_y_remainder;
  logic [2:0] chroma_y_remainder;
  probe_t incoming;
  probe_t probe;
  probe_t skid;
  logic probe_valid;
  logic skid_valid;
  logic probe_allocated;
  logic accept;
  logic probe_free;
  logic all_hit;
  logic [3:0][3:0] key_slot;
  logic allocate;
  logic push_luma;
  logic push_chroma;
  logic advance;
  logic [4:0] luma_remainder;
  logic [3:0] chroma_remainder;
  logic [8:0] column_distance;
  logic [8:0] row_distance;
  logic [1:0] columns_to_edge;
  logic [1:0] rows_to_edge;
  luma_entry_t luma_entry;
  chroma_entry_t chroma_entry;
  logic luma_full;
  logic chroma_full;
  logic luma_head_valid;
  luma_entry_t luma_head;
  logic chroma_head_valid;
  chroma_entry_t chroma_head;
  logic luma_pop;
  logic chroma_pop;
  logic [15:0] tile_valid;
  logic luma_unpin;
  logic [15:0] luma_unpin_mask;
  logic chroma_unpin;
  logic [15:0] chroma_unpin_mask;
  logic request_valid;
  logic request_ready;
  logic [3:0] request_slot;
  logic [3:0] request_picture;
  logic [8:0] request_column;
  logic [8:0] request_row;
  logic done_valid;
  logic [3:0] done_slot;
  logic fill_idle;

  // picture limits
  ref_limits u_limits (
    .clk(clk),
    .width(picture.width),
    .height(picture.height),
    .luma_x_last(luma_x_last),
    .luma_y_last(luma_y_last),
    .chroma_x_last(chroma_x_last),
    .chroma_y_last(chroma_y_last),
    .last_column(last_column),
    .last_row(last_row),
    .luma_x_remainder(luma_x_remainder),
    .chroma_x_remainder(chroma_x_remainder),
    .luma_y_remainder(luma_y_remainder),
    .chroma_y_remainder(chroma_y_remainder)
  );

  // window and keys
  ref_window u_window (
    .chroma(descriptor.chroma),
    .x_int(descriptor.x_int),
    .y_int(descriptor.y_int),
    .luma_x_last(luma_x_last),
    .luma_y_last(luma_y_last),
    .chroma_x_last(chroma_x_last),
    .chroma_y_last(chroma_y_last),
    .last_column(last_column),
    .left_column(incoming.left_column),
    .right_column(incoming.right_column),
    .top_row(incoming.top_row),
    .bottom_row(incoming.bottom_row),
    .x_below(incoming.x_below),
    .x_low(incoming.x_low),
    .y_position(incoming.y_position)
  );

  assign incoming.chroma = descriptor.chroma;
  assign incoming.picture = descriptor.ref_slot;
  assign incoming.list = descriptor.list;
  assign incoming.bi = descriptor.bi;
  assign incoming.bcw_idx = descriptor.bcw_idx;
  assign incoming.prof_en = descriptor.prof_en;
  assign incoming.cu_last = descriptor.cu_last;
  assign incoming.sub = descriptor.sub;
  assign incoming.x_frac = descriptor.x_frac;
  assign incoming.y_frac = descriptor.y_frac;

  // input skid and lookup register
  // The skid register lets descriptor_ready come from a flop instead of the hit decision.
  assign accept = descriptor_valid && descriptor_ready;
  assign probe_free = !probe_valid || advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
      skid_valid <= 1'b0;
      descriptor_ready <= 1'b0;
    end else if (probe_free) begin
      probe_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
      descriptor_ready <= 1'b1;
    end else if (accept) begin
      skid_valid <= 1'b1;
      descriptor_ready <= 1'b0;
    end else begin
      descriptor_ready <= !skid_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_free) begin
      probe <= skid_valid ? skid : incoming;
    end
    if (!probe_free && accept) begin
      skid <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_free) begin
      probe_allocated <= 1'b0;
    end else if (allocate) begin
      probe_allocated <= 1'b1;
    end
  end

  // tags
  ref_tags u_tags (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .lookup_valid(probe_valid),
    .lookup_picture(probe.picture),
    .left_column(probe.left_column),
    .right_column(probe.right_column),
    .top_row(probe.top_row),
    .bottom_row(probe.bottom_row),
    .all_hit(all_hit),
    .key_slot(key_slot),
    .allocate(allocate),
    .lookup_done(advance),
    .luma_unpin(luma_unpin),
    .luma_unpin_mask(luma_unpin_mask),
    .chroma_unpin(chroma_unpin),
    .chroma_unpin_mask(chroma_unpin_mask),
    .tile_valid(tile_valid),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_slot(request_slot),
    .request_picture(request_picture),
    .request_column(request_column),
    .request_row(request_row),
    .done_valid(done_valid),
    .done_slot(done_slot)
  );

  assign push_luma = probe_valid && !probe.chroma && all_hit && !luma_full;
  assign push_chroma = probe_valid && probe.chroma && all_hit && !chroma_full;
  assign advance = push_luma || push_chroma;

  // placement within the first tile
  assign luma_remainder = probe.x_low - 5'(probe.left_column * 5'd18);
  assign chroma_remainder = probe.x_low[3:0] - 4'(probe.left_column * 4'd9);

  // tiles between the first one and the picture edge, counted up to 3
  assign column_distance = last_column - probe.left_column;
  assign row_distance = last_row - probe.top_row;
  assign columns_to_edge = (column_distance > 9'd3) ? 2'd3 : column_distance[1:0];
  assign rows_to_edge = (row_distance > 9'd3) ? 2'd3 : row_distance[1:0];

  // queue entries
  assign luma_entry.slot = key_slot;
  assign luma_entry.x_position = probe.x_below ? 6'(signed'(probe.x_low)) : {1'b0, luma_remainder};
  assign luma_entry.columns_to_edge = columns_to_edge;
  assign luma_entry.y_position = probe.y_position;
  assign luma_entry.rows_to_edge = rows_to_edge;
  assign luma_entry.tag.list = probe.list;
  assign luma_entry.tag.bi = probe.bi;
  assign luma_entry.tag.bcw_idx = probe.bcw_idx;
  assign luma_entry.tag.prof_en = probe.prof_en;
  assign luma_entry.tag.cu_last = probe.cu_last;
  assign luma_entry.tag.sub = probe.sub;
  assign luma_entry.tag.x_frac = probe.x_frac[3:0];
  assign luma_entry.tag.y_frac = probe.y_frac[3:0];

  assign chroma_entry.slot = key_slot;
  assign chroma_entry.x_position = probe.x_below ? probe.x_low : {1'b0, chroma_remainder};
  assign chroma_entry.columns_to_edge = columns_to_edge;
  assign chroma_entry.y_position = probe.y_position;
  assign chroma_entry.rows_to_edge = rows_to_edge;
  assign chroma_entry.tag.list = probe.list;
  assign chroma_entry.tag.bi = probe.bi;
  assign chroma_entry.tag.bcw_idx = probe.bcw_idx;
  assign chroma_entry.tag.cu_last = probe.cu_last;
  assign chroma_entry.tag.x_frac = probe.x_frac;
  assign chroma_entry.tag.y_frac = probe.y_frac;

  // queues
  ref_queue #(
    .WIDTH($bits(luma_entry_t)),
    .DEPTH(LUMA_QUEUE_DEPTH)
  ) u_luma_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(push_luma),
    .push_data(luma_entry),
    .full(luma_full),
    .head_valid(luma_head_valid),
    .head_data(luma_head),
    .pop(luma_pop)
  );

  ref_queue #(
    .WIDTH($bits(chroma_entry_t)),
    .DEPTH(CHROMA_QUEUE_DEPTH)
  ) u_chroma_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(push_chroma),
    .push_data(chroma_entry),
    .full(chroma_full),
    .head_valid(chroma_head_valid),
    .head_data(chroma_head),
    .pop(chroma_pop)
  );

  // read scheduling
  ref_luma_reader u_luma_reader (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(luma_head_valid),
    .head_slot(luma_head.slot),
    .head_x_position(luma_head.x_position),
    .head_columns_to_edge(luma_head.columns_to_edge),
    .head_y_position(luma_head.y_position),
    .head_rows_to_edge(luma_head.rows_to_edge),
    .head_tag(luma_head.tag),
    .pop(luma_pop),
    .tile_valid(tile_valid),
    .credit(luma_credit),
    .x_remainder(luma_x_remainder),
    .y_remainder(luma_y_remainder),
    .unpin(luma_unpin),
    .unpin_mask(luma_unpin_mask),
    .read_enable(luma_read_enable),
    .read_address(luma_read_address),
    .read_valid(luma_read_valid),
    .read(luma_read)
  );

  ref_chroma_reader u_chroma_reader (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(chroma_head_valid),
    .head_slot(chroma_head.slot),
    .head_x_position(chroma_head.x_position),
    .head_columns_to_edge(chroma_head.columns_to_edge),
    .head_y_position(chroma_head.y_position),
    .head_rows_to_edge(chroma_head.rows_to_edge),
    .head_tag(chroma_head.tag),
    .pop(chroma_pop),
    .tile_valid(tile_valid),
    .credit(chroma_credit),
    .x_remainder(chroma_x_remainder),
    .y_remainder(chroma_y_remainder),
    .unpin(chroma_unpin),
    .unpin_mask(chroma_unpin_mask),
    .read_enable(chroma_read_enable),
    .read_address(chroma_read_address),
    .read_valid(chroma_read_valid),
    .read(chroma_read)
  );

  // fills
  ref_fill u_fill (
    .clk(clk),
    .rst_n(rst_n),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_slot(request_slot),
    .request_picture(request_picture),
    .request_column(request_column),
    .request_row(request_row),
    .picture(picture),
    .luma_base(luma_base),
    .chroma_base(chroma_base),
    .mem_arvalid(mem_arvalid),
    .mem_arready(mem_arready),
    .mem_araddr(mem_araddr),
    .mem_arlen(mem_arlen),
    .mem_arsize(mem_arsize),
    .mem_arburst(mem_arburst),
    .mem_rvalid(mem_rvalid),
    .mem_rready(mem_rready),
    .mem_rdata(mem_rdata),
    .mem_rresp(mem_rresp),
    .mem_rlast(mem_rlast),
    .luma_write_enable(luma_write_enable),
    .luma_write_address(luma_write_address),
    .luma_write_data(luma_write_data),
    .chroma_write_enable(chroma_write_enable),
    .chroma_write_address(chroma_write_address),
    .chroma_write_data(chroma_write_data),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .idle(fill_idle),
    .read_error(read_error),
    .read_error_address(read_error_address),
    .read_error_resp(read_error_resp)
  );

  assign reads_idle = fill_idle && !request_valid;

  // event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_pulse <= 1'b0;
      miss_pulse <= 1'b0;
    end else begin
      hit_pulse <= advance && !probe_allocated;
      miss_pulse <= allocate;
    end
  end

endmodule
