// ============================================================================
// alvinella_lnc_extra_tb.sv
// Second testbench, pattern checks and outputs across resets
// ============================================================================

`timescale 1ns/1ps

module alvinella_lnc_extra_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_PARAMS        = 12'h004;
  localparam logic [11:0] REG_CONTROL       = 12'h008;
  localparam logic [11:0] REG_LMS_CFG       = 12'h00C;
  localparam logic [11:0] REG_NCO_FCW       = 12'h010;
  localparam logic [11:0] REG_PATTERN_CFG   = 12'h014;
  localparam logic [11:0] REG_PATTERN_FIXED = 12'h018;
  localparam logic [11:0] REG_SCRATCH       = 12'h01C;
  localparam logic [11:0] REG_STATUS        = 12'h020;
  localparam logic [11:0] REG_STICKY        = 12'h024;
  localparam logic [11:0] REG_COMMAND       = 12'h028;
  localparam logic [11:0] REG_GAIN          = 12'h030;
  localparam logic [11:0] REG_DELAY         = 12'h034;
  localparam logic [11:0] REG_COEF_DATA0    = 12'h040;
  localparam logic [11:0] REG_COEF_ACCESS   = 12'h050;
  localparam logic [11:0] REG_SNAP_INDEX    = 12'h060;
  localparam logic [11:0] REG_SNAP_DATA0    = 12'h064;
  localparam logic [11:0] REG_SNAP_DATA1    = 12'h068;
  localparam logic [11:0] REG_ERRORS_A      = 12'h100;
  localparam logic [11:0] REG_ERRORS_B      = 12'h180;

  localparam logic [31:0] ID_VALUE        = 32'h414C4E43;
  localparam logic [31:0] LMS_CFG_RESET   = 32'h000C0C04;
  localparam logic [31:0] LMS_CFG_RAIL    = 32'h00000004;
  localparam logic [31:0] CMD_ARM         = 32'h2;
  localparam logic [31:0] CMD_CLEAR_BOTH  = 32'hC;
  localparam logic [31:0] CTL_FREEZE      = 32'h1;
  localparam logic [31:0] ACC_RESET       = 32'h00400000;
  localparam logic [31:0] MODE_FIXED_BOTH = 32'h22;

  localparam logic [31:0] STICKY_LANES     = 32'h1F;
  localparam logic [31:0] STICKY_GAIN_RAIL = 32'h20;
  localparam logic [31:0] STICKY_RAILS     = 32'h60;

  localparam int OKAY   = 0;
  localparam int SLVERR = 2;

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
  // East valid after lane reset
  // ==========================================================================

  // A lane reset restarts both read sides, which stop popping two core edges
  // after the port. The last aligned pair is then in the alignment output
  // register after the second edge that samples the port low and reaches
  // east_iq 19 cycles later (specification, sections 3.2, 8.3 and 10.5), so
  // east_iq_valid must be low after every edge from the 21st after the first
  // low sample until the lanes align again. The first word written after the
  // release needs 47 edges or more to become an aligned output, so the window
  // ends 40 edges after the last low sample. A window is live when
  // east_iq_valid was high as it opened.
  localparam int LANE_VALID_FROM  = 21;
  localparam int LANE_VALID_UNTIL = 40;

  longint lane_valid_start   = 0;
  longint lane_valid_until   = -1;
  bit     lane_valid_high    = 1'b0;
  bit     lane_valid_failed  = 1'b0;
  int     lane_valid_windows = 0;
  int     lane_valid_live    = 0;

  always @(posedge clk_core) begin : lane_valid_monitor
    bit port_low;
    port_low = (rst_fclk_a_n === 1'b0) || (rst_fclk_b_n === 1'b0);
    #(drive_ns);
    if (port_low) begin
      if (core_cycle > lane_valid_until) begin
        lane_valid_start = core_cycle;
        lane_valid_high = (east_iq_valid === 1'b1);
        lane_valid_failed = 1'b0;
      end
      lane_valid_until = core_cycle + LANE_VALID_UNTIL;
    end
    if (core_cycle >= lane_valid_start + LANE_VALID_FROM && core_cycle <= lane_valid_until) begin
      if (east_iq_valid !== 1'b0 && !lane_valid_failed) begin
        fail($sformatf("east_iq_valid %b after edge %0d of a lane reset, counted from the first edge that samples it low",
                       east_iq_valid, core_cycle - lane_valid_start));
        lane_valid_failed = 1'b1;
      end
      if (core_cycle == lane_valid_until) begin
        lane_valid_windows++;
        if (lane_valid_high) lane_valid_live++;
      end
    end
  end

  // ==========================================================================
  // Core-side responses across core reset
  // ==========================================================================

  // A core-side access answers SLVERR from the first core reset stage until
  // the leaves release, and one accepted before the first stage asserted
  // completes (specification, section 3.2, and interface, section 3). The
  // first stage takes the port at the edge that samples it and the leaves
  // hold it four edges later, so an access accepted at core edge E must answer
  // SLVERR exactly when the port was sampled low at one of the edges E - 5 to
  // E - 1, and OKAY otherwise. Accesses at the first low sample, the edge
  // after it, and the fourth and fifth edges after the first high sample are
  // counted, since those four place the window. P is the first edge that
  // samples the port low and Q the first that samples it high again.
  localparam int CORE_HISTORY = 256;

  bit          core_port_low [CORE_HISTORY];
  bit          core_write_pending = 1'b0;
  longint      core_write_edge    = 0;
  logic [11:0] core_write_address = '0;
  bit          core_read_pending  = 1'b0;
  longint      core_read_edge     = 0;
  logic [11:0] core_read_address  = '0;
  int          core_edge_hits [4] = '{0, 0, 0, 0};

  function automatic bit core_side(input logic [11:0] address);
    return address inside {REG_STATUS, REG_STICKY, REG_COMMAND, REG_GAIN, REG_DELAY, REG_COEF_ACCESS, REG_SNAP_INDEX,
                           REG_SNAP_DATA0, REG_SNAP_DATA1}
           || (address >= REG_ERRORS_A && address <= REG_ERRORS_A + 12'd80)
           || (address >= REG_ERRORS_B && address <= REG_ERRORS_B + 12'd80);
  endfunction

  // The port is low from time zero until the first release.
  function automatic bit core_low_at(input longint edge_index);
    if (edge_index < 1) return 1'b1;
    return core_port_low[edge_index % CORE_HISTORY];
  endfunction

  // accept edge as P + n or Q + n of the nearest core reset edge before it
  function automatic string core_edge_name(input longint accept_edge);
    for (longint back = 0; back < 64; back++) begin
      if (core_low_at(accept_edge - back) && !core_low_at(accept_edge - back - 1)) return $sformatf("P + %0d", back);
      if (!core_low_at(accept_edge - back) && core_low_at(accept_edge - back - 1)) return $sformatf("Q + %0d", back);
    end
    return "clear of any core reset";
  endfunction

  function automatic void check_core_response(input string kind, input logic [11:0] address,
                                              input longint accept_edge, input logic [1:0] response);
    bit held;
    held = 1'b0;
    for (int back = 1; back <= 5; back++) held |= core_low_at(accept_edge - back);
    if (core_low_at(accept_edge) && !core_low_at(accept_edge - 1)) core_edge_hits[0]++;
    if (core_low_at(accept_edge - 1) && !core_low_at(accept_edge - 2)) core_edge_hits[1]++;
    if (core_low_at(accept_edge - 5) && !core_low_at(accept_edge - 4)) core_edge_hits[2]++;
    if (core_low_at(accept_edge - 6) && !core_low_at(accept_edge - 5)) core_edge_hits[3]++;
    if (held && response != 2'(SLVERR)) begin
      fail($sformatf("%s of 0x%03h accepted at core edge %0d (%s) answered %0d, SLVERR expected", kind, address,
                     accept_edge, core_edge_name(accept_edge), response));
    end else if (!held && response != 2'(OKAY)) begin
      fail($sformatf("%s of 0x%03h accepted at core edge %0d (%s) answered %0d, OKAY expected", kind, address,
                     accept_edge, core_edge_name(accept_edge), response));
    end
  endfunction

  // Handshakes and responses are taken just after the core edge ahead of the
  // cfg edge that takes them. Odd core edges are cfg edges.
  always @(posedge clk_core) begin : core_response_monitor
    core_port_low[core_cycle % CORE_HISTORY] = (rst_core_n === 1'b0);
    #(drive_ns);
    if (!clk_cfg) begin
      if (core_write_pending && s_axi_bvalid && s_axi_bready) begin
        check_core_response("write", core_write_address, core_write_edge, s_axi_bresp);
        core_write_pending = 1'b0;
      end
      if (core_read_pending && s_axi_rvalid && s_axi_rready) begin
        check_core_response("read", core_read_address, core_read_edge, s_axi_rresp);
        core_read_pending = 1'b0;
      end
      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
        core_write_pending = core_side(s_axi_awaddr);
        core_write_edge = core_cycle + 1;
        core_write_address = s_axi_awaddr;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        core_read_pending = core_side(s_axi_araddr);
        core_read_edge = core_cycle + 1;
        core_read_address = s_axi_araddr;
      end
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
  // Accesses and core reset at set edges
  // ==========================================================================

  // The handshake falls on core edge target, an odd edge at least two edges
  // ahead, with the channel idle. A response of -1 means that none came.
  task automatic read_at(input logic [11:0] address, input longint target, output int response,
                         output logic [31:0] data);
    int waited;
    response = -1;
    data = '0;
    while (core_cycle < target - 2) core_wait(1);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    core_wait(1);
    if (!s_axi_arready) fail($sformatf("bench timing: read of 0x%03h not accepted at core edge %0d", address, target));
    core_wait(1);
    s_axi_arvalid = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (!s_axi_rvalid && waited < 20);
    if (s_axi_rvalid) begin
      response = int'(s_axi_rresp);
      data = s_axi_rdata;
    end
    cfg_wait(1);
  endtask

  task automatic write_at(input logic [11:0] address, input logic [31:0] data, input longint target,
                          output int response);
    int waited;
    response = -1;
    while (core_cycle < target - 2) core_wait(1);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    core_wait(1);
    if (!(s_axi_awready && s_axi_wready)) begin
      fail($sformatf("bench timing: write to 0x%03h not accepted at core edge %0d", address, target));
    end
    core_wait(1);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (!s_axi_bvalid && waited < 20);
    if (s_axi_bvalid) response = int'(s_axi_bresp);
    cfg_wait(1);
  endtask

  // rst_core_n is first sampled low at core edge first_low and first
  // sampled high length edges later.
  task automatic core_reset_from(input longint first_low, input int length);
    while (core_cycle < first_low - 1) core_wait(1);
    rst_core_n = 1'b0;
    while (core_cycle < first_low + length - 1) core_wait(1);
    rst_core_n = 1'b1;
  endtask

  // ==========================================================================
  // Scheduled core reset and accesses
  // ==========================================================================

  // The reset, the GAIN reads and the STICKY writes each run in a process of
  // their own, so that all three can fall on set edges together. A fork here
  // does not compile once Verilator splits the large initial block, which
  // drops the fork's join variable. An edge of zero is skipped, and a
  // response of -1 means that none came.
  event        schedule_start;
  int          schedule_running = 0;
  longint      schedule_reset_first;
  longint      schedule_read_edge [2];
  longint      schedule_write_edge [2];
  int          schedule_read_response [2];
  logic [31:0] schedule_read_data [2];
  int          schedule_write_response [2];

  always @(schedule_start) begin : scheduled_reset
    core_reset_from(schedule_reset_first, CORE_RESET_MIN);
    schedule_running--;
  end

  always @(schedule_start) begin : scheduled_reads
    for (int i = 0; i < 2; i++) begin
      schedule_read_response[i] = -1;
      if (schedule_read_edge[i] > 0) begin
        read_at(REG_GAIN, schedule_read_edge[i], schedule_read_response[i], schedule_read_data[i]);
      end
    end
    schedule_running--;
  end

  always @(schedule_start) begin : scheduled_writes
    for (int i = 0; i < 2; i++) begin
      schedule_write_response[i] = -1;
      if (schedule_write_edge[i] > 0) begin
        write_at(REG_STICKY, 32'h0, schedule_write_edge[i], schedule_write_response[i]);
      end
    end
    schedule_running--;
  end

  task automatic run_schedule();
    schedule_running = 3;
    -> schedule_start;
    wait (schedule_running == 0);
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
  // Lane reset in traffic and core reset edges
  // ==========================================================================

  localparam int KEPT = 12;

  function automatic logic [11:0] kept_address(input int index);
    case (index)
      0:       return REG_CONTROL;
      1:       return REG_LMS_CFG;
      2:       return REG_NCO_FCW;
      3:       return REG_PATTERN_CFG;
      4:       return REG_PATTERN_FIXED;
      5:       return REG_SCRATCH;
      6:       return REG_COEF_DATA0;
      7:       return REG_COEF_DATA0 + 12'd4;
      8:       return REG_COEF_DATA0 + 12'd8;
      9:       return REG_COEF_DATA0 + 12'd12;
      10:      return REG_SNAP_DATA0;
      default: return REG_SNAP_DATA1;
    endcase
  endfunction

  int kept_checks = 0;

  // Every run ends with this, the lanes aligned. Lane A is reset in traffic.
  // Two core resets of the minimum length then start on a cfg edge and one
  // edge ahead of one, so that accesses fall on the first low sample, the
  // edge after it and the fourth and fifth edges after the release. The
  // register file and SNAP_DATA must come through both resets unchanged.
  task automatic reset_edges();
    logic [31:0] kept_before [KEPT];
    logic [31:0] kept_after [KEPT];
    logic [31:0] status;
    logic [31:0] gain;
    logic [63:0] snap_word;
    int reads;
    longint first;

    // lane reset in traffic
    if (east_iq_valid !== 1'b1) fail("east_iq_valid low ahead of the lane reset in traffic");
    lane_reset(0, FCLK_RESET_MIN);
    core_wait(20);
    wait_aligned("after lane A reset in traffic");

    // snapshot word and register file
    axi_write(REG_COMMAND, CMD_ARM);
    reads = 0;
    do begin
      axi_read(REG_STATUS, status);
      reads++;
    end while (!status[8] && reads < 60);
    if (!status[8]) fail($sformatf("snapshot not complete, STATUS 0x%08h", status));
    axi_write(REG_SNAP_INDEX, 32'd7);
    axi_write(REG_CONTROL, CTL_FREEZE);
    axi_write(REG_LMS_CFG, 32'($urandom) & 32'h001F1F0F | 32'h1);
    axi_write(REG_NCO_FCW, 32'($urandom) | 32'h1);
    axi_write(REG_PATTERN_CFG, 32'h21);
    axi_write(REG_PATTERN_FIXED, 32'($urandom) & 32'h000FFFFF | 32'h1);
    axi_write(REG_SCRATCH, 32'($urandom) | 32'h1);
    for (int i = 0; i < 4; i++) axi_write(REG_COEF_DATA0 + 12'(4 * i), 32'($urandom) | 32'h1);
    for (int i = 0; i < KEPT; i++) axi_read(kept_address(i), kept_before[i]);
    snap_word = {kept_before[11], kept_before[10]};
    if (snap_word == '0) fail("snapshot word 7 is zero, so SNAP_DATA proves nothing across the core resets");
    gain = 32'h00123456;
    axi_write(REG_GAIN, gain);

    // first low sample on a cfg edge
    cfg_wait(1);
    first = core_cycle + 4;
    schedule_reset_first = first;
    schedule_read_edge = '{first, first + CORE_RESET_MIN + 6};
    schedule_write_edge = '{first + 2, first + CORE_RESET_MIN + 4};
    run_schedule();
    if (schedule_read_response[0] == OKAY && schedule_read_data[0] !== gain) begin
      fail($sformatf("GAIN read at the first low sample of rst_core_n returned 0x%08h, loaded 0x%08h",
                     schedule_read_data[0], gain));
    end
    if (schedule_read_response[1] == OKAY && schedule_read_data[1] !== ACC_RESET) begin
      fail($sformatf("GAIN read 6 edges after the release of rst_core_n returned 0x%08h", schedule_read_data[1]));
    end
    note($sformatf("core reset from edge %0d: responses %0d, %0d, %0d and %0d at edges P, P + 2, Q + 4 and Q + 6",
                   first, schedule_read_response[0], schedule_write_response[0], schedule_write_response[1],
                   schedule_read_response[1]));

    // first low sample one edge ahead of a cfg edge
    cfg_wait(1);
    first = core_cycle + 4;
    schedule_reset_first = first - 1;
    schedule_read_edge = '{first, first + CORE_RESET_MIN + 4};
    schedule_write_edge = '{first + CORE_RESET_MIN + 2, 0};
    run_schedule();
    if (schedule_read_response[1] == OKAY && schedule_read_data[1] !== ACC_RESET) begin
      fail($sformatf("GAIN read 5 edges after the release of rst_core_n returned 0x%08h", schedule_read_data[1]));
    end
    note($sformatf("core reset from edge %0d: responses %0d, %0d and %0d at edges P + 1, Q + 3 and Q + 5",
                   first - 1, schedule_read_response[0], schedule_write_response[0], schedule_read_response[1]));

    // register file and SNAP_DATA kept
    for (int i = 0; i < KEPT; i++) begin
      axi_read(kept_address(i), kept_after[i]);
      if (i < 10 && kept_before[i] == '0) fail($sformatf("register 0x%03h reads zero before the core resets",
                                                        kept_address(i)));
      if (kept_after[i] !== kept_before[i]) begin
        fail($sformatf("register 0x%03h changed from 0x%08h to 0x%08h across two core resets", kept_address(i),
                       kept_before[i], kept_after[i]));
      end
      kept_checks++;
    end
    wait_aligned("after the core resets");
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
    reset_edges();
    core_wait(20);
    if (east_valid_windows == 0) begin
      fail("no core reset was followed to its edge 35, so east_iq_valid was not checked after reset");
    end
    note($sformatf("east_iq_valid checked after edges 1 to 35 of %0d core resets", east_valid_windows));
    if (lane_valid_live == 0) begin
      fail("no lane reset came with east_iq_valid high, so east_iq_valid was not checked after a lane reset");
    end
    note($sformatf("east_iq_valid checked after %0d lane resets, %0d of them in traffic", lane_valid_windows,
                   lane_valid_live));
    if (core_edge_hits[0] == 0 || core_edge_hits[1] == 0 || core_edge_hits[2] == 0 || core_edge_hits[3] == 0) begin
      fail($sformatf("core-side accesses at the edges that place SLVERR: %0d, %0d, %0d and %0d, each must be one or more",
                     core_edge_hits[0], core_edge_hits[1], core_edge_hits[2], core_edge_hits[3]));
    end
    note($sformatf("core-side accesses at P, P + 1, Q + 4 and Q + 5 of a core reset: %0d, %0d, %0d and %0d",
                   core_edge_hits[0], core_edge_hits[1], core_edge_hits[2], core_edge_hits[3]));
    if (kept_checks == 0) fail("no register was compared across a core reset");
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", error_count, test_name);
    end
    $finish;
  end

endmodule
