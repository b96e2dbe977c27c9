// Self-checking top-level testbench of affine_mc
package affine_mc_stimulus;
  import reference_model::*;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] ERROR_LO_ADDRESS = 12'h00C;
  localparam logic [11:0] ERROR_HI_ADDRESS = 12'h010;
  localparam logic [11:0] SIZE_ADDRESS = 12'h014;
  localparam logic [11:0] PITCH_ADDRESS = 12'h018;
  localparam logic [11:0] HIT_ADDRESS = 12'h020;
  localparam logic [11:0] MISS_ADDRESS = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h534D_4301;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DROPPED = 2'b11;

  // Stimulus helpers as static methods, compiled once rather than at every call
  class stimulus;

    static function bit percent(int p);
      return $urandom_range(99) < p;
    endfunction

    static function int random_between(int low, int high);
      return low + int'($urandom_range(high - low));
    endfunction

    // Formats are literals, since Verilator prints a concatenated format as a number
    static function string describe(command_t c);
      return {$sformatf("x %0d y %0d %0dx%0d dir %b six %0d ref %0d/%0d bcw %0d prof %0d/%0d", c.x, c.y,
                        1 << c.log2w, 1 << c.log2h, c.dir, c.six_param, c.ref_l0, c.ref_l1, c.bcw_idx, c.prof_l0,
                        c.prof_l1),
              $sformatf(" cpmv_l0 %027h cpmv_l1 %027h", c.cpmv_l0, c.cpmv_l1)};
    endfunction

    static function command_t junk_command();
      command_t c;
      c.x = 13'($urandom);
      c.y = 13'($urandom);
      c.log2w = 3'($urandom);
      c.log2h = 3'($urandom);
      c.dir = 2'($urandom);
      c.six_param = 1'($urandom);
      c.ref_l0 = 4'($urandom);
      c.ref_l1 = 4'($urandom);
      c.cpmv_l0 = 108'({$urandom, $urandom, $urandom, $urandom});
      c.cpmv_l1 = 108'({$urandom, $urandom, $urandom, $urandom});
      c.bcw_idx = 3'($urandom);
      c.prof_l0 = 1'($urandom);
      c.prof_l1 = 1'($urandom);
      return c;
    endfunction

    static function logic [107:0] make_cpmv(int mvx, int mvy, int spread);
      logic [107:0] cpmv;
      int limit;
      limit = (1 << 17) - 1;
      for (int k = 0; k < 3; k++) begin
        int dx;
        int dy;
        dx = (k == 0) ? 0 : random_between(-spread, spread);
        dy = (k == 0) ? 0 : random_between(-spread, spread);
        cpmv[36 * k +: 18] = 18'(model::clip3(-limit - 1, limit, mvx + dx));
        cpmv[36 * k + 18 +: 18] = 18'(model::clip3(-limit - 1, limit, mvy + dy));
      end
      return cpmv;
    endfunction

    static function command_t make_command(int x, int y, int log2w, int log2h, logic [1:0] dir, int slot0,
                                           int slot1, int mvx, int mvy, int jitter, int spread);
      command_t c;
      c.x = 13'(x);
      c.y = 13'(y);
      c.log2w = 3'(log2w);
      c.log2h = 3'(log2h);
      c.dir = dir;
      c.six_param = 1'($urandom);
      c.ref_l0 = 4'(slot0);
      c.ref_l1 = 4'(slot1);
      c.cpmv_l0 = make_cpmv(mvx + random_between(-jitter, jitter), mvy + random_between(-jitter, jitter), spread);
      c.cpmv_l1 = make_cpmv(mvx + random_between(-jitter, jitter), mvy + random_between(-jitter, jitter), spread);
      c.bcw_idx = 3'($urandom);
      c.prof_l0 = 1'($urandom);
      c.prof_l1 = 1'($urandom);
      return c;
    endfunction

    static function logic [1:0] random_dir(int bi_percent);
      if (percent(bi_percent)) return 2'b11;
      case ($urandom_range(2))
        0: return 2'b01;
        1: return 2'b10;
        default: return 2'b00;
      endcase
    endfunction

    // Left edge of an 8x8 zero-motion unit whose windows stay inside tile column tc. Tile
    // columns start at 18 tc, so the unit sits 4 samples in for even tc and 6 for odd tc.
    static function int tile_inner_x(int tc);
      return (18 * tc + 7) & ~3;
    endfunction

    static function int descriptor_count(command_t c);
      return 5 * (1 << (int'(c.log2w) + int'(c.log2h) - 6)) * (model::is_bi(c) ? 2 : 1);
    endfunction

    static function int subblock_units(command_t c);
      return (1 << (int'(c.log2w) + int'(c.log2h) - 4)) * (model::is_bi(c) ? 2 : 1);
    endfunction

    // Register model
    static function logic [31:0] register_mask(logic [11:0] address);
      if (address == SIZE_ADDRESS) return 32'h1FFF_1FFF;
      if (address == PITCH_ADDRESS) return 32'h000F_FFC0;
      if (address >= 12'h100 && address < 12'h200 && address[1:0] == 2'b00) begin
        return address[2] ? 32'h0000_00FF : 32'hFFFF_FFC0;
      end
      return 32'h0;
    endfunction

    static function bit is_configuration(logic [11:0] address);
      return address == CONTROL_ADDRESS || address == SIZE_ADDRESS || address == PITCH_ADDRESS ||
             (address >= 12'h100 && address < 12'h200 && address[1:0] == 2'b00);
    endfunction

    // A unit anywhere in the picture, its vectors within reach sixteenths of a sample
    static function command_t random_command(int max_log2w, int max_log2h, int bi_percent, int slots, int reach,
                                             int spread);
      int log2w;
      int log2h;
      int x;
      int y;
      log2w = random_between(3, max_log2w);
      log2h = random_between(3, max_log2h);
      while ((1 << log2w) > picture_width) log2w--;
      while ((1 << log2h) > picture_height) log2h--;
      x = 4 * random_between(0, (picture_width - (1 << log2w)) / 4);
      y = 4 * random_between(0, (picture_height - (1 << log2h)) / 4);
      return make_command(x, y, log2w, log2h, random_dir(bi_percent), random_between(0, slots - 1),
                          random_between(0, slots - 1), random_between(-reach, reach), random_between(-reach, reach),
                          16, spread);
    endfunction

  endclass

endpackage

module affine_mc_tb;
  import reference_model::*;
  import affine_mc_stimulus::*;

  // Clocks, resets and test pins
  real    period_ns;
  logic   clk;
  logic   clk_csr_en;
  logic   sample_tick;
  logic   rst_n;
  logic   rst_csr_n;
  logic   test_mode;
  logic   scan_en;
  logic   [15:0] scan_in;
  logic   [15:0] scan_out;
  longint edge_count;
  logic   judging;

  // Commands
  logic         cmd_valid;
  logic         cmd_ready;
  logic [12:0]  cmd_x;
  logic [12:0]  cmd_y;
  logic [2:0]   cmd_log2w;
  logic [2:0]   cmd_log2h;
  logic [1:0]   cmd_dir;
  logic         cmd_six_param;
  logic [3:0]   cmd_ref_l0;
  logic [3:0]   cmd_ref_l1;
  logic [107:0] cmd_cpmv_l0;
  logic [107:0] cmd_cpmv_l1;
  logic [2:0]   cmd_bcw_idx;
  logic         cmd_prof_l0;
  logic         cmd_prof_l1;

  // Prediction
  logic         pred_valid;
  logic         pred_ready;
  logic [159:0] pred_data;
  logic [1:0]   pred_comp;
  logic         pred_last;

  // Reference reads
  logic         mem_arvalid;
  logic         mem_arready;
  logic [39:0]  mem_araddr;
  logic [7:0]   mem_arlen;
  logic [2:0]   mem_arsize;
  logic [1:0]   mem_arburst;
  logic         mem_rvalid;
  logic         mem_rready;
  logic [255:0] mem_rdata;
  logic [1:0]   mem_rresp;
  logic         mem_rlast;

  // Configuration
  logic         csr_awvalid;
  logic         csr_awready;
  logic [11:0]  csr_awaddr;
  logic         csr_wvalid;
  logic         csr_wready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  logic         csr_bvalid;
  logic         csr_bready;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid;
  logic         csr_arready;
  logic [11:0]  csr_araddr;
  logic         csr_rvalid;
  logic         csr_rready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;

  affine_mc dut (
    .clk(clk),
    .clk_csr_en(clk_csr_en),
    .rst_n(rst_n),
    .rst_csr_n(rst_csr_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_x(cmd_x),
    .cmd_y(cmd_y),
    .cmd_log2w(cmd_log2w),
    .cmd_log2h(cmd_log2h),
    .cmd_dir(cmd_dir),
    .cmd_six_param(cmd_six_param),
    .cmd_ref_l0(cmd_ref_l0),
    .cmd_ref_l1(cmd_ref_l1),
    .cmd_cpmv_l0(cmd_cpmv_l0),
    .cmd_cpmv_l1(cmd_cpmv_l1),
    .cmd_bcw_idx(cmd_bcw_idx),
    .cmd_prof_l0(cmd_prof_l0),
    .cmd_prof_l1(cmd_prof_l1),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_data(pred_data),
    .pred_comp(pred_comp),
    .pred_last(pred_last),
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
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_awaddr(csr_awaddr),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_bresp(csr_bresp),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_araddr(csr_araddr),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp)
  );

  frame_buffer fabric (
    .clk(clk),
    .sample_tick(sample_tick),
    .rst_n(rst_n),
    .judging(judging),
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
    .mem_rlast(mem_rlast)
  );

  // Reporting
  string test_name;
  int    error_count;
  int    mismatch_count;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 60) begin
      $display("ERROR %0.1f ns: %s", $realtime / 1ns, message);
    end
  endfunction

  // Clock, AXI4-Lite phase and sample strobe
  // Every input changes at the falling edge of clk and every output is sampled a quarter
  // period later, so the bench never races the rising edge, in RTL or gate simulation.
  initial begin
    clk = 1'b0;
    clk_csr_en = 1'b0;
    sample_tick = 1'b0;
    edge_count = 0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.25ns);
      clk = 1'b1;
      edge_count = edge_count + 1;
      sample_tick = 1'b0;
      #(period_ns * 0.5ns);
      clk = 1'b0;
      clk_csr_en = ~clk_csr_en;
      #(period_ns * 0.25ns);
      sample_tick = 1'b1;
    end
  end

  // Test actions happen an eighth of a period after the falling edge
  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(negedge clk);
      #(period_ns * 0.125ns);
    end
  endtask

  // Command driver

  command_t command_queue [$];
  command_t command_offered;
  int       command_gap_percent;
  bit       command_taken;
  bit       command_hold;
  bit       command_quiet;
  longint   last_accept_edge;
  int       accepted_count;

  // Scoreboard
  command_t    open_commands [$];
  int          open_ids [$];
  beat_queue_t expected;
  bit          expected_ready;
  int          beat_number;
  int          finished_count;
  int          beat_count;
  longint      last_progress_edge;
  longint      last_beat_edge;

  task automatic drive_command(command_t c);
    cmd_x = c.x;
    cmd_y = c.y;
    cmd_log2w = c.log2w;
    cmd_log2h = c.log2h;
    cmd_dir = c.dir;
    cmd_six_param = c.six_param;
    cmd_ref_l0 = c.ref_l0;
    cmd_ref_l1 = c.ref_l1;
    cmd_cpmv_l0 = c.cpmv_l0;
    cmd_cpmv_l1 = c.cpmv_l1;
    cmd_bcw_idx = c.bcw_idx;
    cmd_prof_l0 = c.prof_l0;
    cmd_prof_l1 = c.prof_l1;
  endtask

  // Every command the bench offers must be one the interface allows
  function automatic void check_command(command_t c);
    int width;
    int height;
    width = 1 << int'(c.log2w);
    height = 1 << int'(c.log2h);
    if (c.x[1:0] != 2'b00 || c.y[1:0] != 2'b00 || c.log2w < 3'd3 || c.log2h < 3'd3 ||
        int'(c.x) + width > picture_width || int'(c.y) + height > picture_height) begin
      fail($sformatf("illegal command offered by the bench: %s", stimulus::describe(c)));
    end
  endfunction

  always begin
    @(negedge clk);
    if (!command_hold && (!cmd_valid || command_taken)) begin
      if (command_queue.size() > 0 && !stimulus::percent(command_gap_percent)) begin
        command_offered = command_queue.pop_front();
        check_command(command_offered);
        drive_command(command_offered);
        cmd_valid = 1'b1;
      end else begin
        cmd_valid = 1'b0;
        if (!command_quiet) drive_command(stimulus::junk_command());
      end
    end

    @(posedge sample_tick);
    command_taken = cmd_valid && cmd_ready;
    if (command_taken && rst_n) begin
      last_accept_edge = edge_count + 1;
      last_progress_edge = edge_count;
      open_commands.push_back(command_offered);
      open_ids.push_back(accepted_count);
      accepted_count++;
    end
  end

  // Prediction monitor

  int     pred_ready_percent;
  bit     pred_waiting;
  logic [162:0] pred_held;

  // Throughput window
  // A window runs from the edge that takes its first luma beat to the edge that takes its
  // last luma beat. Its cycles are divided by the subblock-directions of the luma beats after
  // the first (two for a bi-predicted beat, one for a uni-predicted one), which gives the
  // steady spacing of subblock-directions without the pipeline's fill time.
  bit     measuring;
  bit     measure_started;
  longint measure_first_edge;
  longint measure_last_edge;
  int     measure_units;
  longint window_cycles;
  longint window_units;

  // Spacing of each finished unit, from the last luma beat of the unit before it to its own
  // last luma beat, so a unit in a stream is charged for every cycle it holds the output
  longint luma_beat_edge;
  longint luma_edges [$];
  longint unit_base_edge;
  int     spacing_ids [$];
  longint spacing_cycles [$];
  int     spacing_units [$];

  // Hit latency probe, from the edge that takes the command to the first edge at which
  // pred_valid is high
  bit     probe_armed;
  longint probe_accept_edge;
  longint probe_valid_edge;

  task automatic start_window();
    measure_started = 1'b0;
    measure_units = 0;
    measuring = 1'b1;
  endtask

  task automatic close_window();
    measuring = 1'b0;
    if (measure_started && measure_units > 0) begin
      window_cycles += measure_last_edge - measure_first_edge;
      window_units += measure_units;
    end
  endtask

  function automatic void report_mismatch(beat_t want, beat_t got);
    int shown;
    int groups_x;
    int_queue_t order;
    string text;
    mismatch_count++;
    if (mismatch_count > 20) return;
    order = model::group_order(open_commands[0]);
    groups_x = 1 << (int'(open_commands[0].log2w) - 3);
    text = $sformatf("MISMATCH cu %0d beat %0d (group %0d at %0d,%0d, %s): comp %0d/%0d last %0d/%0d (expected/got)",
                     open_ids[0], beat_number, beat_number / 6, 8 * (order[beat_number / 6] % groups_x),
                     8 * (order[beat_number / 6] / groups_x),
                     (beat_number % 6 < 4) ? $sformatf("Y%0d", beat_number % 6)
                                           : ((beat_number % 6 == 4) ? "Cb" : "Cr"),
                     want.comp, got.comp, want.last, got.last);
    shown = 0;
    for (int n = 0; n < 16; n++) begin
      if (want.data[10 * n +: 10] != got.data[10 * n +: 10] && shown < 6) begin
        text = {text, $sformatf(" s%0d %0d/%0d", n, want.data[10 * n +: 10], got.data[10 * n +: 10])};
        shown++;
      end
    end
    fail(text);
    if (beat_number == 0 || mismatch_count == 1) begin
      $display("  cu %0d: %s", open_ids[0], stimulus::describe(open_commands[0]));
    end
  endfunction

  function automatic void take_beat();
    beat_t got;
    beat_t want;
    got.data = pred_data;
    got.comp = pred_comp;
    got.last = pred_last;
    beat_count++;
    last_progress_edge = edge_count;
    last_beat_edge = edge_count + 1;
    if (open_commands.size() == 0) begin
      fail($sformatf("beat (comp %0d last %0d) with no coded unit open", got.comp, got.last));
      return;
    end
    if (!expected_ready) begin
      if (idle_write_pending) begin
        fail($sformatf("first beat of cu %0d while a configuration write made while idle is unanswered",
                       open_ids[0]));
      end
      expected = model::predict(open_commands[0]);
      expected_ready = 1'b1;
      beat_number = 0;
    end
    want = expected.pop_front();
    if (want != got) begin
      report_mismatch(want, got);
    end
    if (want.comp == 2'd0) begin
      if (beat_number == 0) unit_base_edge = luma_beat_edge;
      luma_beat_edge = edge_count + 1;
      luma_edges.push_back(luma_beat_edge);
    end
    if (measuring && want.comp == 2'd0) begin
      if (!measure_started) begin
        measure_started = 1'b1;
        measure_first_edge = edge_count + 1;
      end else begin
        measure_units += model::is_bi(open_commands[0]) ? 2 : 1;
        measure_last_edge = edge_count + 1;
      end
    end
    beat_number++;
    if (expected.size() == 0) begin
      spacing_ids.push_back(open_ids[0]);
      spacing_cycles.push_back(luma_beat_edge - unit_base_edge);
      spacing_units.push_back(stimulus::subblock_units(open_commands[0]));
      void'(open_commands.pop_front());
      void'(open_ids.pop_front());
      expected_ready = 1'b0;
      finished_count++;
    end
  endfunction

  always begin
    @(negedge clk);
    pred_ready = stimulus::percent(pred_ready_percent);

    @(posedge sample_tick);
    if (judging && rst_n) begin
      if (pred_waiting && (!pred_valid || {pred_data, pred_comp, pred_last} != pred_held)) begin
        fail("pred beat changed or withdrawn before pred_ready");
      end
      if (pred_valid && probe_armed) begin
        probe_valid_edge = edge_count + 1;
        probe_armed = 1'b0;
      end
      if (pred_valid && pred_ready) begin
        take_beat();
      end
    end
    pred_waiting = judging && rst_n && pred_valid && !pred_ready;
    pred_held = {pred_data, pred_comp, pred_last};
  end

  // Reset behaviour

  // Edges from a reset's assertion by which the ports behind it are quiet (clk for the core,
  // clk_csr for the AXI4-Lite side). The front end sees a core reset by clk edge 6, so it may
  // still take a transfer on the first three clk_csr edges, and a response it raises up to
  // clk edge 6 may still be the register file's own.
  localparam int CORE_RESET_EDGES = 1;
  localparam int CSR_RESET_EDGES = 1;
  localparam int CORE_RESET_CSR_EDGES = 3;
  localparam int CORE_RESET_FRONT_EDGES = 6;

  // Edges of each domain's clock since its reset port rose. The ports stay quiet through edge 3
  // and wake after edge 4, since the bench changes the port well clear of edge 1.
  localparam int RELEASE_WAKE_EDGE = 4;

  int core_reset_edges;
  int csr_reset_edges;
  int core_reset_csr_edges;
  int core_release_edges;
  int csr_release_edges;
  bit core_reset_seen;
  bit csr_reset_seen;

  always @(posedge clk) begin
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
    csr_reset_edges <= rst_csr_n ? 0 : csr_reset_edges + (clk_csr_en ? 1 : 0);
    core_reset_csr_edges <= rst_n ? 0 : core_reset_csr_edges + (clk_csr_en ? 1 : 0);
    if (!rst_n) begin
      core_release_edges <= 0;
    end else if (core_release_edges <= RELEASE_WAKE_EDGE) begin
      core_release_edges <= core_release_edges + 1;
    end
    if (!rst_csr_n) begin
      csr_release_edges <= 0;
    end else if (csr_release_edges <= RELEASE_WAKE_EDGE) begin
      csr_release_edges <= csr_release_edges + (clk_csr_en ? 1 : 0);
    end
  end

  // Only a release after a reset the bench has watched, in functional mode, is timed
  always @(posedge clk) begin
    if (!judging || test_mode) begin
      core_reset_seen <= 1'b0;
      csr_reset_seen <= 1'b0;
    end else begin
      if (!rst_n) core_reset_seen <= 1'b1;
      else if (core_release_edges > RELEASE_WAKE_EDGE) core_reset_seen <= 1'b0;
      if (!rst_csr_n) csr_reset_seen <= 1'b1;
      else if (csr_release_edges > RELEASE_WAKE_EDGE) csr_reset_seen <= 1'b0;
    end
  end

  // Ports behind a reset are quiet from the first edge after its assertion
  always begin
    @(posedge sample_tick);
    if (judging && core_reset_edges >= CORE_RESET_EDGES) begin
      if (cmd_ready || mem_arvalid || mem_rready || pred_valid) begin
        fail($sformatf("core reset: cmd_ready %0d mem_arvalid %0d mem_rready %0d pred_valid %0d", cmd_ready,
                       mem_arvalid, mem_rready, pred_valid));
      end
    end
    if (judging && clk_csr_en && csr_reset_edges >= CSR_RESET_EDGES) begin
      if (csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid) begin
        fail($sformatf("AXI4-Lite reset: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d", csr_awready,
                       csr_wready, csr_arready, csr_bvalid, csr_rvalid));
      end
    end
    if (judging && clk_csr_en && core_reset_csr_edges >= CORE_RESET_CSR_EDGES) begin
      if ((csr_awvalid && csr_awready) || (csr_wvalid && csr_wready) || (csr_arvalid && csr_arready)) begin
        fail("AXI4-Lite transfer accepted while the core is in reset");
      end
    end

    // release
    if (judging && !test_mode && rst_n && core_reset_seen && core_release_edges < RELEASE_WAKE_EDGE) begin
      if (cmd_ready || mem_arvalid || mem_rready || pred_valid) begin
        fail($sformatf("core reset released %0d edges ago: cmd_ready %0d mem_arvalid %0d mem_rready %0d pred_valid %0d",
                       core_release_edges, cmd_ready, mem_arvalid, mem_rready, pred_valid));
      end
    end
    if (judging && !test_mode && rst_n && core_reset_seen && core_release_edges == RELEASE_WAKE_EDGE) begin
      if (!cmd_ready) fail($sformatf("core reset released %0d edges ago and cmd_ready still low", core_release_edges));
    end
    if (judging && !test_mode && rst_csr_n && csr_reset_seen && csr_release_edges < RELEASE_WAKE_EDGE) begin
      if (csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid) begin
        fail($sformatf("AXI4-Lite reset released %0d edges ago: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d",
                       csr_release_edges, csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid));
      end
    end
  end

  // AXI4-Lite master, on the edges of clk that end a cycle with clk_csr_en high

  // A write's data or a read's expected value, and the answer expected when check is set
  typedef struct packed {
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [3:0]  strobe;
    logic [1:0]  want;
    logic        check;
    logic [7:0]  aw_delay;
    logic [7:0]  w_delay;
    logic [7:0]  response_delay;
  } csr_request_t;

  csr_request_t write_requests [$];
  csr_request_t read_requests [$];
  int           write_issued;
  int           write_served;
  int           read_issued;
  int           read_served;
  logic [1:0]   write_responses [int];
  logic [1:0]   read_responses [int];
  logic [31:0]  read_results [int];
  bit  idle_write_pending;
  int  bready_percent;
  bit  write_active;
  bit  read_active;
  longint csr_address_edge;
  logic [31:0] shadow [logic [11:0]];

  // Edges of the last transfer per direction: address taken, response first seen, response taken
  longint write_address_edge;
  longint write_answer_edge;
  longint write_done_edge;
  longint read_address_edge;
  longint read_answer_edge;
  longint read_done_edge;

  task automatic csr_to_drive();
    do begin
      @(negedge clk);
    end while (clk_csr_en);
  endtask

  task automatic csr_to_sample();
    do begin
      @(negedge clk);
    end while (!clk_csr_en);
    @(posedge sample_tick);
  endtask

  task automatic serve_write(input csr_request_t request, output logic [1:0] response);
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int aw_delay;
    int w_delay;
    int response_delay;
    bit aw_done;
    bit w_done;
    bit b_done;
    int cycles;
    address = request.address;
    data = request.data;
    strobe = request.strobe;
    aw_delay = int'(request.aw_delay);
    w_delay = int'(request.w_delay);
    response_delay = int'(request.response_delay);
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    cycles = 0;
    response = DROPPED;
    write_address_edge = 0;
    write_answer_edge = 0;
    write_done_edge = 0;
    write_active = 1'b1;
    csr_to_drive();
    while (!b_done) begin
      csr_awvalid = !aw_done && cycles >= aw_delay;
      csr_awaddr = csr_awvalid ? address : 12'($urandom);
      csr_wvalid = !w_done && cycles >= w_delay;
      csr_wdata = csr_wvalid ? data : $urandom;
      csr_wstrb = csr_wvalid ? strobe : 4'($urandom);
      csr_bready = cycles >= response_delay && stimulus::percent(bready_percent);
      csr_to_sample();
      if (!rst_csr_n) begin
        break;
      end
      if (csr_bvalid && write_answer_edge == 0) begin
        write_answer_edge = edge_count + 1;
      end
      if (csr_bvalid && csr_bready) begin
        if (!(aw_done && w_done)) begin
          fail($sformatf("write response to 0x%03h before its address and data were taken", address));
        end
        response = csr_bresp;
        b_done = 1'b1;
        write_done_edge = edge_count + 1;
      end
      if (csr_awvalid && csr_awready) begin
        aw_done = 1'b1;
        csr_address_edge = edge_count + 1;
        write_address_edge = edge_count + 1;
      end
      if (csr_wvalid && csr_wready) begin
        w_done = 1'b1;
      end
      cycles++;
      if (cycles > 2000) begin
        fail($sformatf("write to 0x%03h not answered", address));
        break;
      end
      csr_to_drive();
    end
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_bready = 1'b0;
    write_active = 1'b0;
  endtask

  task automatic serve_read(input logic [11:0] address, input int response_delay, output logic [31:0] data,
                            output logic [1:0] response);
    bit ar_done;
    bit r_done;
    int cycles;
    ar_done = 1'b0;
    r_done = 1'b0;
    cycles = 0;
    response = DROPPED;
    data = '0;
    read_address_edge = 0;
    read_answer_edge = 0;
    read_done_edge = 0;
    read_active = 1'b1;
    csr_to_drive();
    while (!r_done) begin
      csr_arvalid = !ar_done;
      csr_araddr = csr_arvalid ? address : 12'($urandom);
      csr_rready = cycles >= response_delay && stimulus::percent(bready_percent);
      csr_to_sample();
      if (!rst_csr_n) begin
        break;
      end
      if (csr_rvalid && read_answer_edge == 0) begin
        read_answer_edge = edge_count + 1;
      end
      if (csr_rvalid && csr_rready) begin
        if (!ar_done) begin
          fail($sformatf("read data for 0x%03h before its address was taken", address));
        end
        response = csr_rresp;
        data = csr_rdata;
        r_done = 1'b1;
        read_done_edge = edge_count + 1;
      end
      if (csr_arvalid && csr_arready) begin
        ar_done = 1'b1;
        csr_address_edge = edge_count + 1;
        read_address_edge = edge_count + 1;
      end
      cycles++;
      if (cycles > 2000) begin
        fail($sformatf("read of 0x%03h not answered", address));
        break;
      end
      csr_to_drive();
    end
    csr_arvalid = 1'b0;
    csr_rready = 1'b0;
    read_active = 1'b0;
  endtask

  // Requests, served in order by one agent per direction
  task automatic post_write(csr_request_t request, output logic [1:0] response);
    int ticket;
    ticket = write_issued;
    write_requests.push_back(request);
    write_issued++;
    wait (write_served > ticket);
    response = write_responses[ticket];
  endtask

  task automatic post_read(csr_request_t request, output logic [31:0] data, output logic [1:0] response);
    int ticket;
    ticket = read_issued;
    read_requests.push_back(request);
    read_issued++;
    wait (read_served > ticket);
    response = read_responses[ticket];
    data = read_results[ticket];
  endtask

  // An accepted configuration write also updates the model
  initial begin
    @(negedge clk);
    forever begin
      csr_request_t request;
      logic [1:0] response;
      wait (write_issued > write_served);
      request = write_requests.pop_front();
      if (stimulus::is_configuration(request.address)) begin
        fabric.configuration_settled = 1'b0;
        idle_write_pending = !units_pending();
      end
      serve_write(request, response);
      if (response == OKAY && stimulus::is_configuration(request.address)) begin
        shadow_write(request.address, request.data, request.strobe);
      end
      if (response != DROPPED) begin
        fabric.configuration_settled = 1'b1;
        idle_write_pending = 1'b0;
      end
      if (request.check && response != request.want) begin
        fail($sformatf("write 0x%08h to 0x%03h: bresp %b, expected %b", request.data, request.address, response,
                       request.want));
      end
      write_responses[write_served] = response;
      write_served++;
    end
  end

  initial begin
    @(negedge clk);
    forever begin
      csr_request_t request;
      logic [1:0] response;
      logic [31:0] data;
      wait (read_issued > read_served);
      request = read_requests.pop_front();
      serve_read(request.address, int'(request.response_delay), data, response);
      if (request.check && response != request.want) begin
        fail($sformatf("read of 0x%03h: rresp %b, expected %b", request.address, response, request.want));
      end else if (request.check && (data & request.mask) != (request.data & request.mask)) begin
        fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", request.address, data,
                       request.data, request.mask));
      end
      read_responses[read_served] = response;
      read_results[read_served] = data;
      read_served++;
    end
  end

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input int aw_delay = 0, input int w_delay = 0,
                           input int response_delay = 0);
    post_write({address, data, 32'h0, strobe, OKAY, 1'b0, 8'(aw_delay), 8'(w_delay), 8'(response_delay)}, response);
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          input int response_delay = 0);
    post_read({address, 32'h0, 32'h0, 4'h0, OKAY, 1'b0, 8'h0, 8'h0, 8'(response_delay)}, data, response);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [1:0] want = OKAY,
                                logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    post_write({address, data, 32'h0, strobe, want, 1'b1, 8'h0, 8'h0, 8'h0}, response);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, input logic [1:0] want = OKAY);
    logic [1:0] response;
    post_read({address, 32'h0, 32'h0, 4'h0, want, 1'b1, 8'h0, 8'h0, 8'h0}, data, response);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] want, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [1:0] response;
    logic [31:0] data;
    post_read({address, want, mask, 4'h0, OKAY, 1'b1, 8'h0, 8'h0, 8'h0}, data, response);
  endtask

  // After a write cut short by an AXI4-Lite reset, the register says whether it took effect
  task automatic adopt_register(logic [11:0] address);
    logic [31:0] data;
    read_register(address, data);
    shadow[address] = data;
    apply_shadow();
    fabric.configuration_settled = 1'b1;
    idle_write_pending = 1'b0;
  endtask

  // Every register, or the picture and the first four slots
  task automatic check_shadow(bit all = 1'b1);
    foreach (shadow[address]) begin
      if (all || address < 12'h140) expect_register(address, shadow[address]);
    end
  endtask

  // Responses appear only for a transfer in progress, and hold until taken
  bit          b_waiting;
  bit          r_waiting;
  logic [1:0]  b_held;
  logic [33:0] r_held;

  always begin
    csr_to_sample();
    if (judging && rst_csr_n) begin
      if (csr_bvalid && !write_active) fail("bvalid with no write in progress");
      if (csr_rvalid && !read_active) fail("rvalid with no read in progress");
      if (b_waiting && (!csr_bvalid || csr_bresp != b_held)) fail("write response changed before bready");
      if (r_waiting && (!csr_rvalid || {csr_rresp, csr_rdata} != r_held)) fail("read response changed before rready");
    end
    b_waiting = rst_csr_n && csr_bvalid && !csr_bready;
    r_waiting = rst_csr_n && csr_rvalid && !csr_rready;
    b_held = csr_bresp;
    r_held = {csr_rresp, csr_rdata};
  end

  function automatic void apply_shadow();
    picture_width = int'(shadow[SIZE_ADDRESS][12:0]);
    picture_height = int'(shadow[SIZE_ADDRESS][28:16]);
    pitch = longint'(shadow[PITCH_ADDRESS]);
    for (int s = 0; s < 16; s++) begin
      logic [11:0] base;
      base = 12'h100 + 12'(16 * s);
      luma_base[s] = longint'({shadow[base + 12'h4][7:0], shadow[base]});
      chroma_base[s] = longint'({shadow[base + 12'hC][7:0], shadow[base + 12'h8]});
    end
  endfunction

  function automatic void clear_shadow();
    shadow.delete();
    shadow[SIZE_ADDRESS] = '0;
    shadow[PITCH_ADDRESS] = '0;
    for (int s = 0; s < 16; s++) begin
      for (int k = 0; k < 4; k++) begin
        shadow[12'h100 + 12'(16 * s + 4 * k)] = '0;
      end
    end
    apply_shadow();
  endfunction

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    if (!shadow.exists(address)) return;
    value = shadow[address];
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) value[8 * b +: 8] = data[8 * b +: 8];
    end
    shadow[address] = value & stimulus::register_mask(address);
    apply_shadow();
  endfunction

  // Pictures and coded units

  longint base_offset;

  // The byte above 4 GB carries the slot number, inverted in the luma plane, so that every base
  // bit from 32 up is set in some slot and clear in another of the same plane. Flipping the byte
  // sets every one of those bits of every slot in one of two configurations.
  logic [7:0] high_flip;

  // With middle_bits set, bits 18 to 26 of each base follow base_middle: a walking one through the
  // luma bases of slots 0 to 8 and a walking zero through their chroma bases, then mixed patterns.
  // Chroma takes the complement of luma, so each bit is set in some base of each plane and clear in
  // another. Slot 15 keeps its chroma pattern at zero, which keeps every plane inside its own 4 GB.
  bit middle_bits;

  function automatic logic [8:0] base_middle(int slot, int plane);
    logic [8:0] luma;
    logic [8:0] mixed [7] = '{9'h1FF, 9'h000, 9'h155, 9'h0AA, 9'h1E3, 9'h01C, 9'h1FF};
    luma = (slot < 9) ? 9'(1 << slot) : mixed[slot - 9];
    return (plane == 0) ? luma : ~luma;
  endfunction

  function automatic longint plane_base(int slot, int plane);
    logic [3:0] number;
    logic [7:0] high;
    longint middle;
    number = 4'(slot);
    high = {number[0], number[3:1] ^ {3{plane[0]}}, plane[0] ? number : ~number} ^ high_flip;
    middle = middle_bits ? longint'(base_middle(slot, plane)) << 18 : 0;
    return (longint'(high) << 32) + longint'(slot) * 40'h1000_0000 + longint'(plane) * 40'h0800_0000 + middle +
           base_offset;
  endfunction

  task automatic configure_picture(int width, int height, int row_pitch);
    write_register(SIZE_ADDRESS, {3'b0, 13'(height), 3'b0, 13'(width)});
    write_register(PITCH_ADDRESS, 32'(row_pitch));
  endtask

  task automatic configure_slot(int slot, longint luma, longint chroma);
    logic [11:0] base;
    base = 12'h100 + 12'(16 * slot);
    write_register(base, luma[31:0]);
    write_register(base + 12'h4, {24'b0, luma[39:32]});
    write_register(base + 12'h8, chroma[31:0]);
    write_register(base + 12'hC, {24'b0, chroma[39:32]});
    fabric.slot_configured[slot] = 1'b1;
  endtask

  task automatic configure_slots(int count);
    for (int s = 0; s < count; s++) begin
      configure_slot(s, plane_base(s, 0), plane_base(s, 1));
    end
  endtask

  // Cached regions, each a rectangle of tiles of one slot
  int region_slot [$];
  int region_tc [$];
  int region_tr [$];
  int region_columns [$];
  int region_rows [$];

  function automatic bit inside_regions(command_t c);
    int_queue_t keys;
    keys = model::descriptor_keys(c);
    foreach (keys[n]) begin
      bit found;
      int slot;
      int tc;
      int tr;
      if (keys[n] < 0) continue;
      slot = keys[n] >> 18;
      tc = (keys[n] >> 9) & 511;
      tr = keys[n] & 511;
      found = 1'b0;
      foreach (region_slot[r]) begin
        if (slot == region_slot[r] && tc >= region_tc[r] && tc < region_tc[r] + region_columns[r] &&
            tr >= region_tr[r] && tr < region_tr[r] + region_rows[r]) begin
          found = 1'b1;
        end
      end
      if (!found) return 1'b0;
    end
    return 1'b1;
  endfunction

  // A coded unit whose windows stay inside region r
  function automatic command_t region_command(int r, int max_log2w, int max_log2h, int bi_percent, int other_region);
    command_t c;
    for (int attempt = 0; attempt < 400; attempt++) begin
      int log2w;
      int log2h;
      int left;
      int top;
      int width;
      int height;
      int x;
      int y;
      int jitter;
      log2w = stimulus::random_between(3, max_log2w);
      log2h = stimulus::random_between(3, max_log2h);
      left = (18 * region_tc[r] + 3) & ~3;
      top = 16 * region_tr[r];
      width = 18 * region_columns[r];
      height = 16 * region_rows[r];
      if ((1 << log2w) + 6 > width || (1 << log2h) + 6 > height) continue;
      x = left + 4 * stimulus::random_between(1, (width - (1 << log2w) - 4) / 4);
      y = top + 4 * stimulus::random_between(1, (height - (1 << log2h) - 4) / 4);
      jitter = (attempt < 200) ? 24 : 4;
      c = stimulus::make_command(x, y, log2w, log2h, stimulus::random_dir(bi_percent), region_slot[r],
                                 region_slot[(other_region >= 0) ? other_region : r], 0, 0, jitter, jitter);
      if (inside_regions(c)) return c;
    end
    c = stimulus::make_command(stimulus::tile_inner_x(region_tc[r]), 16 * region_tr[r] + 4, 3, 3, 2'b01,
                               region_slot[r], region_slot[r], 0, 0, 0, 0);
    return c;
  endfunction

  // Expected lookups from an empty cache, for at most 16 tiles
  int_queue_t lookup_allocated;
  int lookup_hits;

  function automatic void expect_lookups(command_t commands [$]);
    bit present [int];
    lookup_allocated.delete();
    lookup_hits = 0;
    foreach (commands[k]) begin
      int_queue_t keys;
      bit all_hit;
      keys = model::descriptor_keys(commands[k]);
      all_hit = 1'b1;
      foreach (keys[n]) begin
        if (keys[n] < 0) begin
          if (all_hit) lookup_hits++;
          all_hit = 1'b1;
        end else if (!present.exists(keys[n])) begin
          present[keys[n]] = 1'b1;
          lookup_allocated.push_back(keys[n]);
          all_hit = 1'b0;
        end
      end
    end
    if (lookup_allocated.size() > 16) begin
      $display("NOTE scenario allocates %0d tiles, counts not predicted", lookup_allocated.size());
    end
  endfunction

  // The requests since the fabric's log was cleared must be exactly the fills of the allocated tiles
  task automatic check_fills(string label);
    int want [longint];
    int extra;
    int missing;
    extra = 0;
    missing = 0;
    foreach (lookup_allocated[k]) begin
      burst_queue_t bursts;
      bursts = model::tile_fill(lookup_allocated[k]);
      foreach (bursts[b]) begin
        longint key;
        key = {bursts[b].address, bursts[b].len};
        want[key] = want.exists(key) ? want[key] + 1 : 1;
      end
    end
    foreach (fabric.requests[n]) begin
      longint key;
      key = {fabric.requests[n].address, fabric.requests[n].len};
      if (want.exists(key) && want[key] > 0) begin
        want[key]--;
      end else begin
        extra++;
        if (extra <= 5) fail($sformatf("%s: unexpected read 0x%010h len %0d", label, fabric.requests[n].address,
                                       fabric.requests[n].len));
      end
    end
    foreach (want[key]) begin
      if (want[key] > 0) begin
        missing++;
        if (missing <= 5) fail($sformatf("%s: missing read 0x%010h len %0d", label, key[47:8], key[7:0]));
      end
    end
    $display("%s: %0d tiles, %0d reads, %0d unexpected, %0d missing", label, lookup_allocated.size(),
             fabric.requests.size(), extra, missing);
  endtask

  // Sequencing

  function automatic bit units_pending();
    return command_queue.size() > 0 || (cmd_valid && !command_hold) || open_commands.size() > 0;
  endfunction

  function automatic bit work_pending();
    return units_pending() || fabric.outstanding > 0;
  endfunction

  task automatic wait_idle(int limit = 100000);
    longint start;
    start = edge_count;
    while (work_pending()) begin
      step();
      if (edge_count - ((last_progress_edge > start) ? last_progress_edge : start) > 5000 && units_pending()) begin
        fail($sformatf("no command taken and no beat for 5000 cycles, %0d units open, %0d beats of the first taken",
                       open_commands.size(), beat_number));
        finish_test();
      end
      if (edge_count - start > limit) begin
        fail("work did not drain");
        finish_test();
      end
    end
    step(4);
  endtask

  task automatic send(command_t c);
    command_queue.push_back(c);
  endtask

  task automatic reset_scoreboard();
    command_queue.delete();
    open_commands.delete();
    open_ids.delete();
    expected.delete();
    expected_ready = 1'b0;
    command_taken = 1'b0;
  endtask

  task automatic initialise();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    rst_csr_n = 1'b0;
    judging = 1'b0;
    cmd_valid = 1'b0;
    drive_command(stimulus::junk_command());
    pred_ready = 1'b0;
    csr_awvalid = 1'b0;
    csr_awaddr = '0;
    csr_wvalid = 1'b0;
    csr_wdata = '0;
    csr_wstrb = '0;
    csr_bready = 1'b0;
    csr_arvalid = 1'b0;
    csr_araddr = '0;
    csr_rready = 1'b0;
    error_count = 0;
    mismatch_count = 0;
    command_gap_percent = 0;
    command_hold = 1'b0;
    command_quiet = 1'b0;
    command_taken = 1'b0;
    command_offered = '0;
    last_accept_edge = 0;
    accepted_count = 0;
    finished_count = 0;
    beat_count = 0;
    beat_number = 0;
    last_progress_edge = 0;
    last_beat_edge = 0;
    pred_ready_percent = 100;
    pred_waiting = 1'b0;
    pred_held = '0;
    measuring = 1'b0;
    measure_started = 1'b0;
    measure_first_edge = 0;
    measure_last_edge = 0;
    measure_units = 0;
    window_cycles = 0;
    window_units = 0;
    luma_beat_edge = 0;
    unit_base_edge = 0;
    probe_armed = 1'b0;
    probe_accept_edge = 0;
    probe_valid_edge = 0;
    core_reset_edges = 0;
    csr_reset_edges = 0;
    core_reset_csr_edges = 0;
    core_release_edges = 0;
    csr_release_edges = 0;
    core_reset_seen = 1'b0;
    csr_reset_seen = 1'b0;
    idle_write_pending = 1'b0;
    write_issued = 0;
    write_served = 0;
    read_issued = 0;
    read_served = 0;
    bready_percent = 100;
    write_active = 1'b0;
    read_active = 1'b0;
    csr_address_edge = 0;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
    b_held = '0;
    r_held = '0;
    base_offset = 0;
    high_flip = '0;
    middle_bits = 1'b0;
    reset_scoreboard();
    clear_configuration();
    clear_shadow();
  endtask

  // Both resets from power-up; outputs are judged once the reset has acted
  task automatic power_up();
    step(4);
    judging = 1'b1;
    step(6);
    rst_n = 1'b1;
    rst_csr_n = 1'b1;
    step(4);
  endtask

  task automatic finish_test();
    step(2);
    if (open_commands.size() > 0 || command_queue.size() > 0) begin
      fail($sformatf("%0d coded units not finished, %0d not sent", open_commands.size(), command_queue.size()));
    end
    error_count += fabric.error_count;
    $display("summary: %0d coded units accepted, %0d finished, %0d beats, %0d reads, %s", accepted_count,
             finished_count, beat_count, fabric.request_count,
             $sformatf("at most %0d bursts outstanding (limit %0d)", fabric.outstanding_most,
                       fabric.OUTSTANDING_LIMIT));
    if (error_count > 0) begin
      $display("BENCH FAIL %s: %0d errors, %0d beat mismatches", test_name, error_count, mismatch_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Resets in the middle of a test

  // Core reset: the bench's own ports drop at the assertion, then offer transfers that must wait
  task automatic assert_core_reset();
    rst_n = 1'b0;
    command_hold = 1'b1;
    cmd_valid = 1'b0;
    reset_scoreboard();
    clear_shadow();
    for (int s = 0; s < 16; s++) begin
      fabric.slot_configured[s] = 1'b0;
    end
    step(1);
    cmd_valid = 1'b1;
    drive_command(stimulus::junk_command());
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    cmd_valid = 1'b0;
    command_hold = 1'b0;
  endtask

  task automatic expect_reset_registers(bit all = 1'b1);
    expect_register(STATUS_ADDRESS, 32'h1);
    expect_register(ERROR_LO_ADDRESS, 32'h0);
    expect_register(ERROR_HI_ADDRESS, 32'h0);
    expect_register(HIT_ADDRESS, 32'h0);
    expect_register(MISS_ADDRESS, 32'h0);
    check_shadow(all);
  endtask

  task automatic core_reset_while_idle();
    assert_core_reset();
    step(5);
    release_core_reset();
    step(4);
  endtask

  // Coded units

  task automatic send_random(int units, int max_log2w, int max_log2h, int bi_percent, int slots, int reach,
                             int spread);
    while (units > 0) begin
      command_t c;
      c = stimulus::random_command(max_log2w, max_log2h, bi_percent, slots, reach, spread);
      send(c);
      units -= stimulus::subblock_units(c);
    end
  endtask

  function automatic void add_region(int slot, int tc, int tr, int columns, int rows);
    region_slot.push_back(slot);
    region_tc.push_back(tc);
    region_tr.push_back(tr);
    region_columns.push_back(columns);
    region_rows.push_back(rows);
  endfunction

  function automatic void clear_regions();
    region_slot.delete();
    region_tc.delete();
    region_tr.delete();
    region_columns.delete();
    region_rows.delete();
  endfunction

  // Zero-motion unit that touches every tile of a region and no other
  function automatic command_t region_fill_command(int r, int log2w, int log2h);
    return stimulus::make_command(stimulus::tile_inner_x(region_tc[r]), 16 * region_tr[r] + 8, log2w, log2h,
                                  2'b01, region_slot[r], region_slot[r], 0, 0, 0, 0);
  endfunction

  task automatic flush_cache();
    write_register(CONTROL_ADDRESS, 32'h1);
  endtask

  // One unit from an empty cache, checking every read it causes
  task automatic fresh_unit(command_t c, string label);
    command_t list [$];
    flush_cache();
    fabric.clear_observations();
    list.push_back(c);
    expect_lookups(list);
    send(c);
    wait_idle();
    if (lookup_allocated.size() <= 16) begin
      check_fills(label);
    end
  endtask

  task automatic read_counters(output logic [31:0] hits, output logic [31:0] misses);
    read_register(HIT_ADDRESS, hits);
    read_register(MISS_ADDRESS, misses);
  endtask

  // Tests

  // Sustained all-hit work, hit latency, misses, then idle
  task automatic all_hit_segment(int max_log2w, int bi_percent, int other_region, string label);
    logic [31:0] hits_before;
    logic [31:0] misses_before;
    logic [31:0] hits_after;
    logic [31:0] misses_after;
    int descriptors;
    int units;
    command_t c;
    read_counters(hits_before, misses_before);
    fabric.clear_observations();
    start_window();
    descriptors = 0;
    units = 0;
    while (units < 450) begin
      c = region_command(0, max_log2w, 4, bi_percent, other_region);
      send(c);
      units += stimulus::subblock_units(c);
      descriptors += stimulus::descriptor_count(c);
    end
    wait_idle();
    close_window();
    if (fabric.request_count != 0) begin
      fail($sformatf("%s: %0d reads in the all-hit part", label, fabric.request_count));
    end
    read_counters(hits_after, misses_after);
    if (hits_after - hits_before != 32'(descriptors) || misses_after != misses_before) begin
      fail($sformatf("%s: HIT_COUNT rose by %0d for %0d descriptors, MISS_COUNT by %0d", label,
                     hits_after - hits_before, descriptors, misses_after - misses_before));
    end
  endtask

  // hit latency that the specification gives for this RTL, inside the required 28
  localparam int HIT_LATENCY_CYCLES = 26;

  task automatic test_workload();
    real busy_start;
    real busy_end;
    real idle_start;
    real idle_end;
    command_t c;

    base_offset = 64 * longint'(stimulus::random_between(0, 4095));
    configure_picture(7680, 4320, 15360);
    configure_slots(4);

    // one picture, a region of 8 x 2 tiles filled once
    clear_regions();
    add_region(0, 20, 10, 8, 2);
    send(region_fill_command(0, 7, 4));
    wait_idle();
    busy_start = $realtime / 1ns;
    all_hit_segment(7, 70, -1, "one picture");

    // two pictures of 4 x 2 tiles each, bi-predicted across them
    clear_regions();
    add_region(1, 40, 20, 4, 2);
    add_region(2, 40, 20, 4, 2);
    send(region_fill_command(0, 6, 4));
    send(region_fill_command(1, 6, 4));
    wait_idle();
    all_hit_segment(6, 90, 1, "two pictures");
    busy_end = $realtime / 1ns;
    $display("all-hit part: %0d cycles for %0d subblock-directions", window_cycles, window_units);
    $display("FIGURE subblock_cycles %0.3f", real'(window_cycles) / real'(window_units));

    // hit latency: one uni unit, the unit idle, every tile valid
    step(50);
    do begin
      c = region_command(0, 3, 3, 0, -1);
      c.dir = 2'b01;
    end while (!inside_regions(c));
    probe_armed = 1'b1;
    send(c);
    wait_idle();
    if (fabric.request_count != 0) begin
      fail("the latency probe missed the cache");
    end
    $display("FIGURE hit_latency_cycles %0d", probe_valid_edge - last_accept_edge);
    if (probe_valid_edge - last_accept_edge != HIT_LATENCY_CYCLES) begin
      fail($sformatf("hit latency %0d cycles, the specification gives %0d for this RTL",
                     probe_valid_edge - last_accept_edge, HIT_LATENCY_CYCLES));
    end

    // misses across the picture
    fabric.latency_min = 20;
    fabric.latency_max = 64;
    send_random(60, 5, 5, 60, 4, 400, 64);
    wait_idle();
    expect_register(STATUS_ADDRESS, 32'h1);

    // idle with the clock running
    step(100);
    fabric.quiet = 1'b1;
    command_quiet = 1'b1;
    idle_start = $realtime / 1ns;
    step(2100);
    idle_end = $realtime / 1ns;
    if (fabric.request_count == 0) fail("no misses in the miss part");
    $display("FIGURE busy_start_ns %0.1f", busy_start);
    $display("FIGURE busy_end_ns %0.1f", busy_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
  endtask

  // Wide units streaming through misses at the fabric's longest latency. The 128x128 bi unit
  // with zero motion on two pictures is the case where groups taken row by row across the
  // whole unit need twice the tiles that the cache holds.
  task automatic test_miss_stream();
    real cycles;
    command_t stream [$];
    int first_id;
    int bursts_once;

    configure_picture(7680, 4320, 15360);
    configure_slots(4);
    fabric.latency_min = 128;
    fabric.latency_max = 128;
    watchdog_cycles = 250000;
    stream.push_back(stimulus::make_command(1000, 1000, 7, 5, 2'b01, 0, 0, 40, -24, 16, 24));
    stream.push_back(stimulus::make_command(1200, 1100, 7, 5, 2'b11, 1, 2, -60, 30, 16, 24));
    stream.push_back(stimulus::make_command(2400, 1600, 7, 7, 2'b11, 0, 1, 0, 0, 0, 0));
    stream.push_back(stimulus::make_command(1600, 1200, 7, 4, 2'b10, 3, 3, 8, 8, 16, 48));
    stream.push_back(stimulus::make_command(3000, 2000, 6, 6, 2'b11, 2, 3, 20, -12, 8, 16));
    stream.push_back(stimulus::make_command(1900, 1300, 7, 5, 2'b01, 2, 2, 0, 0, 16, 16));
    expect_lookups(stream);
    first_id = accepted_count;
    spacing_ids.delete();
    spacing_cycles.delete();
    spacing_units.delete();
    start_window();
    foreach (stream[n]) send(stream[n]);
    wait_idle(200000);
    close_window();
    cycles = real'(window_cycles) / real'(window_units);
    $display("miss stream: %0d cycles for %0d subblock-directions, %0d reads, peak %0d outstanding", window_cycles,
             window_units, fabric.request_count, fabric.outstanding_peak);

    // each unit after the first, from the last luma beat of the unit before it
    foreach (spacing_ids[n]) begin
      int k;
      real unit_cycles;
      k = spacing_ids[n] - first_id;
      if (k <= 0 || k >= stream.size()) continue;
      unit_cycles = real'(spacing_cycles[n]) / real'(spacing_units[n]);
      $display("miss stream unit %0d (%0dx%0d %0s): %0d cycles for %0d subblock-directions, %0.3f each", k,
               1 << stream[k].log2w, 1 << stream[k].log2h, model::is_bi(stream[k]) ? "bi" : "uni",
               spacing_cycles[n], spacing_units[n], unit_cycles);
      if (k == 2) begin
        $display("FIGURE miss_wide_unit_subblock_cycles %0.3f", unit_cycles);
      end
    end

    bursts_once = 0;
    foreach (lookup_allocated[k]) begin
      bursts_once += model::tile_fill(lookup_allocated[k]).size();
    end
    $display("miss stream: %0d distinct tiles need %0d reads if each is filled once, %0d were made",
             lookup_allocated.size(), bursts_once, fabric.request_count);
    // The limit of 8 is judged by sign-off as a goal on these figures; the run itself judges
    // the samples.
    $display("FIGURE miss_subblock_cycles %0.3f", cycles);
  endtask

  // A single unit followed by silence must deliver all of its beats
  task automatic lone_unit(command_t c, string label, int stall);
    int beats_before;
    int taken;
    fabric.clear_observations();
    step(150);
    beats_before = beat_count;
    if (stall > 0) pred_ready_percent = 0;
    send(c);
    if (stall > 0) begin
      step(stall);
      expect_register(STATUS_ADDRESS, 32'h0, 32'h1);
      pred_ready_percent = 100;
    end
    for (int cycle = 0; cycle < 2000 && units_pending(); cycle++) begin
      step();
    end
    taken = beat_count - beats_before;
    if (units_pending()) begin
      fail($sformatf("%s: %0d of %0d beats delivered", label, taken,
                     6 * (stimulus::descriptor_count(c) / 5) / (model::is_bi(c) ? 2 : 1)));
      reset_scoreboard();
    end
    if (fabric.request_count != 0) fail($sformatf("%s: %0d reads, expected all hits", label, fabric.request_count));
    step(10);
    expect_register(STATUS_ADDRESS, 32'h1);
  endtask

  // Luma beats already past the lanes when a long output stall ends: the two-beat output
  // buffer, the beat being assembled, a subblock in prof and the two halves of the 9x4 buffer
  localparam int RECOVERY_BUFFERED_BEATS = 6;

  // During a long output stall the lanes' input buffer fills with its eight read cycles: the five
  // of the subblock behind the buffered beats and three of the next. The lanes work at 36 / 8
  // cycles per subblock, faster than the reader, so from that subblock on the reads set the pace.
  // Each later subblock needs five read cycles at one per cycle, less the three already in the
  // buffer, so the n subblocks after it take 5 n - 3 cycles. The RTL meets this with no cycle to
  // spare (122 cycles for 25 subblocks in test=lone_cu), so a read cycle lost or a buffer entry
  // left unused fails.
  localparam int LUMA_BUFFER_READS = 8;
  localparam int SUBBLOCK_READS = 5;

  task automatic stall_recovery(command_t c, string label, int stall);
    int first;
    int count;
    longint span;
    longint bound;
    fabric.clear_observations();
    step(150);
    luma_edges.delete();
    pred_ready_percent = 0;
    send(c);
    step(stall);
    pred_ready_percent = 100;
    wait_idle();
    if (fabric.request_count != 0) fail($sformatf("%s: %0d reads, expected all hits", label, fabric.request_count));
    first = RECOVERY_BUFFERED_BEATS;
    count = luma_edges.size() - first;
    if (count < 8) begin
      fail($sformatf("%s: %0d luma beats after the buffered ones, too few to judge", label, count));
      return;
    end
    span = luma_edges[luma_edges.size() - 1] - luma_edges[first];
    bound = SUBBLOCK_READS * (count - 1) - (LUMA_BUFFER_READS - SUBBLOCK_READS);
    $display("%s: %0d subblocks in %0d cycles after the buffered beats (at most %0d)", label, count - 1, span, bound);
    if (span > bound) begin
      fail($sformatf("%s: %0d subblocks took %0d cycles, more than the %0d that the reads allow", label, count - 1,
                     span, bound));
    end
  endtask

  // Lone units that must drain, one of them behind a stalled output, and the pace after a long
  // stall, where the reads allow 5 n - 3 cycles for the n subblocks that follow the first one
  // still in the lanes' input buffer
  task automatic test_lone_cu();
    command_t short_unit;
    command_t wide_unit;
    configure_picture(1920, 1080, 3840);
    configure_slots(2);
    clear_regions();
    add_region(0, 10, 10, 4, 2);
    add_region(1, 10, 10, 4, 2);
    send(region_fill_command(0, 6, 4));
    send(region_fill_command(1, 6, 4));
    wait_idle();

    // The unit is drawn with its direction and L1 picture as sent, so the check covers both lists.
    do begin
      short_unit = region_command(0, 3, 3, 0, -1);
      short_unit.dir = 2'b11;
      short_unit.ref_l1 = 4'd1;
    end while (!inside_regions(short_unit));
    short_unit.dir = 2'b01;
    lone_unit(short_unit, "lone 8x8 uni", 0);
    short_unit.dir = 2'b11;
    lone_unit(short_unit, "lone 8x8 bi", 0);
    wide_unit = region_command(0, 5, 4, 100, 1);
    wide_unit.prof_l0 = 1'b1;
    wide_unit.prof_l1 = 1'b1;
    lone_unit(wide_unit, "lone unit with PROF", 0);
    short_unit.dir = 2'b10;
    lone_unit(short_unit, "lone unit behind a stalled output", 200);
    stall_recovery(stimulus::make_command(196, 168, 5, 4, 2'b01, 0, 0, 0, 0, 8, 8), "recovery after a stall", 300);
  endtask

  // Registers, configuration changes while idle and while busy
  task automatic test_config();
    logic [11:0] unlisted [$];
    logic [31:0] data;
    logic [31:0] hits;
    logic [31:0] misses;
    logic [1:0] response;
    command_t c;
    command_t list [$];

    // reset values
    expect_register(ID_ADDRESS, ID_VALUE);
    expect_register(CONTROL_ADDRESS, 32'h0);
    expect_reset_registers();

    // unlisted addresses
    unlisted = '{12'h01C, 12'h028, 12'h030, 12'h0FC, 12'h200, 12'h204, 12'h7F0, 12'hFFC, 12'h002, 12'h015, 12'h10A,
                 12'h1FF};
    foreach (unlisted[n]) begin
      read_register(unlisted[n], data, SLVERR);
      if (data != 0) fail($sformatf("unlisted 0x%03h reads 0x%08h", unlisted[n], data));
      write_register(unlisted[n], 32'hFFFF_FFFF, SLVERR);
    end

    // read-only registers
    write_register(ID_ADDRESS, 32'h0, SLVERR);
    write_register(ERROR_LO_ADDRESS, 32'hFFFF_FFFF, SLVERR);
    write_register(ERROR_HI_ADDRESS, 32'hFFFF_FFFF, SLVERR);
    write_register(HIT_ADDRESS, 32'hFFFF_FFFF, SLVERR);
    write_register(MISS_ADDRESS, 32'hFFFF_FFFF, SLVERR);
    expect_register(ID_ADDRESS, ID_VALUE);
    expect_reset_registers();

    // read and write fields
    write_register(SIZE_ADDRESS, 32'hFFFF_FFFF);
    write_register(PITCH_ADDRESS, 32'hFFFF_FFFF);
    for (int s = 0; s < 16; s++) begin
      for (int k = 0; k < 4; k++) begin
        write_register(12'h100 + 12'(16 * s + 4 * k), (s % 3 == 0) ? 32'hFFFF_FFFF : $urandom);
      end
    end
    check_shadow();
    write_register(SIZE_ADDRESS, 32'h1234_5678, OKAY, 4'b0101);
    write_register(PITCH_ADDRESS, 32'h0000_0000, OKAY, 4'b0010);
    write_register(12'h134, 32'hA5A5_A5A5, OKAY, 4'b1110);
    check_shadow();

    // status bits are write-one-to-clear or read-only
    write_register(STATUS_ADDRESS, 32'hFFFF_FFFF);
    write_register(STATUS_ADDRESS, 32'h0);
    expect_register(STATUS_ADDRESS, 32'h1);

    // address before data and data before address
    csr_write(PITCH_ADDRESS, 32'h0000_1000, 4'hF, response, 0, 3);
    if (response != OKAY) fail("write with its data first was refused");
    csr_write(PITCH_ADDRESS, 32'h0000_2000, 4'hF, response, 4, 0);
    if (response != OKAY) fail("write with its address first was refused");
    bready_percent = 30;
    expect_register(PITCH_ADDRESS, 32'h0000_2000);
    expect_register(SIZE_ADDRESS, shadow[SIZE_ADDRESS]);
    bready_percent = 100;

    // a read and a write waiting at once
    fork
      expect_register(ID_ADDRESS, ID_VALUE);
      write_register(PITCH_ADDRESS, 32'h0000_0F00);
    join
    expect_register(PITCH_ADDRESS, 32'h0000_0F00);

    // working configuration
    for (int s = 0; s < 16; s++) begin
      for (int k = 0; k < 4; k++) begin
        write_register(12'h100 + 12'(16 * s + 4 * k), 32'h0);
      end
    end
    base_offset = 64 * longint'(stimulus::random_between(0, 4095));
    configure_picture(1920, 1080, 3904);
    configure_slots(4);

    // first use, then all hits
    c = stimulus::make_command(600, 400, 4, 4, 2'b11, 3, 1, 12, -20, 16, 20);
    list.push_back(c);
    fresh_unit(c, "first use");
    read_counters(hits, misses);
    if (hits != 32'(lookup_hits) || misses != 32'(lookup_allocated.size())) begin
      fail($sformatf("HIT_COUNT %0d MISS_COUNT %0d, expected %0d and %0d", hits, misses, lookup_hits,
                     lookup_allocated.size()));
    end
    fabric.clear_observations();
    send(c);
    wait_idle();
    if (fabric.request_count != 0) fail($sformatf("repeated unit made %0d reads", fabric.request_count));
    expect_register(HIT_ADDRESS, hits + 32'(stimulus::descriptor_count(c)));
    expect_register(MISS_ADDRESS, misses);

    // CONTROL with bit 0 clear is accepted while idle and invalidates nothing
    step(100);
    write_register(CONTROL_ADDRESS, 32'hFFFF_FFFE);
    fabric.clear_observations();
    send(c);
    wait_idle();
    if (fabric.request_count != 0) fail($sformatf("CONTROL without FLUSH caused %0d reads", fabric.request_count));

    // a table write, a flush, a size or pitch write and a core reset, each while idle, invalidate every tile
    for (int change = 0; change < 5; change++) begin
      step(50);
      case (change)
        0: begin
          base_offset = base_offset + 64 * 4096;
          configure_slot(3, plane_base(3, 0), plane_base(3, 1));
        end
        1: flush_cache();
        2: write_register(SIZE_ADDRESS, shadow[SIZE_ADDRESS]);
        3: write_register(PITCH_ADDRESS, 32'd4096);
        default: begin
          core_reset_while_idle();
          expect_register(ID_ADDRESS, ID_VALUE);
          expect_reset_registers(1'b0);
          configure_picture(1920, 1080, 4096);
          configure_slots(4);
        end
      endcase
      fabric.clear_observations();
      expect_lookups(list);
      send(c);
      wait_idle();
      check_fills($sformatf("unit after idle change %0d", change));
    end
    read_counters(hits, misses);
    if (hits != 32'(lookup_hits) || misses != 32'(lookup_allocated.size())) begin
      fail($sformatf("after reset HIT_COUNT %0d MISS_COUNT %0d, expected %0d and %0d", hits, misses, lookup_hits,
                     lookup_allocated.size()));
    end

    // configuration writes while busy are refused
    fabric.latency_min = 128;
    fabric.latency_max = 128;
    send(stimulus::make_command(200, 200, 4, 4, 2'b11, 0, 2, 30, 30, 16, 32));
    step(30);
    write_register(12'h130, 32'h0001_0000, SLVERR);
    write_register(12'h13C, 32'h0000_0011, SLVERR);
    write_register(CONTROL_ADDRESS, 32'h1, SLVERR);
    write_register(CONTROL_ADDRESS, 32'h0, SLVERR);
    write_register(SIZE_ADDRESS, 32'h0100_0100, SLVERR);
    write_register(PITCH_ADDRESS, 32'h0000_8000, SLVERR);
    expect_register(STATUS_ADDRESS, 32'h0, 32'h1);
    write_register(STATUS_ADDRESS, 32'h2);
    check_shadow(1'b0);
    wait_idle();
    fabric.latency_min = 8;
    fabric.latency_max = 40;

    // a configuration write and a command meeting while idle: either order, consistently
    step(100);
    fork
      begin
        csr_write(PITCH_ADDRESS, 32'd3904, 4'hF, response);
        $display("write meeting a command answered %b", response);
      end
      send(c);
    join
    wait_idle();
    check_shadow(1'b0);
    send_random(100, 5, 5, 50, 4, 64, 32);
    wait_idle();
  endtask

  // Picture edges, clipped reads, 4 KB splits, base bits 18 to 26 and every pitch bit
  command_t planned [$];
  string    planned_labels [$];

  function automatic void plan_unit(command_t c, string label);
    planned.push_back(c);
    planned_labels.push_back(label);
  endfunction

  function automatic void plan_edge_units(int count, int reach);
    for (int n = 0; n < count; n++) begin
      command_t c;
      int log2w;
      int log2h;
      int side;
      int x;
      int y;
      log2w = stimulus::random_between(3, 4);
      log2h = stimulus::random_between(3, 4);
      side = n % 4;
      x = (side == 0 || side == 2) ? picture_width - (1 << log2w) : 4 * stimulus::random_between(0, 3);
      y = (side == 1 || side == 2) ? picture_height - (1 << log2h) : 4 * stimulus::random_between(0, 3);
      if (side == 3) x = picture_width - (1 << log2w) - 4 * stimulus::random_between(0, 2);
      c = stimulus::make_command(x & ~3, y & ~3, log2w, log2h, stimulus::random_dir(40),
                                 stimulus::random_between(0, 3), stimulus::random_between(0, 3),
                                 (side == 3) ? 0 : ((x > picture_width / 2) ? reach : -reach),
                                 (y > picture_height / 2) ? reach : -reach, 24, 24);
      plan_unit(c, $sformatf("edge unit %0d at %0d,%0d", n, x, y));
    end
  endfunction

  // A six-parameter unit near the largest vector whose gradients carry both components of the
  // bottom-right subblocks past it
  function automatic command_t clipped_command();
    command_t c;
    c = stimulus::make_command(0, 0, 4, 4, 2'b01, 1, 1, 0, 0, 0, 0);
    c.six_param = 1'b1;
    for (int k = 0; k < 3; k++) begin
      c.cpmv_l0[36 * k +: 18] = 18'((k == 0) ? 131000 : 131071);
      c.cpmv_l0[36 * k + 18 +: 18] = 18'((k == 0) ? 131000 : 131071);
    end
    return c;
  endfunction

  // A unit in a tile with a row across a 4 KB boundary, found by search
  function automatic void plan_split_unit();
    for (int tr = 100; tr < 104; tr++) begin
      for (int tc = 100; tc < 300; tc++) begin
        for (int r = 0; r < 16; r++) begin
          longint address;
          address = (luma_base[0] + longint'(16 * tr + r) * pitch + 36 * tc) & ~longint'(31);
          if ((address & 4095) == 4064) begin
            plan_unit(stimulus::make_command(stimulus::tile_inner_x(tc), 16 * tr + 4, 3, 3, 2'b01, 0, 0, 0, 0, 0, 0),
                      "row across 4 KB");
            return;
          end
        end
      end
    end
  endfunction

  // A read that fails on a luma row of slot 9, whose base has every bit from 18 to 26 set, must
  // leave those bits in ERROR_ADDR_LO. The unit sits at the top of the picture, so the row
  // offset stays below bit 18.
  task automatic middle_error_address();
    command_t c;
    command_t list [$];
    burst_queue_t bursts;
    longint address;
    c = stimulus::make_command(64, 8, 3, 3, 2'b01, 9, 9, 0, 0, 0, 0);
    list.push_back(c);
    flush_cache();
    fabric.clear_observations();
    expect_lookups(list);
    bursts = model::tile_fill(lookup_allocated[0]);
    address = longint'(bursts[0].address);
    if (address[26:18] != 9'h1FF) fail($sformatf("base bits: error read 0x%010h lacks bits 26:18", address));
    fabric.error_response[address] = 2'b10;
    send(c);
    wait_idle();
    check_fills("base bits, failing read");
    expect_register(STATUS_ADDRESS, 32'h1 | 32'h2 | (32'h2 << 2), 32'hF);
    expect_register(ERROR_LO_ADDRESS, address[31:0]);
    expect_register(ERROR_HI_ADDRESS, {24'b0, address[39:32]});
    fabric.error_response.delete();
    write_register(STATUS_ADDRESS, 32'h2);
  endtask

  task automatic test_edges();
    int splits;
    longint offset;
    logic [8:0] middle_set;
    logic [8:0] middle_clear;
    splits = 0;
    middle_set = '0;
    middle_clear = '0;
    base_offset = 64 * longint'(stimulus::random_between(0, 4095));
    offset = base_offset;
    for (int picture = 0; picture < 5; picture++) begin
      case (picture)

        // 8K picture, rows exactly one pitch apart
        0: begin
          configure_picture(7680, 4320, 15360);
          configure_slots(16);
          plan_unit(stimulus::make_command(7672, 2000, 3, 3, 2'b01, 0, 0, 0, 0, 0, 0), "last tile column");
          plan_unit(stimulus::make_command(7664, 4304, 4, 4, 2'b11, 1, 2, 400, 400, 16, 16), "bottom-right corner");
          plan_unit(stimulus::make_command(0, 0, 4, 3, 2'b11, 3, 0, -2000, -3000, 16, 64), "beyond the top-left");
          plan_unit(stimulus::make_command(3000, 4312, 3, 3, 2'b10, 1, 1, 0, 5000, 16, 16), "below the bottom");
          plan_split_unit();
          plan_edge_units(6, 300);

          // every other slot once, for the high bits of its bases
          for (int slot = 4; slot < 16; slot++) begin
            plan_unit(stimulus::make_command(8 * stimulus::random_between(1, 950), 8 * stimulus::random_between(1, 530), 3, 3,
                                             2'b01, slot, slot, 0, 0, 16, 16), $sformatf("slot %0d", slot));
          end
        end

        // last tile row and column partial, every slot again with the high bytes flipped
        1: begin
          high_flip = 8'hFF;
          configure_picture(1816, 1080, 3712);
          configure_slots(16);
          plan_unit(stimulus::make_command(1808, 1072, 3, 3, 2'b01, 0, 0, 200, 200, 0, 0), "partial last tile");
          plan_edge_units(6, 200);
          for (int slot = 4; slot < 16; slot++) begin
            plan_unit(stimulus::make_command(8 * stimulus::random_between(1, 220), 8 * stimulus::random_between(1, 130), 3, 3,
                                             2'b01, slot, slot, 0, 0, 16, 16), $sformatf("slot %0d", slot));
          end
        end

        // base bits 18 to 26, one unit for each slot
        2: begin
          high_flip = 8'h00;
          middle_bits = 1'b1;
          base_offset = 64 * longint'(stimulus::random_between(0, 1023));
          configure_picture(1920, 1080, 3904);
          configure_slots(16);
          for (int slot = 0; slot < 16; slot++) begin
            plan_unit(stimulus::make_command(8 * stimulus::random_between(1, 230), 8 * stimulus::random_between(1, 130), 3,
                                             3, (slot % 2 == 0) ? 2'b01 : 2'b10, slot, slot, 0, 0, 16, 16),
                      $sformatf("base bits, slot %0d", slot));
          end
        end

        // every pitch bit, with base bits 6 to 26 all set in slot 9 luma and slot 10 chroma
        3: begin
          base_offset = 40'h3_FFC0;
          configure_picture(256, 64, 32'h000F_FFC0);
          configure_slots(16);
          plan_unit(stimulus::make_command(72, 24, 4, 4, 2'b11, 9, 10, 0, 0, 24, 24), "pitch bits, slots 9 and 10");
          plan_unit(stimulus::make_command(160, 16, 4, 4, 2'b11, 0, 8, 0, 0, 24, 24), "pitch bits, slots 0 and 8");
        end

        // a tiny picture with padding in its pitch
        default: begin
          middle_bits = 1'b0;
          base_offset = offset;
          configure_picture(72, 40, 192);
          configure_slots(4);
          plan_unit(stimulus::make_command(0, 0, 6, 5, 2'b11, 0, 1, 0, 0, 40, 300), "whole tiny picture");
          plan_unit(stimulus::make_command(4, 4, 6, 5, 2'b01, 2, 2, -20000, 20000, 16, 800), "far outside");
          plan_unit(stimulus::make_command(0, 0, 3, 3, 2'b11, 3, 2, 131071, -131072, 0, 4000), "extreme vectors");
          plan_unit(clipped_command(), "vectors clipped above");
        end
      endcase

      while (planned.size() > 0) begin
        fresh_unit(planned.pop_front(), planned_labels.pop_front());
        foreach (fabric.requests[n]) begin
          if ((fabric.requests[n].address & 40'hFFF) == 40'hFE0 && fabric.requests[n].len == 0) splits++;
          if (middle_bits) begin
            middle_set |= fabric.requests[n].address[26:18];
            middle_clear |= ~fabric.requests[n].address[26:18];
          end
        end
      end
      if (picture == 2) middle_error_address();
    end
    if (splits == 0) fail("no read was split at a 4 KB boundary");
    if (middle_set != 9'h1FF || middle_clear != 9'h1FF) begin
      fail($sformatf("base bits: araddr bits 26:18 seen set %09b and clear %09b", middle_set, middle_clear));
    end
    send_random(150, 6, 5, 50, 4, 3000, 600);
    wait_idle();
  endtask

  // Each reset alone in the middle of traffic
  task automatic test_resets();
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] pitch_value;
    longint assert_edge;
    longint release_edge;

    configure_picture(1920, 1080, 3840);
    configure_slots(4);
    measure_transfers();
    fabric.latency_min = 10;
    fabric.latency_max = 40;

    // both resets taken in test mode, where they bypass the synchronizers
    test_mode = 1'b1;
    rst_n = 1'b0;
    rst_csr_n = 1'b0;
    command_hold = 1'b1;
    reset_scoreboard();
    clear_shadow();
    step(6);
    test_mode = 1'b0;
    step(2);
    rst_n = 1'b1;
    rst_csr_n = 1'b1;
    command_hold = 1'b0;
    expect_reset_registers(1'b0);
    configure_picture(1920, 1080, 3840);
    configure_slots(4);

    // core reset with beats, reads and a register read in flight
    send_random(200, 6, 6, 60, 4, 200, 48);
    while (beat_count < 40 || fabric.outstanding == 0) step();
    fork
      csr_read(ID_ADDRESS, data, response);
      begin
        release_edge = 64'h7FFF_FFFF_FFFF_FFFF;
        assert_edge = edge_count + 1;
        assert_core_reset();
        step(6);
        release_core_reset();
        release_edge = edge_count + 1;
      end
    join
    judge_answer("register read across a core reset", response, data, ID_VALUE, read_latency, read_address_edge,
                 read_answer_edge, assert_edge, release_edge);

    // an access in the first cycle after the core reset ends
    write_register(SIZE_ADDRESS, {3'b0, 13'd1080, 3'b0, 13'd1920});
    expect_register(PITCH_ADDRESS, 32'h0);
    expect_reset_registers(1'b0);
    configure_picture(1920, 1080, 3840);
    configure_slots(4);
    send_random(100, 5, 5, 50, 4, 200, 48);
    wait_idle();

    // AXI4-Lite reset with traffic and a refused write in flight
    send_random(200, 6, 6, 60, 4, 200, 48);
    while (beat_count < 40) step();
    fork
      begin
        csr_write(12'h120, 32'h0000_4000, 4'hF, response);
        if (response == OKAY) fail("configuration write while busy answered OKAY");
      end
      begin
        step(stimulus::random_between(0, 5));
        rst_csr_n = 1'b0;
        csr_awvalid = 1'b0;
        csr_wvalid = 1'b0;
        csr_arvalid = 1'b0;
        csr_bready = 1'b0;
        csr_rready = 1'b0;
      end
    join
    step(6);
    rst_csr_n = 1'b1;

    // an access in the first cycle after the AXI4-Lite reset ends
    expect_register(ID_ADDRESS, ID_VALUE);
    check_shadow(1'b0);
    fabric.configuration_settled = 1'b1;
    wait_idle();

    // AXI4-Lite reset with a write that may or may not reach the register file
    step(50);
    pitch_value = 32'd4096;
    fork
      csr_write(PITCH_ADDRESS, pitch_value, 4'hF, response);
      begin
        csr_to_drive();
        step(stimulus::random_between(0, 4));
        rst_csr_n = 1'b0;
        csr_awvalid = 1'b0;
        csr_wvalid = 1'b0;
        csr_bready = 1'b0;
      end
    join
    step(6);
    rst_csr_n = 1'b1;
    adopt_register(PITCH_ADDRESS);
    $display("interrupted write %s", (shadow[PITCH_ADDRESS] == pitch_value) ? "took effect" : "was dropped");
    send_random(100, 5, 5, 50, 4, 200, 48);
    wait_idle();

    // core reset with long reads outstanding
    fabric.latency_min = 128;
    fabric.latency_max = 128;
    send(stimulus::make_command(800, 500, 7, 5, 2'b11, 0, 1, 0, 0, 16, 32));
    while (fabric.outstanding < 8) step();
    assert_core_reset();
    step(5);
    release_core_reset();
    configure_picture(1920, 1080, 3840);
    configure_slots(4);
    send_random(100, 5, 5, 50, 4, 200, 48);
    wait_idle();
  endtask

  // Register transfers meeting a reset of one domain

  task automatic assert_csr_reset();
    rst_csr_n = 1'b0;
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_arvalid = 1'b0;
    csr_bready = 1'b0;
    csr_rready = 1'b0;
  endtask

  // Edges from a transfer's address to its response on an idle unit, measured once
  int write_latency;
  int read_latency;

  task automatic measure_transfers();
    logic [31:0] data;
    write_register(PITCH_ADDRESS, shadow[PITCH_ADDRESS]);
    write_latency = int'(write_answer_edge - write_address_edge);
    read_register(ID_ADDRESS, data);
    read_latency = int'(read_answer_edge - read_address_edge);
  endtask

  // The answer to a transfer around a core reset. One whose address was taken before the
  // release and that had no response when the reset came must end with SLVERR, and one
  // offered during the reset is served normally after it. The register file's own answer can
  // still come out in the edges before the front end sees the reset, but never sooner after
  // the address than on an idle unit, so an earlier response must be the SLVERR.
  function automatic void judge_answer(string label, logic [1:0] response, logic [31:0] data, logic [31:0] normal_data,
                                       int latency, longint address_edge, longint answer_edge, longint assert_edge,
                                       longint release_edge);
    longint raised_edge;
    bit normal_allowed;
    bit error_allowed;
    raised_edge = answer_edge - 2;
    normal_allowed = address_edge >= release_edge || raised_edge < assert_edge ||
                     (raised_edge >= address_edge + latency - 2 && raised_edge < assert_edge + CORE_RESET_FRONT_EDGES);
    error_allowed = address_edge < release_edge && raised_edge >= assert_edge;
    if (response == DROPPED) begin
      fail($sformatf("%s: no response", label));
    end else if (response == OKAY && !normal_allowed) begin
      fail($sformatf("%s: OKAY for a transfer caught by a core reset (address taken %0d, response raised %0d)",
                     label, address_edge - assert_edge, raised_edge - assert_edge));
    end else if (response == SLVERR && !error_allowed) begin
      fail($sformatf("%s: SLVERR for a transfer the core reset did not catch (address edge %0d, response raised %0d)",
                     label, address_edge - assert_edge, raised_edge - assert_edge));
    end else if (response != OKAY && response != SLVERR) begin
      fail($sformatf("%s: response %b", label, response));
    end else if (data != ((response == OKAY) ? normal_data : 32'h0)) begin
      fail($sformatf("%s: read data 0x%08h with response %b", label, data, response));
    end
  endfunction

  // Kinds: 0 write, 1 read, 2 both at once, 3 write and 4 read with the response taken late
  task automatic core_reset_across_transfer(int kind, int delay);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    logic [31:0] size_value;
    logic [31:0] pitch_value;
    longint assert_edge;
    longint release_edge;
    int response_delay;
    bit writes;
    bit reads;
    string label;

    size_value = {3'b0, 13'(8 * stimulus::random_between(1, 1023)), 3'b0,
                  13'(8 * stimulus::random_between(1, 1023))};
    pitch_value = 32'(64 * stimulus::random_between(1, 16383));
    write_register(SIZE_ADDRESS, size_value);
    writes = kind == 0 || kind == 2 || kind == 3;
    reads = kind == 1 || kind == 2 || kind == 4;
    response_delay = (kind >= 3) ? 12 : 0;
    write_response = DROPPED;
    read_response = DROPPED;
    read_data = '0;
    assert_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    release_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    fork
      if (writes) csr_write(PITCH_ADDRESS, pitch_value, 4'hF, write_response, 0, 0, response_delay);
      if (reads) csr_read(SIZE_ADDRESS, read_data, read_response, response_delay);
      begin
        step(delay);
        assert_edge = edge_count + 1;
        assert_core_reset();
        step(5);
        release_core_reset();
        release_edge = edge_count + 1;
      end
    join

    // no second answer, then every register as reset, or as written after the release
    step(24);
    label = $sformatf("core reset %0d cycles into transfer kind %0d", delay, kind);
    clear_shadow();
    if (writes) begin
      judge_answer({label, ", write"}, write_response, 32'h0, 32'h0, write_latency, write_address_edge,
                   write_answer_edge, assert_edge, release_edge);
      if (write_response == OKAY && write_address_edge >= release_edge) begin
        shadow_write(PITCH_ADDRESS, pitch_value, 4'hF);
      end
    end
    if (reads) begin
      judge_answer({label, ", read"}, read_response, read_data,
                   (read_address_edge >= release_edge) ? 32'h0 : size_value, read_latency, read_address_edge,
                   read_answer_edge, assert_edge, release_edge);
    end
    expect_register(PITCH_ADDRESS, shadow[PITCH_ADDRESS]);
    expect_register(SIZE_ADDRESS, 32'h0);
    expect_register(STATUS_ADDRESS, 32'h1);
  endtask

  // An AXI4-Lite reset at each stage of a register write. The register keeps its old value or
  // takes the new one, every other register keeps its own, and a write refused while busy
  // changes nothing.
  task automatic csr_reset_across_write(int delay, logic [11:0] address, bit busy);
    logic [31:0] mask;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [1:0] response;

    mask = stimulus::register_mask(address);
    old_value = shadow[address];
    new_value = ~old_value & mask;
    fork
      csr_write(address, new_value, 4'hF, response);
      begin
        step(delay);
        assert_csr_reset();
        step(6);
        rst_csr_n = 1'b1;
      end
    join
    if (busy && response == OKAY) fail($sformatf("write to 0x%03h while busy answered OKAY", address));

    // the first access after the release
    read_register(address, data);
    data = data & mask;
    if (busy && data != old_value) begin
      fail($sformatf("write to 0x%03h while busy changed it to 0x%08h", address, data));
    end else if (write_address_edge == 0 && data != old_value) begin
      fail($sformatf("write to 0x%03h that was never taken changed it to 0x%08h", address, data));
    end else if (response == OKAY && data != new_value) begin
      fail($sformatf("write to 0x%03h answered OKAY but the register holds 0x%08h", address, data));
    end else if (data != old_value && data != new_value) begin
      fail($sformatf("AXI4-Lite reset %0d cycles into a write of 0x%08h to 0x%03h left 0x%08h, was 0x%08h", delay,
                     new_value, address, data, old_value));
    end
    shadow[address] = data;
    apply_shadow();
    fabric.configuration_settled = 1'b1;
    idle_write_pending = 1'b0;
    check_shadow(1'b0);
  endtask

  task automatic test_csr_resets();
    logic [11:0] targets [4];
    int span;
    int beats_before;

    base_offset = 64 * longint'(stimulus::random_between(0, 4095));
    configure_picture(1920, 1080, 3840);
    configure_slots(4);

    // the span of one write, to sweep each reset across all of its stages
    measure_transfers();
    span = write_latency + 12;
    $display("a register write answers %0d cycles after its address and a read %0d; resets swept over %0d cycles",
             write_latency, read_latency, span);

    for (int kind = 0; kind < 5; kind++) begin
      for (int delay = 0; delay <= span + ((kind >= 3) ? 16 : 0); delay++) begin
        core_reset_across_transfer(kind, delay);
      end
    end

    // AXI4-Lite reset with the unit idle
    configure_picture(1920, 1080, 3840);
    configure_slots(4);
    targets = '{PITCH_ADDRESS, SIZE_ADDRESS, 12'h110, 12'h12C};
    for (int delay = 0; delay <= span; delay++) begin
      csr_reset_across_write(delay, targets[delay % 4], 1'b0);
    end
    check_shadow();

    // AXI4-Lite reset with the unit busy, prediction going on throughout
    configure_picture(1920, 1080, 3840);
    configure_slots(4);
    fabric.latency_min = 60;
    fabric.latency_max = 128;
    beats_before = beat_count;
    for (int delay = 0; delay <= span; delay++) begin
      if (command_queue.size() < 4) send_random(40, 6, 5, 60, 4, 200, 48);
      csr_reset_across_write(delay, 12'h130 + 12'(4 * (delay % 4)), 1'b1);
    end
    if (beat_count == beats_before) fail("no prediction beat while the AXI4-Lite resets were swept");
    wait_idle();
    check_shadow();
  endtask

  // AXI4-Lite transfers offered around a core reset

  // Handshakes on clk_csr edges
  bit     offer_watch;
  longint offer_edges [$];
  string  offer_channels [$];
  int     offer_reset_counts [int];
  int     offer_release_counts [int];

  always begin
    csr_to_sample();
    if (offer_watch) begin
      if (csr_awvalid && csr_awready) begin
        offer_edges.push_back(edge_count + 1);
        offer_channels.push_back("aw");
      end
      if (csr_wvalid && csr_wready) begin
        offer_edges.push_back(edge_count + 1);
        offer_channels.push_back("w");
      end
      if (csr_arvalid && csr_arready) begin
        offer_edges.push_back(edge_count + 1);
        offer_channels.push_back("ar");
      end
    end
  end

  // Register file's first clk edge in a core reset
  localparam int REGISTER_RESET_EDGE = 4;

  // The front end answers an interrupted transfer on the first clk_csr edge at which it sees the
  // register file in reset. An SLVERR raised on the transfer's own handshake edge thus means that
  // the transfer was taken with the register file already in reset.
  function automatic void judge_error_edge(string label, logic [1:0] response, longint address_edge,
                                           longint answer_edge, longint assert_edge);
    longint raised_edge;
    if (response != SLVERR) return;
    if (address_edge == 0 || answer_edge == 0) begin
      fail($sformatf("%s: SLVERR without a recorded handshake edge (%0d) or answer edge (%0d)", label, address_edge,
                     answer_edge));
      return;
    end

    // first seen one clk_csr cycle after the edge that raised it
    raised_edge = answer_edge - 2;
    if (raised_edge <= address_edge) begin
      fail($sformatf("%s: taken with the register file in reset (handshake on reset edge %0d, SLVERR raised on %0d)",
                     label, address_edge - assert_edge + 1, raised_edge - assert_edge + 1));
    end
  endfunction

  // Kinds: 0 read of ID, 1 write to PITCH, 2 both at once. The valid rises in cycle 5 after the
  // alignment and rst_n falls in cycle fall_cycle, so 1 to 8 offer the transfer from four cycles
  // after the fall to three before it, with the clk_csr edges on odd and on even edges of the reset.
  task automatic core_reset_offer(int kind, int fall_cycle);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    logic [31:0] pitch_value;
    longint assert_edge;
    longint release_edge;
    longint register_reset_edge;
    longint wake_edge;
    longint first_edge;
    bit writes;
    bit reads;
    bit odd_edges;
    string kind_name;
    string parity;
    string label;

    writes = kind != 0;
    reads = kind != 1;
    pitch_value = 32'(64 * stimulus::random_between(1, 8191));
    if (writes) write_register(PITCH_ADDRESS, pitch_value ^ 32'h000F_FFC0);
    write_response = DROPPED;
    read_response = DROPPED;
    read_data = '0;
    odd_edges = 1'b0;
    assert_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    release_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    offer_edges.delete();
    offer_channels.delete();

    // align to a clk_csr edge
    do step(); while (!clk_csr_en);
    offer_watch = 1'b1;
    fork
      begin
        step(4);
        fork
          if (writes) csr_write(PITCH_ADDRESS, pitch_value, 4'hF, write_response);
          if (reads) csr_read(ID_ADDRESS, read_data, read_response);
        join
      end
      begin
        step(fall_cycle);
        odd_edges = clk_csr_en;
        assert_edge = edge_count + 1;
        assert_core_reset();
        step(8);
        release_core_reset();
        release_edge = edge_count + 1;
      end
    join

    // no second answer
    step(24);
    offer_watch = 1'b0;
    kind_name = (kind == 0) ? "read" : "write";
    if (kind == 2) kind_name = "write and read";
    parity = odd_edges ? "odd" : "even";
    label = $sformatf("%s offered in cycle %0d of a core reset, clk_csr on %s edges", kind_name, 5 - fall_cycle,
                      parity);

    // Edges of each handshake. None may fall from the register file's first edge in reset through
    // edge 4 of the release.
    register_reset_edge = assert_edge + REGISTER_RESET_EDGE - 1;
    first_edge = 0;
    foreach (offer_edges[n]) begin
      string phase;
      int edge_number;
      if (offer_edges[n] < release_edge) begin
        phase = "reset";
        edge_number = int'(offer_edges[n] - assert_edge) + 1;
        offer_reset_counts[edge_number]++;
      end else begin
        phase = "release";
        edge_number = int'(offer_edges[n] - release_edge) + 1;
        offer_release_counts[edge_number]++;
        if (first_edge == 0 || offer_edges[n] < first_edge) first_edge = offer_edges[n];
      end
      if (offer_edges[n] >= register_reset_edge && offer_edges[n] < release_edge + 4) begin
        fail($sformatf("%s: %s handshake on %s edge %0d", label, offer_channels[n], phase, edge_number));
      end
    end

    // a waiting transfer is taken on the second clk_csr edge from edge 5 of the release
    wake_edge = release_edge + 4;
    if (wake_edge[0] != (assert_edge[0] ^ !odd_edges)) wake_edge++;
    if (first_edge != 0 && first_edge != wake_edge + 2) begin
      fail($sformatf("%s: first handshake after the release on release edge %0d, expected %0d", label,
                     first_edge - release_edge + 1, wake_edge - release_edge + 3));
    end

    // answers and read back
    clear_shadow();
    if (writes) begin
      judge_answer({label, ", write"}, write_response, 32'h0, 32'h0, write_latency, write_address_edge,
                   write_answer_edge, assert_edge, release_edge);
      judge_error_edge({label, ", write"}, write_response, write_address_edge, write_answer_edge, assert_edge);
      if (write_response == OKAY && write_address_edge >= release_edge) begin
        shadow_write(PITCH_ADDRESS, pitch_value, 4'hF);
      end
    end
    if (reads) begin
      judge_answer({label, ", read"}, read_response, read_data, ID_VALUE, read_latency, read_address_edge,
                   read_answer_edge, assert_edge, release_edge);
      judge_error_edge({label, ", read"}, read_response, read_address_edge, read_answer_edge, assert_edge);
    end
    if (writes) expect_register(PITCH_ADDRESS, shadow[PITCH_ADDRESS]);
  endtask

  task automatic test_csr_core_reset_offer();
    int cases;
    int handshakes;
    string text;

    measure_transfers();
    cases = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int fall_cycle = 1; fall_cycle <= 8; fall_cycle++) begin
        core_reset_offer(kind, fall_cycle);
        cases++;
      end
    end

    // bench ends idle
    expect_register(STATUS_ADDRESS, 32'h1);
    expect_register(PITCH_ADDRESS, shadow[PITCH_ADDRESS]);
    if (write_issued != write_served || read_issued != read_served || csr_bvalid || csr_rvalid) begin
      fail("AXI4-Lite front end not idle after the core reset offers");
    end

    handshakes = 0;
    text = "";
    foreach (offer_reset_counts[edge_number]) begin
      text = {text, $sformatf(" reset edge %0d: %0d,", edge_number, offer_reset_counts[edge_number])};
      handshakes += offer_reset_counts[edge_number];
    end
    foreach (offer_release_counts[edge_number]) begin
      text = {text, $sformatf(" release edge %0d: %0d,", edge_number, offer_release_counts[edge_number])};
      handshakes += offer_release_counts[edge_number];
    end
    $display("core reset offers: %0d cases, %0d handshakes by clk edge,%s", cases, handshakes,
             text.substr(0, text.len() - 2));
  endtask

  // Error responses still fill the tile and are reported once
  task automatic test_read_errors();
    command_t c;
    burst_queue_t bursts;
    longint address;
    logic [31:0] status;

    base_offset = 64 * longint'(stimulus::random_between(0, 4095));
    configure_picture(1920, 1080, 4096);
    configure_slots(4);
    fabric.latency_min = 8;
    fabric.latency_max = 60;

    // one failing burst
    c = stimulus::make_command(400, 300, 4, 4, 2'b01, 0, 0, 20, 20, 8, 16);
    flush_cache();
    fabric.clear_observations();
    begin
      command_t list [$];
      list.push_back(c);
      expect_lookups(list);
    end
    bursts = model::tile_fill(lookup_allocated[0]);
    address = longint'(bursts[3].address);
    fabric.error_response[address] = 2'b10;
    send(c);
    wait_idle();
    check_fills("unit with an error response");
    expect_register(STATUS_ADDRESS, 32'h1 | 32'h2 | (32'h2 << 2), 32'hF);
    expect_register(ERROR_LO_ADDRESS, address[31:0]);
    expect_register(ERROR_HI_ADDRESS, {24'b0, address[39:32]});

    // write-one-to-clear
    write_register(STATUS_ADDRESS, 32'h1);
    expect_register(STATUS_ADDRESS, 32'h3, 32'h3);
    write_register(STATUS_ADDRESS, 32'h2);
    expect_register(STATUS_ADDRESS, 32'h1, 32'hF);
    expect_register(ERROR_LO_ADDRESS, 32'h0);
    expect_register(ERROR_HI_ADDRESS, 32'h0);

    // a failing burst above 4 GB, and a second one behind it, while the bit is clear
    fabric.error_response.delete();
    c = stimulus::make_command(1000, 600, 5, 4, 2'b10, 0, 1, -30, 10, 8, 16);
    flush_cache();
    fabric.clear_observations();
    begin
      command_t list [$];
      list.push_back(c);
      expect_lookups(list);
    end
    bursts = model::tile_fill(lookup_allocated[0]);
    fabric.error_response[longint'(bursts[1].address)] = 2'b11;
    fabric.error_response[longint'(bursts[bursts.size() - 1].address)] = 2'b10;
    send(c);
    wait_idle();
    if (!fabric.error_seen) fail("no error response was sent");
    address = fabric.first_error_address;
    expect_register(STATUS_ADDRESS, 32'h3 | (32'(fabric.first_error_response) << 2), 32'hF);
    expect_register(ERROR_LO_ADDRESS, address[31:0]);
    expect_register(ERROR_HI_ADDRESS, {24'b0, address[39:32]});

    // clearing while busy, then a new error sets the bit again
    fabric.error_response.delete();
    fabric.latency_min = 100;
    fabric.latency_max = 128;
    c = stimulus::make_command(200, 100, 6, 5, 2'b01, 2, 2, 0, 0, 8, 16);
    flush_cache();
    fabric.clear_observations();
    begin
      command_t list [$];
      list.push_back(c);
      expect_lookups(list);
    end
    bursts = model::tile_fill(lookup_allocated[lookup_allocated.size() - 1]);
    address = longint'(bursts[0].address);
    fabric.error_response[address] = 2'b10;
    send(c);
    step(20);
    write_register(STATUS_ADDRESS, 32'h2);
    wait_idle();
    expect_register(STATUS_ADDRESS, 32'h3 | (32'h2 << 2), 32'hF);
    expect_register(ERROR_LO_ADDRESS, address[31:0]);
    fabric.error_response.delete();
    write_register(STATUS_ADDRESS, 32'h2);
    send_random(100, 5, 5, 50, 4, 200, 48);
    wait_idle();
    expect_register(STATUS_ADDRESS, 32'h1, 32'h3);
  endtask

  // Random stalls on every handshake
  task automatic test_backpressure();
    configure_picture(1920, 1080, 3840);
    configure_slots(4);
    fabric.latency_min = 1;
    fabric.latency_max = 128;
    fabric.arready_percent = 40;
    fabric.rvalid_percent = 50;
    pred_ready_percent = 35;
    command_gap_percent = 30;
    bready_percent = 50;
    send_random(200, 7, 5, 50, 4, 300, 64);
    while (command_queue.size() > 0 && beat_count < 60) step();
    pred_ready_percent = 0;
    step(300);
    pred_ready_percent = 35;
    wait_idle();
    expect_register(STATUS_ADDRESS, 32'h1);
    fabric.arready_percent = 100;
    fabric.rvalid_percent = 100;
    pred_ready_percent = 100;
    command_gap_percent = 0;
    send_random(100, 6, 6, 50, 4, 300, 64);
    wait_idle();
  endtask

  // Units that name chosen tiles

  // Four-parameter vectors that shrink an 8x8 unit at (x, y) to the point (cx, cy). Every
  // subblock then reads the 9x9 window centred there, and the chroma block the 7x7 window
  // centred on (cx / 2, cy / 2). The point must lie an even distance from the unit.
  function automatic logic [107:0] aimed_cpmv(int x, int y, int cx, int cy);
    logic [107:0] cpmv;
    cpmv = '0;
    cpmv[0 +: 18] = 18'(16 * (cx - x));
    cpmv[18 +: 18] = 18'(16 * (cy - y));
    cpmv[36 +: 18] = 18'(16 * (cx - x) - 128);
    cpmv[54 +: 18] = 18'(16 * (cy - y));
    return cpmv;
  endfunction

  function automatic command_t aimed_command(logic [1:0] dir, int slot0, int cx0, int cy0, int slot1, int cx1,
                                             int cy1);
    command_t c;
    c = stimulus::make_command(cx0 & ~3, cy0 & ~3, 3, 3, dir, slot0, slot1, 0, 0, 0, 0);
    c.six_param = 1'b0;
    c.cpmv_l0 = aimed_cpmv(int'(c.x), int'(c.y), cx0, cy0);
    c.cpmv_l1 = aimed_cpmv(int'(c.x), int'(c.y), cx1, cy1);
    return c;
  endfunction

  // The unit names every one of the given tiles and no other
  function automatic bit names_exactly(command_t c, int_queue_t tiles);
    int_queue_t keys;
    bit named [int];
    keys = model::descriptor_keys(c);
    foreach (keys[n]) begin
      bit found;
      if (keys[n] < 0) continue;
      found = 1'b0;
      foreach (tiles[t]) begin
        if (tiles[t] == keys[n]) found = 1'b1;
      end
      if (!found) return 1'b0;
      named[keys[n]] = 1'b1;
    end
    return named.size() == tiles.size();
  endfunction

  function automatic int_queue_t block_tiles(int slot, int tc, int tr);
    int_queue_t tiles;
    tiles.push_back(model::tile_key(slot, tc, tr));
    tiles.push_back(model::tile_key(slot, tc + 1, tr));
    tiles.push_back(model::tile_key(slot, tc, tr + 1));
    tiles.push_back(model::tile_key(slot, tc + 1, tr + 1));
    return tiles;
  endfunction

  // Fills of a tile since the fabric's log was cleared, counted by the first burst of its fill
  function automatic int fill_count(int key);
    burst_queue_t bursts;
    int count;
    bursts = model::tile_fill(key);
    count = 0;
    foreach (fabric.requests[n]) begin
      if (fabric.requests[n] == bursts[0]) count++;
    end
    return count;
  endfunction

  // A lookup stalled for a victim must keep the tiles it has already allocated. With the
  // output stopped, queued units pin 13 tiles: blocks of 2x2 tiles through the corner they
  // share, and one tile through its inside. The last unit needs four new tiles, gets the three
  // free ones and must then wait for the output, however long its own fills take. Few units
  // are used because prof holds the offsets of only four coded units. The first unit is sent
  // twice, so its tiles stay pinned even when the stopped datapath has taken all of it.
  task automatic stalled_lookup_victims();
    command_t pins [$];
    command_t victim;
    int_queue_t pinned;
    int_queue_t wanted;
    int_queue_t first_tiles;
    int_queue_t second_tiles;
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] misses_after;
    int reads_once;
    int wanted_fetched;

    pins.push_back(aimed_command(2'b11, 0, 18 * 21, 16 * 21, 0, 18 * 25, 16 * 21));
    pins.push_back(aimed_command(2'b11, 0, 18 * 29, 16 * 21, 0, 18 * 40 + 8, 16 * 20 + 8));
    pins.push_back(pins[0]);
    first_tiles = {block_tiles(0, 20, 20), block_tiles(0, 24, 20)};
    second_tiles = block_tiles(0, 28, 20);
    second_tiles.push_back(model::tile_key(0, 40, 20));
    pinned = {first_tiles, second_tiles};
    if (!names_exactly(pins[0], first_tiles) || !names_exactly(pins[1], second_tiles)) begin
      fail("stalled lookup: a pinning unit names other tiles than planned");
    end
    victim = aimed_command(2'b01, 0, 18 * 33, 16 * 21, 0, 0, 0);
    wanted = block_tiles(0, 32, 20);
    if (!names_exactly(victim, wanted)) fail("stalled lookup: the last unit names other tiles than planned");

    fabric.latency_min = 20;
    fabric.latency_max = 40;
    flush_cache();
    read_counters(hits, misses);
    fabric.clear_observations();
    pred_ready_percent = 0;
    foreach (pins[n]) send(pins[n]);
    send(victim);
    step(1500);

    reads_once = 0;
    foreach (pinned[t]) begin
      if (fill_count(pinned[t]) != 1) begin
        fail($sformatf("stalled lookup: pinned tile %0d,%0d filled %0d times", (pinned[t] >> 9) & 511,
                       pinned[t] & 511, fill_count(pinned[t])));
      end
      reads_once += model::tile_fill(pinned[t]).size();
    end
    wanted_fetched = 0;
    foreach (wanted[t]) begin
      if (fill_count(wanted[t]) > 0) begin
        wanted_fetched++;
        reads_once += model::tile_fill(wanted[t]).size();
      end
    end
    $display("stalled lookup: %0d of its 4 new tiles fetched while the output is stopped, %0d reads", wanted_fetched,
             fabric.request_count);
    if (wanted_fetched != 3) begin
      fail($sformatf("stalled lookup: %0d of 4 new tiles fetched with 13 pinned, expected 3", wanted_fetched));
    end
    if (fabric.request_count != reads_once) fail("stalled lookup: reads beyond the fills of the named tiles");

    pred_ready_percent = 100;
    wait_idle();
    reads_once = 0;
    foreach (pinned[t]) reads_once += model::tile_fill(pinned[t]).size();
    foreach (wanted[t]) begin
      if (fill_count(wanted[t]) != 1) begin
        fail($sformatf("stalled lookup: new tile %0d,%0d filled %0d times", (wanted[t] >> 9) & 511, wanted[t] & 511,
                       fill_count(wanted[t])));
      end
      reads_once += model::tile_fill(wanted[t]).size();
    end
    if (fabric.request_count != reads_once) begin
      fail($sformatf("stalled lookup: %0d reads, %0d if every tile is filled once", fabric.request_count, reads_once));
    end
    read_counters(hits, misses_after);
    if (misses_after - misses != 32'd17) fail($sformatf("stalled lookup: MISS_COUNT rose by %0d, expected 17",
                                                        misses_after - misses));
  endtask

  // Cases from the protocol models: a chroma queue filling behind pending tiles, and a flush
  // that meets the end of a unit, which must be either refused or carried out completely
  task automatic test_protocol_cases();
    command_t c;
    command_t list [$];
    logic [1:0] response;
    int refused;
    int taken;
    int duration;
    int span;
    longint start;

    configure_picture(1920, 1080, 3840);
    configure_slots(2);

    // the flush is decided inside its own write, so the sweep below reaches back by a write's span
    start = edge_count;
    write_register(PITCH_ADDRESS, 32'd3840);
    span = int'(edge_count - start);

    fabric.latency_min = 128;
    fabric.latency_max = 128;
    send(stimulus::make_command(400, 200, 7, 4, 2'b11, 0, 0, 0, 0, 4, 8));
    send(stimulus::make_command(400, 216, 6, 3, 2'b11, 0, 1, 0, 0, 4, 8));
    wait_idle();

    fabric.latency_min = 20;
    fabric.latency_max = 40;
    c = stimulus::make_command(900, 600, 3, 3, 2'b11, 0, 1, 8, 8, 8, 8);
    list.push_back(c);
    send(c);
    wait_idle();
    send(c);
    wait_idle();
    duration = int'(last_beat_edge - last_accept_edge);
    refused = 0;
    taken = 0;
    for (int delay = duration - span - 4; delay < duration + 4; delay++) begin
      send(c);
      while (units_pending() && open_commands.size() == 0) step();
      step(delay);
      csr_write(CONTROL_ADDRESS, 32'h1, 4'hF, response);
      wait_idle();
      fabric.clear_observations();
      expect_lookups(list);
      send(c);
      wait_idle();
      if (response == OKAY) begin
        taken++;
        check_fills($sformatf("unit after a flush %0d cycles after its command", delay));
      end else begin
        refused++;
        if (fabric.request_count != 0) fail($sformatf("a refused flush cost %0d reads", fabric.request_count));
      end
    end
    $display("flush at the end of a unit: %0d refused, %0d carried out", refused, taken);
    if (refused == 0 || taken == 0) fail("the flush never met the end of a unit");

    stalled_lookup_victims();
  endtask

  // Random units over a small picture with many slots, so tiles are evicted and lookups stall
  task automatic test_random();
    base_offset = 64 * longint'(stimulus::random_between(0, 4095));
    configure_picture(8 * stimulus::random_between(40, 120), 8 * stimulus::random_between(20, 60),
                      64 * stimulus::random_between(40, 80));
    configure_slots(8);
    fabric.latency_min = 1;
    fabric.latency_max = 40;
    fabric.arready_percent = 80;
    fabric.rvalid_percent = 80;
    pred_ready_percent = 80;
    send_random(250, 6, 6, 60, 8, 400, 300);
    wait_idle();
  endtask

  // Watchdog
  longint watchdog_cycles = 150000;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (edge_count >= watchdog_cycles);
    fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
    finish_test();
  end

  initial begin
    int seed;
    initialise();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    power_up();
    case (test_name)
      "workload": test_workload();
      "miss_stream": test_miss_stream();
      "lone_cu": test_lone_cu();
      "config": test_config();
      "edges": test_edges();
      "resets": test_resets();
      "read_errors": test_read_errors();
      "backpressure": test_backpressure();
      "random": test_random();
      "protocol_cases": test_protocol_cases();
      "csr_resets": begin
        test_csr_resets();
        test_csr_core_reset_offer();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    finish_test();
  end

endmodule
