// Affine and subblock motion compensation unit of one decoder pipeline.
// Commands enter from the motion-vector stage, reference samples come through a tile cache
// filled by AXI4 reads, and 4x4 prediction blocks leave toward reconstruction. Every unit
// runs on its own clock gate near the root, which closes whenever the unit is idle.
module affine_mc
  import affine_mc_pkg::*;
(
  // clocks and resets
  input  logic clk,
  input  logic clk_csr_en,
  input  logic rst_n,
  input  logic rst_csr_n,

  // commands from the motion-vector stage
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [12:0] cmd_x,
  input  logic [12:0] cmd_y,
  input  logic [2:0] cmd_log2w,
  input  logic [2:0] cmd_log2h,
  input  logic [1:0] cmd_dir,
  input  logic cmd_six_param,
  input  logic [3:0] cmd_ref_l0,
  input  logic [3:0] cmd_ref_l1,
  input  logic [107:0] cmd_cpmv_l0,
  input  logic [107:0] cmd_cpmv_l1,
  input  logic [2:0] cmd_bcw_idx,
  input  logic cmd_prof_l0,
  input  logic cmd_prof_l1,

  // configuration and status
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

  // reference reads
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

  // prediction to reconstruction
  output logic pred_valid,
  input  logic pred_ready,
  output logic [159:0] pred_data,
  output logic [1:0] pred_comp,
  output logic pred_last,

  // test
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets and the AXI4-Lite clock
  // The synchronizer outputs fall with their ports, so they only silence the ports. Every
  // register takes its reset from plain flops behind them, which resolve that fall onto a clock
  // edge: two on clk_csr, and on clk the second of three, or for the register file the OR of
  // the second and third. Those flops sit outside reset_sync because the flow keeps reset_sync
  // out of the scan chains, and they are plain scan flops like any other.
  logic clk_csr;
  logic core_reset_async_n;
  logic csr_reset_async_n;
  logic [2:0] core_reset_stages;
  logic [1:0] csr_reset_stages;
  logic core_reset_n;
  logic core_reset_early_n;
  logic registers_reset_n;
  logic csr_reset_n;
  logic core_ports_on;
  logic csr_ports_on;

  reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_async_n)
  );

  always_ff @(posedge clk) begin
    core_reset_stages <= {core_reset_stages[1:0], core_reset_async_n};
  end

  assign core_reset_n = test_mode ? rst_n : core_reset_stages[1];

  // The AXI4-Lite front end raises a ready one clk_csr cycle before the handshake, and a ready
  // can fall only on the next clk_csr edge, two clk edges later. It reads core_reset_stages[0],
  // whose fall follows clk edge 1, and the register file enters the core reset one clk edge
  // after the other registers (edge 4), since it takes the OR of core_reset_stages[1] and the
  // flop behind it. A ready raised on edge 1 is thus taken on edge 3 at the latest, before the
  // register file's reset, and the release is the same edge for all.
  assign core_reset_early_n = test_mode ? rst_n : core_reset_stages[0];
  assign registers_reset_n = test_mode ? rst_n : core_reset_stages[1] | core_reset_stages[2];

  clock_gate u_csr_clock_gate (
    .clk(clk),
    .enable(clk_csr_en),
    .test_enable(test_mode),
    .gated_clk(clk_csr)
  );

  reset_sync u_csr_reset_sync (
    .clk(clk_csr),
    .reset_in_n(rst_csr_n),
    .test_mode(test_mode),
    .reset_out_n(csr_reset_async_n)
  );

  always_ff @(posedge clk_csr) begin
    csr_reset_stages <= {csr_reset_stages[0], csr_reset_async_n};
  end

  assign csr_reset_n = test_mode ? rst_csr_n : csr_reset_stages[1];

  // Ports go quiet as soon as a reset is asserted and wake only when the registers behind them
  // have left it, since some ready signals are high in reset.
  assign core_ports_on = core_reset_async_n & core_reset_n;
  assign csr_ports_on = csr_reset_async_n & csr_reset_n;

  // idle tracking
  // Idle needs every accepted command to have left with its last beat, so a lone
  // coded unit still inside the filters keeps the gates open. The count follows the unit's own
  // handshakes, because the ports fall quiet between clock edges at a core reset.
  logic [5:0] units_in_flight;
  logic reads_idle;
  logic csr_request_pending;
  logic cmd_ready_unit;
  logic pred_valid_unit;
  logic command_accepted;
  logic last_beat_sent;
  logic unit_idle;
  logic unit_clock_enable;

  assign command_accepted = cmd_valid & cmd_ready_unit;
  assign last_beat_sent = pred_valid_unit & pred_ready & pred_last;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      units_in_flight <= '0;
    end else if (command_accepted & ~last_beat_sent) begin
      units_in_flight <= units_in_flight + 6'd1;
    end else if (last_beat_sent & ~command_accepted) begin
      units_in_flight <= units_in_flight - 6'd1;
    end
  end

  assign unit_idle = (units_in_flight == '0) & reads_idle;
  assign unit_clock_enable = ~unit_idle | cmd_valid | ~core_reset_n | csr_request_pending;

  // unit clock gates
  logic cmd_if_clk;
  logic affine_mv_clk;
  logic ref_fetch_clk;
  logic luma_align_clk;
  logic luma_interp_clk;
  logic chroma_align_clk;
  logic chroma_interp_clk;
  logic prof_clk;
  logic bipred_avg_clk;
  logic registers_clk;

  clock_gate u_cmd_if_clock_gate (
    .clk(clk),
    .enable(unit_clock_enable),
    .test_enable(test_mode),
    .gated_clk(cmd_if_clk)
  );

  clock_gate u_affine_mv_clock_gate (
    .clk(clk),
    .enable(unit_clock_enable),
    .test_enable(test_mode),
    .gated_clk(affine_mv_clk)
  );

  clock_gate u_ref_fetch_clock_gate (
    .clk(clk),
    .enable(unit_clock_enable),
    .test_enable(test_mode),
    .gated_clk(ref_fetch_clk)
  );

  clock_gate u_luma_align_clock_gate (
    .clk(clk),
    .enable(unit_clock_enable),
    .test_enable(test_mode),
    .gated_clk(luma_align_clk)
  );

  clock_gate u_luma_interp_clock_gate (
    .clk(clk),
    .enable(unit_clock_enable),
    .test_enable(test_mode),
    .gated_clk(luma_interp_clk)
  );

  clock_gate u_chroma_align_clock_gate (
    .clk(clk),
    .enable(unit_clock_enable),
    .test_enable(test_mode),
    .gated_clk(chroma_align_clk)
  );

  clock_gate u_chroma_interp_clock_gate (
    .clk(clk),
    .enable(unit_clock_enable),
    .test_enable(test_mode),
    .gated_clk(chroma_interp_clk)
  );

  clock_gate u_prof_clock_gate (
    .clk(clk),
    .enable(unit_clock_enable),
    .test_enable(test_mode),
    .gated_clk(prof_clk)
  );

  clock_gate u_bipred_avg_clock_gate (
    .clk(clk),
    .enable(unit_clock_enable),
    .test_enable(test_mode),
    .gated_clk(bipred_avg_clk)
  );

  clock_gate u_registers_clock_gate (
    .clk(clk),
    .enable(unit_clock_enable),
    .test_enable(test_mode),
    .gated_clk(registers_clk)
  );

  // command input
  command_t port_command;
  command_t command;
  logic command_valid;
  logic command_ready;
  logic command_hold;

  assign port_command.x = cmd_x;
  assign port_command.y = cmd_y;
  assign port_command.log2w = cmd_log2w;
  assign port_command.log2h = cmd_log2h;
  assign port_command.dir = cmd_dir;
  assign port_command.six_param = cmd_six_param;
  assign port_command.ref_l0 = cmd_ref_l0;
  assign port_command.ref_l1 = cmd_ref_l1;
  assign port_command.cpmv_l0 = cmd_cpmv_l0;
  assign port_command.cpmv_l1 = cmd_cpmv_l1;
  assign port_command.bcw_idx = cmd_bcw_idx;
  assign port_command.prof_l0 = cmd_prof_l0;
  assign port_command.prof_l1 = cmd_prof_l1;

  cmd_if u_cmd_if (
    .clk(cmd_if_clk),
    .rst_n(core_reset_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready_unit),
    .cmd_in(port_command),
    .command_hold(command_hold),
    .out_valid(command_valid),
    .out_ready(command_ready),
    .out_command(command)
  );

  assign cmd_ready = cmd_ready_unit & core_ports_on;

  // vectors and descriptors
  descriptor_t descriptor;
  logic descriptor_valid;
  logic descriptor_ready;
  prof_offsets_t offsets;
  logic offsets_valid;
  logic offsets_ready;

  affine_mv u_affine_mv (
    .clk(affine_mv_clk),
    .rst_n(core_reset_n),
    .in_valid(command_valid),
    .in_ready(command_ready),
    .in_command(command),
    .descriptor_valid(descriptor_valid),
    .descriptor_ready(descriptor_ready),
    .descriptor(descriptor),
    .offsets_valid(offsets_valid),
    .offsets_ready(offsets_ready),
    .offsets(offsets)
  );

  // configuration
  picture_config_t picture;
  logic [15:0][33:0] luma_base;
  logic [15:0][33:0] chroma_base;
  logic flush;
  logic read_error;
  logic [39:0] read_error_address;
  logic [1:0] read_error_resp;
  logic hit_pulse;
  logic miss_pulse;
  logic csr_awready_unit;
  logic csr_wready_unit;
  logic csr_arready_unit;
  logic csr_bvalid_unit;
  logic csr_rvalid_unit;

  csr u_csr (
    .clk(registers_clk),
    .rst_n(registers_reset_n),
    .rst_early_n(core_reset_early_n),
    .clk_csr(clk_csr),
    .rst_csr_n(csr_reset_n),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready_unit),
    .csr_awaddr(csr_awaddr),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready_unit),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_bvalid(csr_bvalid_unit),
    .csr_bready(csr_bready),
    .csr_bresp(csr_bresp),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready_unit),
    .csr_araddr(csr_araddr),
    .csr_rvalid(csr_rvalid_unit),
    .csr_rready(csr_rready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .unit_idle(unit_idle),
    .request_pending(csr_request_pending),
    .command_hold(command_hold),
    .picture(picture),
    .luma_base(luma_base),
    .chroma_base(chroma_base),
    .flush(flush),
    .read_error(read_error),
    .read_error_address(read_error_address),
    .read_error_resp(read_error_resp),
    .hit_pulse(hit_pulse),
    .miss_pulse(miss_pulse)
  );

  assign csr_awready = csr_awready_unit & csr_ports_on;
  assign csr_wready = csr_wready_unit & csr_ports_on;
  assign csr_arready = csr_arready_unit & csr_ports_on;
  assign csr_bvalid = csr_bvalid_unit & csr_ports_on;
  assign csr_rvalid = csr_rvalid_unit & csr_ports_on;

  // reference fetch and tile cache
  logic [5:0] luma_read_enable;
  logic [5:0][6:0] luma_read_address;
  logic [5:0][63:0] luma_read_data;
  logic [5:0] luma_write_enable;
  logic [5:0][6:0] luma_write_address;
  logic [5:0][63:0] luma_write_data;
  logic [2:0] chroma_read_enable;
  logic [2:0][6:0] chroma_read_address;
  logic [2:0][63:0] chroma_read_data;
  logic [2:0] chroma_write_enable;
  logic [2:0][6:0] chroma_write_address;
  logic [2:0][63:0] chroma_write_data;
  logic luma_read_valid;
  luma_read_t luma_read;
  logic luma_credit;
  logic chroma_read_valid;
  chroma_read_t chroma_read;
  logic chroma_credit;
  logic mem_arvalid_unit;
  logic mem_rready_unit;

  ref_fetch u_ref_fetch (
    .clk(ref_fetch_clk),
    .rst_n(core_reset_n),
    .descriptor_valid(descriptor_valid),
    .descriptor_ready(descriptor_ready),
    .descriptor(descriptor),
    .picture(picture),
    .luma_base(luma_base),
    .chroma_base(chroma_base),
    .flush(flush),
    .mem_arvalid(mem_arvalid_unit),
    .mem_arready(mem_arready),
    .mem_araddr(mem_araddr),
    .mem_arlen(mem_arlen),
    .mem_arsize(mem_arsize),
    .mem_arburst(mem_arburst),
    .mem_rvalid(mem_rvalid),
    .mem_rready(mem_rready_unit),
    .mem_rdata(mem_rdata),
    .mem_rresp(mem_rresp),
    .mem_rlast(mem_rlast),
    .luma_read_enable(luma_read_enable),
    .luma_read_address(luma_read_address),
    .luma_write_enable(luma_write_enable),
    .luma_write_address(luma_write_address),
    .luma_write_data(luma_write_data),
    .chroma_read_enable(chroma_read_enable),
    .chroma_read_address(chroma_read_address),
    .chroma_write_enable(chroma_write_enable),
    .chroma_write_address(chroma_write_address),
    .chroma_write_data(chroma_write_data),
    .luma_read_valid(luma_read_valid),
    .luma_read(luma_read),
    .luma_credit(luma_credit),
    .chroma_read_valid(chroma_read_valid),
    .chroma_read(chroma_read),
    .chroma_credit(chroma_credit),
    .reads_idle(reads_idle),
    .read_error(read_error),
    .read_error_address(read_error_address),
    .read_error_resp(read_error_resp),
    .hit_pulse(hit_pulse),
    .miss_pulse(miss_pulse)
  );

  assign mem_arvalid = mem_arvalid_unit & core_ports_on;
  assign mem_rready = mem_rready_unit & core_ports_on;

  // tile memories
  sram_1r1w_128x64 u_luma_sram_p0_g0 (
    .clk(ref_fetch_clk),
    .read_enable(luma_read_enable[0]),
    .read_address(luma_read_address[0]),
    .read_data(luma_read_data[0]),
    .write_enable(luma_write_enable[0]),
    .write_address(luma_write_address[0]),
    .write_data(luma_write_data[0])
  );

  sram_1r1w_128x64 u_luma_sram_p0_g1 (
    .clk(ref_fetch_clk),
    .read_enable(luma_read_enable[1]),
    .read_address(luma_read_address[1]),
    .read_data(luma_read_data[1]),
    .write_enable(luma_write_enable[1]),
    .write_address(luma_write_address[1]),
    .write_data(luma_write_data[1])
  );

  sram_1r1w_128x64 u_luma_sram_p0_g2 (
    .clk(ref_fetch_clk),
    .read_enable(luma_read_enable[2]),
    .read_address(luma_read_address[2]),
    .read_data(luma_read_data[2]),
    .write_enable(luma_write_enable[2]),
    .write_address(luma_write_address[2]),
    .write_data(luma_write_data[2])
  );

  sram_1r1w_128x64 u_luma_sram_p1_g0 (
    .clk(ref_fetch_clk),
    .read_enable(luma_read_enable[3]),
    .read_address(luma_read_address[3]),
    .read_data(luma_read_data[3]),
    .write_enable(luma_write_enable[3]),
    .write_address(luma_write_address[3]),
    .write_data(luma_write_data[3])
  );

  sram_1r1w_128x64 u_luma_sram_p1_g1 (
    .clk(ref_fetch_clk),
    .read_enable(luma_read_enable[4]),
    .read_address(luma_read_address[4]),
    .read_data(luma_read_data[4]),
    .write_enable(luma_write_enable[4]),
    .write_address(luma_write_address[4]),
    .write_data(luma_write_data[4])
  );

  sram_1r1w_128x64 u_luma_sram_p1_g2 (
    .clk(ref_fetch_clk),
    .read_enable(luma_read_enable[5]),
    .read_address(luma_read_address[5]),
    .read_data(luma_read_data[5]),
    .write_enable(luma_write_enable[5]),
    .write_address(luma_write_address[5]),
    .write_data(luma_write_data[5])
  );

  sram_1r1w_128x64 u_chroma_sram_g0 (
    .clk(ref_fetch_clk),
    .read_enable(chroma_read_enable[0]),
    .read_address(chroma_read_address[0]),
    .read_data(chroma_read_data[0]),
    .write_enable(chroma_write_enable[0]),
    .write_address(chroma_write_address[0]),
    .write_data(chroma_write_data[0])
  );

  sram_1r1w_128x64 u_chroma_sram_g1 (
    .clk(ref_fetch_clk),
    .read_enable(chroma_read_enable[1]),
    .read_address(chroma_read_address[1]),
    .read_data(chroma_read_data[1]),
    .write_enable(chroma_write_enable[1]),
    .write_address(chroma_write_address[1]),
    .write_data(chroma_write_data[1])
  );

  sram_1r1w_128x64 u_chroma_sram_g2 (
    .clk(ref_fetch_clk),
    .read_enable(chroma_read_enable[2]),
    .read_address(chroma_read_address[2]),
    .read_data(chroma_read_data[2]),
    .write_enable(chroma_write_enable[2]),
    .write_address(chroma_write_address[2]),
    .write_data(chroma_write_data[2])
  );

  // luma path
  localparam int LUMA_H_LANES = 8;

  logic luma_rows_valid;
  luma_rows_t luma_rows;
  logic luma_pred_valid;
  logic luma_pred_ready;
  luma_pred_row_t luma_pred;
  logic luma_quad_valid;
  logic luma_quad_ready;
  luma_quad_t luma_quad;

  luma_align u_luma_align (
    .clk(luma_align_clk),
    .rst_n(core_reset_n),
    .read_valid(luma_read_valid),
    .read(luma_read),
    .read_data(luma_read_data),
    .rows_valid(luma_rows_valid),
    .rows(luma_rows)
  );

  // Eight lanes give five cycles per subblock, bound by the five read cycles. Six would sit
  // exactly on the six-cycle goal with no room for a single lost cycle, and seven are larger
  // than eight.
  luma_interp #(
    .LUMA_H_LANES(LUMA_H_LANES)
  ) u_luma_interp (
    .clk(luma_interp_clk),
    .rst_n(core_reset_n),
    .rows_valid(luma_rows_valid),
    .rows(luma_rows),
    .credit(luma_credit),
    .pred_valid(luma_pred_valid),
    .pred_ready(luma_pred_ready),
    .pred(luma_pred)
  );

  prof u_prof (
    .clk(prof_clk),
    .rst_n(core_reset_n),
    .offsets_valid(offsets_valid),
    .offsets_ready(offsets_ready),
    .offsets(offsets),
    .pred_valid(luma_pred_valid),
    .pred_ready(luma_pred_ready),
    .pred(luma_pred),
    .quad_valid(luma_quad_valid),
    .quad_ready(luma_quad_ready),
    .quad(luma_quad)
  );

  // chroma path
  logic chroma_row_valid;
  chroma_row_t chroma_row;
  logic chroma_quad_valid;
  logic chroma_quad_ready;
  chroma_quad_t chroma_quad;

  chroma_align u_chroma_align (
    .clk(chroma_align_clk),
    .rst_n(core_reset_n),
    .read_valid(chroma_read_valid),
    .read(chroma_read),
    .read_data(chroma_read_data),
    .row_valid(chroma_row_valid),
    .row(chroma_row)
  );

  chroma_interp u_chroma_interp (
    .clk(chroma_interp_clk),
    .rst_n(core_reset_n),
    .row_valid(chroma_row_valid),
    .row(chroma_row),
    .credit(chroma_credit),
    .quad_valid(chroma_quad_valid),
    .quad_ready(chroma_quad_ready),
    .quad(chroma_quad)
  );

  // averaging and output
  bipred_avg u_bipred_avg (
    .clk(bipred_avg_clk),
    .rst_n(core_reset_n),
    .luma_valid(luma_quad_valid),
    .luma_ready(luma_quad_ready),
    .luma(luma_quad),
    .chroma_valid(chroma_quad_valid),
    .chroma_ready(chroma_quad_ready),
    .chroma(chroma_quad),
    .pred_valid(pred_valid_unit),
    .pred_ready(pred_ready),
    .pred_data(pred_data),
    .pred_comp(pred_comp),
    .pred_last(pred_last)
  );

  assign pred_valid = pred_valid_unit & core_ports_on;

  // Scan chains are stitched by the flow after placement, which drives these outputs.
  assign scan_out = '0;

endmodule
