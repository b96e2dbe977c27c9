// The front end on clk_csr takes one AXI4-Lite transfer at a time, alternating between a waiting
// write and a waiting read. It holds each transfer for three clk_csr cycles and then passes it to
// the register file on clk with a four-phase request and acknowledge. The register file raises
// command_hold, waits one cycle so that a command taken meanwhile shows in unit_idle, then carries
// out the access. Configuration writes are refused with SLVERR unless the unit is idle, and each
// one carried out pulses flush. A core reset answers the transfer in hand with SLVERR. A ready is
// raised only while rst_early_n, which falls two clk edges ahead of rst_n, is high, so no
// transfer is taken after the core reset has reached the register file.
module csr
  import affine_mc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_early_n,
  input  logic clk_csr,
  input  logic rst_csr_n,
  input  logic csr_awvalid,
  output logic csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic csr_wvalid,
  output logic csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0] csr_wstrb,
  output logic csr_bvalid,
  input  logic csr_bready,
  output logic [1:0] csr_bresp,
  input  logic csr_arvalid,
  output logic csr_arready,
  input  logic [11:0] csr_araddr,
  output logic csr_rvalid,
  input  logic csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0] csr_rresp,
  input  logic unit_idle,
  output logic request_pending,
  output logic command_hold,
  output picture_config_t picture,
  output logic [15:0][33:0] luma_base,
  output logic [15:0][33:0] chroma_base,
  output logic flush,
  input  logic read_error,
  input  logic [39:0] read_error_address,
  input  logic [1:0] read_error_resp,
  input  logic hit_pulse,
  input  logic miss_pulse
);

  localparam logic [31:0] ID_VALUE = 32'h534D_4301;

  // word offsets below the picture table
  localparam logic [5:0] ID_WORD = 6'h00;
  localparam logic [5:0] CONTROL_WORD = 6'h01;
  localparam logic [5:0] STATUS_WORD = 6'h02;
  localparam logic [5:0] ERROR_ADDR_LO_WORD = 6'h03;
  localparam logic [5:0] ERROR_ADDR_HI_WORD = 6'h04;
  localparam logic [5:0] PICTURE_SIZE_WORD = 6'h05;
  localparam logic [5:0] PITCH_WORD = 6'h06;
  localparam logic [5:0] HIT_COUNT_WORD = 6'h08;
  localparam logic [5:0] MISS_COUNT_WORD = 6'h09;

  // registers of one slot
  localparam logic [1:0] LUMA_BASE_LO = 2'd0;
  localparam logic [1:0] LUMA_BASE_HI = 2'd1;
  localparam logic [1:0] CHROMA_BASE_LO = 2'd2;
  localparam logic [1:0] CHROMA_BASE_HI = 2'd3;

  // An AXI4-Lite reset reaches these registers only on the third or fourth clk_csr edge after its
  // assertion, and the master may already be in reset when a transfer is taken. Each transfer is
  // therefore held for three cycles before it reaches the register file, so such a reset always
  // drops it first.
  localparam logic [1:0] HOLD_LAST = 2'd2;

  // front end state
  logic prefer_write;
  logic holding;
  logic [1:0] hold_count;
  logic request;
  logic transfer_write;
  logic [11:0] transfer_address;
  logic [31:0] transfer_data;
  logic [3:0] transfer_strobe;
  logic response_error;

  // register file handshake state
  logic armed;
  logic access;
  logic ack;
  logic core_error;
  logic [31:0] core_read_data;

  // arbitration
  logic core_running;
  logic front_idle;
  logic start;
  logic take_write;
  logic take_read;
  logic accepting;
  logic pass_on;
  logic interrupted;
  logic respond;
  logic respond_error;
  logic respond_write;

  assign core_running = rst_n;
  assign front_idle = !csr_awready && !csr_arready && !holding && !request && !csr_bvalid && !csr_rvalid;
  assign start = front_idle && core_running && rst_early_n && !command_hold && !ack;
  assign take_write = start && csr_awvalid && csr_wvalid && (prefer_write || !csr_arvalid);
  assign take_read = start && csr_arvalid && !take_write;
  assign accepting = csr_awready || csr_arready;
  assign pass_on = holding && core_running && hold_count == HOLD_LAST;
  assign interrupted = !core_running && (accepting || holding || request);
  assign respond = interrupted || (request && ack);
  assign respond_error = interrupted || core_error;
  assign respond_write = accepting ? csr_awready : transfer_write;

  assign csr_bresp = {response_error, 1'b0};
  assign csr_rresp = {response_error, 1'b0};

  // handshakes and responses
  always_ff @(posedge clk_csr) begin
    if (!rst_csr_n) begin
      prefer_write <= 1'b1;
      csr_awready <= 1'b0;
      csr_wready <= 1'b0;
      csr_arready <= 1'b0;
      holding <= 1'b0;
      hold_count <= '0;
      request <= 1'b0;
      csr_bvalid <= 1'b0;
      csr_rvalid <= 1'b0;
      response_error <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_awready <= take_write;
      csr_wready <= take_write;
      csr_arready <= take_read;
      if (take_write) begin
        prefer_write <= 1'b0;
      end
      if (take_read) begin
        prefer_write <= 1'b1;
      end

      if (accepting) begin
        holding <= core_running;
        hold_count <= '0;
      end else if (holding) begin
        holding <= core_running && hold_count != HOLD_LAST;
        hold_count <= hold_count + 2'd1;
      end

      if (pass_on) begin
        request <= 1'b1;
      end else if (respond) begin
        request <= 1'b0;
      end

      if (respond) begin
        csr_bvalid <= respond_write;
        csr_rvalid <= !respond_write;
        response_error <= respond_error;
        csr_rdata <= respond_error ? '0 : core_read_data;
      end
      if (csr_bvalid && csr_bready) begin
        csr_bvalid <= 1'b0;
      end
      if (csr_rvalid && csr_rready) begin
        csr_rvalid <= 1'b0;
      end
    end
  end

  // Transfer registers have no reset: after an AXI4-Lite reset alone they must keep a write
  // that the register file has already started.
  always_ff @(posedge clk_csr) begin
    if (accepting) begin
      transfer_write <= csr_awready;
      transfer_address <= csr_awready ? csr_awaddr : csr_araddr;
    end
    if (csr_wready) begin
      transfer_data <= csr_wdata;
      transfer_strobe <= csr_wstrb;
    end
  end

  // Register file sequence: command_hold the cycle after the request is seen, access one cycle
  // later, then ack until the request falls. A request still high from before a core reset is
  // ignored until it has been dropped, because the front end answers it with SLVERR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= !request;
      command_hold <= 1'b0;
      access <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (!request) begin
        armed <= 1'b1;
      end
      command_hold <= (request && armed && !command_hold && !ack) || (command_hold && !access);
      access <= command_hold && !access;
      ack <= access || (ack && request);
    end
  end

  // The gate must also stay open until a request left over from a core reset has been dropped,
  // or armed would never be set.
  assign request_pending = request || command_hold || ack || !armed;

  // address decode; an address that is not word aligned is not listed
  logic aligned;
  logic table_region;
  logic low_region;
  logic [5:0] word;
  logic [3:0] slot;
  logic [1:0] slot_register;
  logic is_id;
  logic is_control;
  logic is_status;
  logic is_error_addr_lo;
  logic is_error_addr_hi;
  logic is_picture_size;
  logic is_pitch;
  logic is_hit_count;
  logic is_miss_count;
  logic listed;
  logic read_only;
  logic configuration;
  logic write_error;
  logic write_done;
  logic flush_wanted;

  assign aligned = transfer_address[1:0] == 2'd0;
  assign table_region = aligned && transfer_address[11:8] == 4'h1;
  assign low_region = aligned && transfer_address[11:8] == 4'h0;
  assign word = transfer_address[7:2];
  assign slot = transfer_address[7:4];
  assign slot_register = transfer_address[3:2];

  assign is_id = low_region && word == ID_WORD;
  assign is_control = low_region && word == CONTROL_WORD;
  assign is_status = low_region && word == STATUS_WORD;
  assign is_error_addr_lo = low_region && word == ERROR_ADDR_LO_WORD;
  assign is_error_addr_hi = low_region && word == ERROR_ADDR_HI_WORD;
  assign is_picture_size = low_region && word == PICTURE_SIZE_WORD;
  assign is_pitch = low_region && word == PITCH_WORD;
  assign is_hit_count = low_region && word == HIT_COUNT_WORD;
  assign is_miss_count = low_region && word == MISS_COUNT_WORD;

  assign listed = is_id || is_control || is_status || is_error_addr_lo || is_error_addr_hi
                  || is_picture_size || is_pitch || is_hit_count || is_miss_count || table_region;
  assign read_only = is_id || is_error_addr_lo || is_error_addr_hi || is_hit_count || is_miss_count;
  assign configuration = is_control || is_picture_size || is_pitch || table_region;
  assign write_error = !listed || read_only || (configuration && !unit_idle);
  assign write_done = access && transfer_write && !write_error;
  assign flush_wanted = is_control ? (transfer_strobe[0] && transfer_data[0]) : configuration;

  // read data
  logic read_error_flag;
  logic [1:0] read_error_response;
  logic [39:0] error_address;
  logic [31:0] hit_count;
  logic [31:0] miss_count;
  logic [31:0] read_value;
  logic [33:0] selected_luma_base;
  logic [33:0] selected_chroma_base;

  assign selected_luma_base = luma_base[slot];
  assign selected_chroma_base = chroma_base[slot];

  always_comb begin
    read_value = '0;
    if (table_region) begin
      case (slot_register)
        LUMA_BASE_LO: read_value = {selected_luma_base[25:0], 6'd0};
        LUMA_BASE_HI: read_value = {24'd0, selected_luma_base[33:26]};
        CHROMA_BASE_LO: read_value = {selected_chroma_base[25:0], 6'd0};
        CHROMA_BASE_HI: read_value = {24'd0, selected_chroma_base[33:26]};
      endcase
    end else if (low_region) begin
      case (word)
        ID_WORD: read_value = ID_VALUE;
        STATUS_WORD: read_value = {28'd0, read_error_response, read_error_flag, unit_idle};
        ERROR_ADDR_LO_WORD: read_value = error_address[31:0];
        ERROR_ADDR_HI_WORD: read_value = {24'd0, error_address[39:32]};
        PICTURE_SIZE_WORD: read_value = {3'd0, picture.height, 3'd0, picture.width};
        PITCH_WORD: read_value = {12'd0, picture.pitch, 6'd0};
        HIT_COUNT_WORD: read_value = hit_count;
        MISS_COUNT_WORD: read_value = miss_count;
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      core_error <= transfer_write ? write_error : !listed;
      core_read_data <= read_value;
    end
  end

  // configuration registers, written byte by byte under the strobes
  logic [31:0] write_mask;

  for (genvar b = 0; b < 4; b++) begin : g_mask
    assign write_mask[8*b +: 8] = {8{transfer_strobe[b]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picture <= '0;
      flush <= 1'b0;
    end else begin
      flush <= write_done && flush_wanted;
      if (write_done && is_picture_size) begin
        picture.width <= (picture.width & ~write_mask[12:0]) | (transfer_data[12:0] & write_mask[12:0]);
        picture.height <= (picture.height & ~write_mask[28:16]) | (transfer_data[28:16] & write_mask[28:16]);
      end
      if (write_done && is_pitch) begin
        picture.pitch <= (picture.pitch & ~write_mask[19:6]) | (transfer_data[19:6] & write_mask[19:6]);
      end
    end
  end

  // picture table
  for (genvar n = 0; n < 16; n++) begin : g_slot
    logic slot_write;

    assign slot_write = write_done && table_region && slot == n;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        luma_base[n] <= '0;
        chroma_base[n] <= '0;
      end else if (slot_write) begin
        case (slot_register)
          LUMA_BASE_LO: luma_base[n][25:0] <= (luma_base[n][25:0] & ~write_mask[31:6])
                                              | (transfer_data[31:6] & write_mask[31:6]);
          LUMA_BASE_HI: luma_base[n][33:26] <= (luma_base[n][33:26] & ~write_mask[7:0])
                                               | (transfer_data[7:0] & write_mask[7:0]);
          CHROMA_BASE_LO: chroma_base[n][25:0] <= (chroma_base[n][25:0] & ~write_mask[31:6])
                                                  | (transfer_data[31:6] & write_mask[31:6]);
          CHROMA_BASE_HI: chroma_base[n][33:26] <= (chroma_base[n][33:26] & ~write_mask[7:0])
                                                   | (transfer_data[7:0] & write_mask[7:0]);
        endcase
      end
    end
  end

  // status and counters
  logic status_clear;

  assign status_clear = access && transfer_write && is_status && transfer_strobe[0] && transfer_data[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_error_flag <= 1'b0;
      read_error_response <= '0;
      error_address <= '0;
      hit_count <= '0;
      miss_count <= '0;
    end else begin
      if (read_error && (!read_error_flag || status_clear)) begin
        read_error_flag <= 1'b1;
        read_error_response <= read_error_resp;
        error_address <= read_error_address;
      end else if (status_clear) begin
        read_error_flag <= 1'b0;
        read_error_response <= '0;
        error_address <= '0;
      end
      hit_count <= hit_count + 32'(hit_pulse);
      miss_count <= miss_count + 32'(miss_pulse);
    end
  end

endmodule
