// ============================================================================
// alvinella_lnc_extra_tb.sv
// Second testbench, pattern checks, STICKY clears and east_iq_valid across resets
// ============================================================================

`timescale 1ns/1ps

module alvinella_lnc_extra_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_PARAMS        = 12'h004;
  localparam logic [11:0] REG_LMS_CFG       = 12'h00C;
  localparam logic [11:0] REG_PATTERN_CFG   = 12'h014;
  localparam logic [11:0] REG_PATTERN_FIXED = 12'h018;
  localparam logic [11:0] REG_SCRATCH       = 12'h01C;
  localparam logic [11:0] REG_STATUS        = 12'h020;
  localparam logic [11:0] REG_STICKY        = 12'h024;
  localparam logic [11:0] REG_COMMAND       = 12'h028;
  localparam logic [11:0] REG_GAIN          = 12'h030;
  localparam logic [11:0] REG_DELAY         = 12'h034;
  localparam logic [11:0] REG_ERRORS_A      = 12'h100;
  localparam logic [11:0] REG_ERRORS_B      = 12'h180;

  localparam logic [31:0] ID_VALUE        = 32'h414C4E43;
  localparam logic [31:0] LMS_CFG_RESET   = 32'h000C0C04;
  localparam logic [31:0] LMS_CFG_RAIL    = 32'h00000004;
  localparam logic [31:0] CMD_CLEAR_BOTH  = 32'hC;
  localparam logic [31:0] MODE_FIXED_BOTH = 32'h22;

  localparam logic [31:0] STICKY_LANES     = 32'h1F;
  localparam logic [31:0] STICKY_GAIN_RAIL = 32'h20;
  localparam logic [31:0] STICKY_RAILS     = 32'h60;

  localparam int OKAY = 0;

  localparam int CORE_RESET_MIN = 16;
  localparam int CFG_RESET_MIN  = 8;
  localparam int FCLK_RESET_MIN = 16;

  localparam int LANE_B_LAG = 2;

  // lane A level that drives the LMS against its limits, 400 in each sample
  localparam logic [19:0] RAIL_LEVEL = {10'd400, 10'd400};

  localparam int WATCHED = 7;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk_core          = 1'b0;
  logic        clk_cfg           = 1'b0;
  logic        rst_core_n        = 1'b0;
  logic        rst_cfg_n         = 1'b0;
  logic        fclk_a            = 1'b0;
  logic [19:0] adc_a_data        = '0;
  logic        adc_a_frame       = 1'b0;
  logic        rst_fclk_a_n      = 1'b0;
  logic        fclk_b            = 1'b0;
  logic [19:0] adc_b_data        = '0;
  logic        adc_b_frame       = 1'b0;
  logic        rst_fclk_b_n      = 1'b0;
  logic [31:0] east_iq;
  logic        east_iq_valid;
  logic        east_frame_strobe = 1'b0;
  logic        east_lms_freeze   = 1'b0;
  logic [11:0] s_axi_awaddr      = '0;
  logic        s_axi_awvalid     = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata       = '0;
  logic [3:0]  s_axi_wstrb       = 4'hF;
  logic        s_axi_wvalid      = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready      = 1'b1;
  logic [11:0] s_axi_araddr      = '0;
  logic        s_axi_arvalid     = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready      = 1'b1;
  logic        scan_en           = 1'b0;
  logic [15:0] scan_in           = '0;
  logic [15:0] scan_out;

  alvinella_lnc dut (
    .clk_core          (clk_core),
    .clk_cfg           (clk_cfg),
    .rst_core_n        (rst_core_n),
    .rst_cfg_n         (rst_cfg_n),
    .fclk_a            (fclk_a),
    .adc_a_data        (adc_a_data),
    .adc_a_frame       (adc_a_frame),
    .rst_fclk_a_n      (rst_fclk_a_n),
    .fclk_b            (fclk_b),
    .adc_b_data        (adc_b_data),
    .adc_b_frame       (adc_b_frame),
    .rst_fclk_b_n      (rst_fclk_b_n),
    .east_iq           (east_iq),
    .east_iq_valid     (east_iq_valid),
    .east_frame_strobe (east_frame_strobe),
    .east_lms_freeze   (east_lms_freeze),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string  test_name   = "core_reset";
  int     seed        = 1;
  int     error_count = 0;
  real    period_ns   = 0.8889;
  real    half_ns     = 0.44445;
  real    drive_ns    = 0.1;
  real    watchdog_ns = 100000.0;
  bit     clocks_ready = 1'b0;

  longint core_cycle = 0;

  // lane stimulus, indexed by lane (0 is A)
  logic [19:0] fixed_word      = 20'h5A3C6;
  logic [19:0] lane_data [2]   = '{20'h5A3C6, 20'h5A3C6};
  bit          markers_on [2]  = '{1'b1, 1'b1};
  longint      lane_base [2]   = '{0, LANE_B_LAG};
  longint      lane_edge [2]   = '{0, 0};
  bit          lane_low [2]    = '{1'b1, 1'b1};
  longint      inject_first    = -1;
  int          inject_count    = 0;
  int          inject_stride   = 5;
  logic [20:0] inject_mask     = '0;

  // frame word index of a wrong marker, per lane
  longint      marker_error_at [2] = '{-1, -1};

  // write and read responses taken, counted at the falling clk_cfg edge
  // ahead of the rising edge that takes them
  int          write_responses = 0;
  int          read_responses  = 0;
  longint      response_edge   = -1;
  logic [1:0]  response_code   = '0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  function automatic void note(input string message);
    $display("NOTE %0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_cfg rises with every second clk_core rising edge.
  initial begin : core_clock
    wait (clocks_ready);
    forever begin
      #(half_ns);
      core_cycle++;
      clk_cfg = !clk_cfg;
      clk_core = 1'b1;
      #(half_ns);
      clk_core = 1'b0;
    end
  end

  // Both forwarded clocks run at the core period with fixed phases. Words
  // and resets change on the falling edge.
  initial begin : lane_a_clock
    wait (clocks_ready);
    @(posedge clk_core);
    #0.30;
    forever begin
      fclk_a = 1'b1;
      lane_edge[0]++;
      #(half_ns);
      fclk_a = 1'b0;
      {adc_a_frame, adc_a_data} = lane_word(0, lane_edge[0] + 1);
      rst_fclk_a_n = !lane_low[0];
      #(half_ns);
    end
  end

  initial begin : lane_b_clock
    wait (clocks_ready);
    @(posedge clk_core);
    #0.55;
    forever begin
      fclk_b = 1'b1;
      lane_edge[1]++;
      #(half_ns);
      fclk_b = 1'b0;
      {adc_b_frame, adc_b_data} = lane_word(1, lane_edge[1] + 1);
      rst_fclk_b_n = !lane_low[1];
      #(half_ns);
    end
  end

  always @(negedge clk_cfg) begin
    if (s_axi_bvalid && s_axi_bready) begin
      write_responses++;
      response_edge = core_cycle + 1;
      response_code = s_axi_bresp;
    end
    if (s_axi_rvalid && s_axi_rready) read_responses++;
  end

  initial begin : watchdog
    wait (clocks_ready);
    #(watchdog_ns);
    fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
    $display("BENCH FAIL watchdog in %s", test_name);
    $finish;
  end

  // ==========================================================================
  // East valid after core reset
  // ==========================================================================

  // The valid pipes are low from edge 1 of a core reset until the lanes align
  // again, and the alignment output register takes its first pair at edge 17
  // at the earliest. An aligned pair reaches east_iq 19 cycles after it is in
  // that register (specification, sections 3.2 and 8.3), so east_iq_valid
  // must be low after every edge from 1 to 35. Edge 1 is the fifth edge after
  // the first edge that samples rst_core_n low (port register, three chain
  // stages, leaf), and edge 35 is the 24th edge after the last one. Every
  // core reset of a run is checked, the one at power-up included.
  localparam int EAST_VALID_FROM  = 5;
  localparam int EAST_VALID_UNTIL = 24;

  longint east_valid_from    = 64'h3FFF_FFFF_FFFF_FFFF;
  longint east_valid_until   = -1;
  bit     east_valid_failed  = 1'b0;
  bit     east_valid_waiting = 1'b0;
  int     east_valid_windows = 0;

  always @(posedge clk_core) begin : east_valid_monitor
    bit port_low;
    port_low = (rst_core_n === 1'b0);
    #(drive_ns);
    if (port_low) begin
      if (core_cycle > east_valid_until) begin
        east_valid_from = core_cycle + EAST_VALID_FROM;
        east_valid_failed = 1'b0;
        east_valid_waiting = 1'b1;
      end
      east_valid_until = core_cycle + EAST_VALID_UNTIL;
    end
    if (core_cycle >= east_valid_from && core_cycle <= east_valid_until) begin
      if (east_iq_valid !== 1'b0 && !east_valid_failed) begin
        fail($sformatf("east_iq_valid %b after edge %0d of a core reset, before any pair can align",
                       east_iq_valid, core_cycle - east_valid_from + 1));
        east_valid_failed = 1'b1;
      end
      if (core_cycle == east_valid_until) east_valid_windows++;
    end else if (east_valid_waiting && core_cycle > east_valid_until && east_iq_valid === 1'b1) begin
      note($sformatf("east_iq_valid first high after edge %0d of a core reset", core_cycle - east_valid_from + 1));
      east_valid_waiting = 1'b0;
    end
  end

  // ==========================================================================
  // Lane words
  // ==========================================================================

  // Lane B's frames start LANE_B_LAG words after lane A's, so lane A leads
  // and only lane A's pops are held at alignment.
  function automatic logic [20:0] lane_word(input int lane, input longint edge_index);
    longint j;
    logic [20:0] word;
    j = edge_index - lane_base[lane];
    word = {markers_on[lane] && (((j % 8) + 8) % 8 < 4), lane_data[lane]};
    if (j == marker_error_at[lane]) word[20] = !word[20];
    if (inject_count > 0 && edge_index >= inject_first
        && (edge_index - inject_first) % inject_stride == 0
        && (edge_index - inject_first) / inject_stride < inject_count) begin
      word = word ^ inject_mask;
    end
    return word;
  endfunction

  // ==========================================================================
  // Cycle helpers
  // ==========================================================================

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #(drive_ns);
  endtask

  task automatic cfg_wait(input int cycles);
    repeat (cycles) @(posedge clk_cfg);
    #(drive_ns);
  endtask

  task automatic core_reset(input int length);
    @(posedge clk_core);
    #(drive_ns);
    rst_core_n = 1'b0;
    core_wait(length);
    rst_core_n = 1'b1;
  endtask

  // The lane reset is held for at least length fclk edges.
  task automatic lane_reset(input int lane, input int length);
    lane_low[lane] = 1'b1;
    core_wait(length + 2);
    lane_low[lane] = 1'b0;
  endtask

  // ==========================================================================
  // AXI master
  // ==========================================================================

  // Ready and response are sampled at the falling edge of clk_cfg, half a
  // cycle ahead of the rising edge that takes them.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (!(s_axi_awready && s_axi_wready) && waited < 100);
    cfg_wait(1);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (waited >= 100) begin
      fail($sformatf("write to 0x%03h never accepted", address));
      return;
    end
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (!s_axi_bvalid && waited < 100);
    if (!s_axi_bvalid) begin
      fail($sformatf("no write response from 0x%03h", address));
    end else if (s_axi_bresp != 2'(OKAY)) begin
      fail($sformatf("write to 0x%03h answered %0d", address, s_axi_bresp));
    end
    cfg_wait(1);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    data = '0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (!s_axi_arready && waited < 100);
    cfg_wait(1);
    s_axi_arvalid = 1'b0;
    if (waited >= 100) begin
      fail($sformatf("read of 0x%03h never accepted", address));
      return;
    end
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (!s_axi_rvalid && waited < 100);
    if (!s_axi_rvalid) begin
      fail($sformatf("no read response from 0x%03h", address));
    end else if (s_axi_rresp != 2'(OKAY)) begin
      fail($sformatf("read of 0x%03h answered %0d", address, s_axi_rresp));
    end else begin
      data = s_axi_rdata;
    end
    cfg_wait(1);
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  // Core and cfg leave reset together with both lanes still held, and the
  // lanes follow ten cycles later.
  task automatic power_up();
    lane_low[0] = 1'b1;
    lane_low[1] = 1'b1;
    wait (clocks_ready);
    cfg_wait(24);
    rst_cfg_n = 1'b1;
    core_wait(1);
    rst_core_n = 1'b1;
    core_wait(10);
    lane_low[0] = 1'b0;
    lane_low[1] = 1'b0;
    core_wait(12);
    axi_write(REG_PATTERN_FIXED, {12'd0, fixed_word});
    axi_write(REG_PATTERN_CFG, MODE_FIXED_BOTH);
  endtask

  task automatic expect_status(input logic [2:0] lock_bits, input string what);
    logic [31:0] status;
    axi_read(REG_STATUS, status);
    if (status[2:0] != lock_bits) begin
      fail($sformatf("%s: STATUS 0x%08h, lock A, lock B and aligned should read %03b", what, status, lock_bits));
    end
  endtask

  // Lane B must not be held at alignment, so its words pop in every cycle
  // from the first locked one on (skew 5 to 7 or 0).
  task automatic wait_aligned(input string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      axi_read(REG_STATUS, status);
      reads++;
    end while (status[2:0] != 3'b111 && reads < 60);
    if (status[2:0] != 3'b111) begin
      fail($sformatf("%s: lanes not aligned, STATUS 0x%08h", what, status));
      return;
    end
    if (status[11:9] inside {3'd1, 3'd2, 3'd3, 3'd4}) begin
      fail($sformatf("%s: skew %0d holds lane B, the run needs lane A to lead", what, status[11:9]));
    end
    note($sformatf("%s: aligned with skew %0d", what, status[11:9]));
  endtask

  task automatic expect_sticky(input logic [6:0] value, input string what);
    logic [31:0] sticky;
    axi_read(REG_STICKY, sticky);
    if (sticky !== {25'd0, value}) begin
      fail($sformatf("%s: STICKY 0x%08h, expected 0x%02h", what, sticky, value));
    end
  endtask

  // Wrong words on both lanes alike, then every counter of both lanes
  task automatic check_counters(input string what);
    logic [31:0] value;
    int bit_index;
    int count;
    int expected;
    logic [11:0] base;
    axi_write(REG_COMMAND, CMD_CLEAR_BOTH);
    bit_index = int'($urandom_range(0, 19));
    count = int'($urandom_range(3, 9));
    inject_mask = 21'(1) << bit_index;
    inject_stride = 5;
    inject_first = lane_edge[0] + 40;
    inject_count = count;
    core_wait(40 + count * inject_stride + 60);
    inject_count = 0;
    for (int lane = 0; lane < 2; lane++) begin
      base = (lane == 0) ? REG_ERRORS_A : REG_ERRORS_B;
      for (int b = 0; b < 21; b++) begin
        axi_read(base + 12'(4 * b), value);
        expected = (b == bit_index) ? count : 0;
        if (value != 32'(expected)) begin
          fail($sformatf("%s: lane %s bit %0d counter %0d, expected %0d", what, (lane == 0) ? "A" : "B",
                         b, value, expected));
        end
      end
    end
    note($sformatf("%s: %0d wrong words on bit %0d checked on both lanes", what, count, bit_index));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Lane B runs without markers until a core reset, so its last word popped
  // before the reset is unlocked. After the reset both lanes lock, and
  // lane B's checker must start at its first locked word.
  task automatic test_core_reset();
    markers_on[1] = 1'b0;
    power_up();
    core_wait(200);
    expect_status(3'b001, "lane B without markers");
    markers_on[1] = 1'b1;
    core_reset(CORE_RESET_MIN);
    core_wait(20);
    wait_aligned("after core reset");
    check_counters("after core reset");
    expect_sticky(5'd0, "after core reset");
  endtask

  // Lane B loses lock, pops unlocked words, and is then reset alone.
  task automatic test_lane_reset();
    power_up();
    wait_aligned("after power-up");
    check_counters("after power-up");
    markers_on[1] = 1'b0;
    core_wait(100);
    expect_status(3'b001, "lane B without markers");
    expect_sticky(5'b00010, "lane B lock lost");
    axi_write(REG_STICKY, 32'h1F);
    expect_sticky(5'd0, "sticky cleared");
    markers_on[1] = 1'b1;
    lane_reset(1, FCLK_RESET_MIN);
    core_wait(20);
    wait_aligned("after lane B reset");
    check_counters("after lane B reset");
    expect_sticky(5'd0, "after lane B reset");
  endtask

  // ==========================================================================
  // clk_cfg reset across a STICKY clear
  // ==========================================================================

  // A wrong marker in the middle of a frame's marker run clears the lane's
  // lock and sets its STICKY bit, and both lanes then relock.
  task automatic lose_lock(input int lane, input string what);
    longint word;
    word = lane_edge[lane] - lane_base[lane] + 24;
    marker_error_at[lane] = word - (((word % 8) + 8) % 8) + 2;
    core_wait(60);
    wait_aligned(what);
  endtask

  // Lane A dips to zero for 20 cycles while the LMS adapts with mu_g and
  // mu_d at zero. Lane B is zero, so both low-pass states follow lane A.
  // Every gain step is then positive and at the sat_25 limit, and the fall
  // and recovery of lps give delay steps beyond DMAX in both directions.
  task automatic rail_both();
    east_lms_freeze = 1'b0;
    core_wait(10);
    lane_data[0] = '0;
    core_wait(20);
    lane_data[0] = RAIL_LEVEL;
    core_wait(120);
    east_lms_freeze = 1'b1;
  endtask

  // core-side registers that a clk_cfg reset alone leaves as they are
  function automatic logic [11:0] watched_address(input int index, input int counter_bit);
    case (index)
      0:       return REG_STATUS;
      1:       return REG_GAIN;
      2:       return REG_DELAY;
      3:       return REG_ERRORS_A + 12'(4 * counter_bit);
      4:       return REG_ERRORS_B + 12'(4 * counter_bit);
      5:       return REG_ERRORS_A + 12'(4 * 20);
      default: return REG_ERRORS_B + 12'(4 * 20);
    endcase
  endfunction

  function automatic void expect_known(input string what);
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                    s_axi_rresp, s_axi_rdata, east_iq, east_iq_valid, scan_out})) begin
      fail($sformatf("%s: unknown value on an output", what));
    end
  endfunction

  // STICKY write of bits, with rst_cfg_n low for the minimum length from
  // start cfg cycles after the edge that accepts the write (start 0 is
  // that edge). With pulse set, east_lms_freeze lets the LMS update at core
  // edge 2 alone, the edge at which the clear acts. Returns just after the
  // last cfg edge that samples the reset low.
  task automatic clear_across_cfg_reset(input logic [31:0] bits, input int start, input bit pulse,
                                        output longint accept_edge);
    int waited;
    longint last_edge;
    s_axi_awaddr = REG_STICKY;
    s_axi_wdata = bits;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (!(s_axi_awready && s_axi_wready) && waited < 100);
    accept_edge = core_cycle + 1;
    #(drive_ns);
    if (waited >= 100) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      fail("STICKY clear never accepted");
      return;
    end

    if (start == 0) rst_cfg_n = 1'b0;
    last_edge = accept_edge + 2 * (start + CFG_RESET_MIN) - 2;
    for (longint edge_index = accept_edge; edge_index <= last_edge; edge_index++) begin
      @(posedge clk_core);
      #(drive_ns);
      if (core_cycle != edge_index) begin
        fail($sformatf("bench timing: core edge %0d, planned %0d", core_cycle, edge_index));
      end
      if (edge_index == accept_edge) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        if (pulse) east_lms_freeze = 1'b0;
      end
      if (edge_index == accept_edge + 1) east_lms_freeze = 1'b1;
      if (edge_index == accept_edge + 2 * start - 1) rst_cfg_n = 1'b0;
    end
    rst_cfg_n = 1'b1;
  endtask

  // The clear is accepted before the reset's first stage can act, so it
  // must act in every case, and only once. The cfg register file returns to
  // its reset values, which change nothing in the core while the LMS is
  // frozen and the pattern checkers are off. With the rail flags present a
  // gain update at the clear's own edge sets bit 5, which wins over the
  // clear and must then survive, so a clear replayed after the reset shows.
  task automatic test_cfg_reset_clear();
    logic [31:0] params;
    logic [31:0] value;
    logic [31:0] scratch;
    logic [31:0] set_bits;
    logic [31:0] clear_bits;
    logic [31:0] kept_bits;
    logic [31:0] state_before [WATCHED];
    logic [31:0] state_after [WATCHED];
    longint accept_edge;
    int responses;
    int reads;
    int counter_bit;
    bit rails;
    string what;
    string answer;

    power_up();
    axi_write(REG_PATTERN_CFG, 32'h0);
    east_lms_freeze = 1'b1;
    lane_data[0] = RAIL_LEVEL;
    lane_data[1] = '0;
    wait_aligned("after power-up");
    axi_read(REG_PARAMS, params);
    rails = params[23:16] != 8'd0;
    set_bits = rails ? (STICKY_RAILS | 32'h3) : 32'h3;
    clear_bits = rails ? (STICKY_RAILS | STICKY_LANES) : STICKY_LANES;
    kept_bits = rails ? STICKY_GAIN_RAIL : 32'h0;
    counter_bit = int'($urandom_range(0, 19));
    note($sformatf("PARAMS 0x%08h, clearing 0x%02h", params, clear_bits));

    for (int start = 0; start <= 6; start++) begin
      what = $sformatf("reset from cfg edge %0d of the clear", start);

      // set lane bits and rail flags
      axi_write(REG_LMS_CFG, LMS_CFG_RAIL);
      if (rails) rail_both();
      lose_lock(0, what);
      lose_lock(1, what);
      core_wait(200);
      axi_read(REG_STICKY, value);
      if (value !== set_bits) begin
        fail($sformatf("%s: STICKY 0x%08h before the clear, expected 0x%08h", what, value, set_bits));
      end
      for (int i = 0; i < WATCHED; i++) axi_read(watched_address(i, counter_bit), state_before[i]);

      // A GAIN load of the value it holds, in every other run, leaves the
      // request toggle the other way round when the reset arrives.
      if (start % 2 == 1) axi_write(REG_GAIN, state_before[1]);

      // clear across the reset
      responses = write_responses;
      reads = read_responses;
      clear_across_cfg_reset(clear_bits, start, rails, accept_edge);
      expect_known(what);
      responses = write_responses - responses;
      answer = "dropped";
      if (responses > 0) answer = $sformatf("at cfg edge %0d", (response_edge - accept_edge) / 2);
      if (responses > 1) begin
        fail($sformatf("%s: %0d write responses to one STICKY clear", what, responses));
      end else if (responses == 1 && (response_edge != accept_edge + 10 || response_code != 2'(OKAY))) begin
        fail($sformatf("%s: write response %0d taken at core edge %0d, expected OKAY at edge 10", what,
                       response_code, response_edge - accept_edge));
      end else if (responses == 0 && start >= 5) begin
        fail($sformatf("%s: write response lost although it was due before the reset", what));
      end
      if (read_responses != reads) fail($sformatf("%s: read response with no read", what));

      // accesses in the first cycle after the reset
      scratch = $urandom;
      responses = write_responses;
      reads = read_responses;
      fork
        axi_write(REG_SCRATCH, scratch);
        begin
          axi_read(REG_ID, value);
          if (value !== ID_VALUE) fail($sformatf("%s: ID 0x%08h in the first cycle after reset", what, value));
        end
      join
      if (write_responses != responses + 1 || read_responses != reads + 1) begin
        fail($sformatf("%s: %0d write and %0d read responses to one access each after reset", what,
                       write_responses - responses, read_responses - reads));
      end
      axi_read(REG_SCRATCH, value);
      if (value !== scratch) fail($sformatf("%s: SCRATCH 0x%08h, written 0x%08h", what, value, scratch));
      axi_read(REG_LMS_CFG, value);
      if (value !== LMS_CFG_RESET) fail($sformatf("%s: LMS_CFG 0x%08h, reset value expected", what, value));

      // core side after the reset
      axi_read(REG_STICKY, value);
      if (value !== kept_bits) begin
        fail($sformatf("%s: STICKY 0x%08h after the clear, expected 0x%08h", what, value, kept_bits));
      end
      note($sformatf("%s: accepted at core edge %0d, response %s, STICKY 0x%02h", what, accept_edge, answer,
                     value));
      for (int i = 0; i < WATCHED; i++) begin
        axi_read(watched_address(i, counter_bit), state_after[i]);
        if (state_after[i] !== state_before[i]) begin
          fail($sformatf("%s: register 0x%03h changed from 0x%08h to 0x%08h", what,
                         watched_address(i, counter_bit), state_before[i], state_after[i]));
        end
      end

      // a later clear
      if (!rails) begin
        lose_lock(0, what);
        expect_sticky(7'h01, {what, ", lane A lock lost again"});
        axi_write(REG_STICKY, 32'h01);
      end else begin
        axi_write(REG_STICKY, STICKY_GAIN_RAIL);
      end
      expect_sticky(7'h00, {what, ", later clear"});
    end
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin : main
    int value;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", value)) seed = value;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    void'($urandom(seed));
    half_ns = period_ns / 2.0;
    fixed_word = 20'($urandom());
    lane_data[0] = fixed_word;
    lane_data[1] = fixed_word;
    $display("test %s, seed %0d, clk_core period %0.4f ns", test_name, seed, period_ns);
    clocks_ready = 1'b1;
    case (test_name)
      "core_reset": test_core_reset();
      "lane_reset": test_lane_reset();
      "cfg_reset_clear": test_cfg_reset_clear();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    core_wait(20);
    if (east_valid_windows == 0) begin
      fail("no core reset was followed to its edge 35, so east_iq_valid was not checked after reset");
    end
    note($sformatf("east_iq_valid checked after edges 1 to 35 of %0d core resets", east_valid_windows));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", error_count, test_name);
    end
    $finish;
  end

endmodule
