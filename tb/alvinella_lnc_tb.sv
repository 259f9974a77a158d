// ============================================================================
// alvinella_lnc_tb.sv
// Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module alvinella_lnc_tb;

  // ==========================================================================
  // Register map and codes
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

  localparam logic [31:0] CMD_SWAP    = 32'h1;
  localparam logic [31:0] CMD_ARM     = 32'h2;
  localparam logic [31:0] CMD_CLEAR_A = 32'h4;
  localparam logic [31:0] CMD_CLEAR_B = 32'h8;

  localparam logic [31:0] CTL_FREEZE     = 32'h1;
  localparam logic [31:0] CTL_NCO_STROBE = 32'h2;
  localparam logic [31:0] CTL_SWAP_AT    = 32'h4;
  localparam logic [31:0] CTL_SNAP_AT    = 32'h8;

  localparam int ST_LOCK_A   = 0;
  localparam int ST_LOCK_B   = 1;
  localparam int ST_ALIGNED  = 2;
  localparam int ST_ADAPTING = 3;
  localparam int ST_SET      = 4;
  localparam int ST_PENDING  = 5;
  localparam int ST_ARMED    = 6;
  localparam int ST_CAPTURE  = 7;
  localparam int ST_COMPLETE = 8;

  localparam int OKAY    = 0;
  localparam int SLVERR  = 2;
  localparam int DECERR  = 3;
  localparam int DROPPED = -1;
  localparam int ABORTED = -2;

  localparam logic [31:0] ID_VALUE      = 32'h414C4E43;
  localparam logic [31:0] LMS_CFG_RESET = 32'h000C0C04;
  localparam logic [31:0] ACC_RESET     = 32'h00400000;
  localparam logic [31:0] DELAY_MAX     = 32'h0087FFFF;

  localparam int CORE_RESET_MIN = 16;
  localparam int CFG_RESET_MIN  = 8;
  localparam int FCLK_RESET_MIN = 16;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  localparam int MAX_WORDS   = 1 << 18;
  localparam int MAX_OUTPUTS = 1 << 18;

  // lane stimulus kinds
  localparam int LANE_ZERO  = 0;
  localparam int LANE_FILE  = 1;
  localparam int LANE_RAMP  = 2;
  localparam int LANE_FIXED = 3;
  localparam int LANE_NOISE = 4;
  localparam int LANE_RANDOM = 5;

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


  // AXI inputs as the design sees them (see the copy process below)
  logic [11:0]  dut_s_axi_awaddr;
  logic         dut_s_axi_awvalid;
  logic [31:0]  dut_s_axi_wdata;
  logic [3:0]   dut_s_axi_wstrb;
  logic         dut_s_axi_wvalid;
  logic         dut_s_axi_bready;
  logic [11:0]  dut_s_axi_araddr;
  logic         dut_s_axi_arvalid;
  logic         dut_s_axi_rready;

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
    .s_axi_awaddr      (dut_s_axi_awaddr),
    .s_axi_awvalid     (dut_s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (dut_s_axi_wdata),
    .s_axi_wstrb       (dut_s_axi_wstrb),
    .s_axi_wvalid      (dut_s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (dut_s_axi_bready),
    .s_axi_araddr      (dut_s_axi_araddr),
    .s_axi_arvalid     (dut_s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (dut_s_axi_rready),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string  test_name = "registers";
  int     error_count = 0;
  int     error_limit = 40;
  int     seed = 1;
  real    watchdog_ns = 400000.0;

  real    period_ns = 0.8889;
  real    half_ns;
  real    cycle_ns;
  real    drive_ns = 0.1;
  real    core_sample_ns;
  real    cfg_pre_ns;
  real    phase_a_ns = 0.30;
  real    phase_b_ns = 0.55;
  bit     clocks_ready = 1'b0;

  longint core_cycle = 0;
  longint cfg_cycle = 0;

  // reset intervals, as edges that sample the port low
  longint core_low_start = 0;
  longint core_low_end = NEVER;
  longint cfg_low_start = 0;
  longint cfg_low_end = NEVER;
  longint cfg_reset_epoch = 0;

  // lane stimulus
  int          lane_kind [0:1];
  longint      lane_base [0:1];
  logic [9:0]  lane_xor [0:1];
  logic [19:0] lane_fixed [0:1];
  int          lane_dc [0:1];
  int          lane_shift [0:1];
  longint      lane_low_start [0:1];
  longint      lane_low_end [0:1];
  bit          fclk_run [0:1];
  longint      fclk_edge [0:1];
  int          fclk_burst [0:1];
  longint      fclk_extra [0:1];
  longint      inject_first [0:1];
  int          inject_count [0:1];
  int          inject_stride [0:1];
  logic [20:0] inject_mask [0:1];
  int          file_words = 0;

  // east inputs
  longint strobe_at = NEVER;
  bit     freeze_level = 1'b0;

  // case data
  logic [31:0]  params [0:15];
  logic [20:0]  lane_a_mem [0:MAX_WORDS-1];
  logic [20:0]  lane_b_mem [0:MAX_WORDS-1];
  logic [127:0] coef_even_mem [0:255];
  logic [127:0] coef_odd_mem [0:255];
  logic [31:0]  expected_mem [0:MAX_OUTPUTS-1];
  logic [31:0]  observed [0:MAX_OUTPUTS-1];
  logic [63:0]  snap_table [0:2*MAX_WORDS-1];

  // output capture
  bit     capture_on = 1'b0;
  int     capture_count = 0;
  int     capture_max = 0;
  longint capture_first_cycle = -1;
  longint freeze_at_output = -1;
  bit     valid_q = 1'b0;
  longint valid_rises = 0;
  longint valid_rise_cycle = -1;
  longint valid_falls = 0;
  longint valid_total = 0;

  // AXI master state
  bit     wr_busy = 1'b0;
  bit     rd_busy = 1'b0;
  int     bready_delay = 0;
  int     rready_delay = 0;
  longint last_wr_raise = 0;
  longint last_wr_edge = 0;
  longint last_rd_edge = 0;
  int     write_accept_wait = 0;
  int          wr_request = 0;
  int          wr_done = 0;
  logic [11:0] wr_request_address = '0;
  logic [31:0] wr_request_data = '0;
  int          wr_reply_result = 0;
  longint      wr_reply_edge = 0;
  int          rd_request = 0;
  int          rd_done = 0;
  logic [11:0] rd_request_address = '0;
  int          rd_reply_result = 0;
  logic [31:0] rd_reply_data = '0;
  longint      rd_reply_edge = 0;

  // AXI monitor state
  bit     axi_monitor_on = 1'b0;
  bit     wr_pending = 1'b0;
  longint wr_pending_edge = 0;
  bit     wr_pending_reset = 1'b0;
  bit     wr_open = 1'b0;
  bit     rd_pending = 1'b0;
  longint rd_pending_edge = 0;
  bit     rd_pending_reset = 1'b0;
  bit     rd_open = 1'b0;
  int     cfg_low_run = 0;
  int     cfg_quiet = 0;
  logic   bvalid_q = 1'b0;
  logic   bready_q = 1'b0;
  logic [1:0]  bresp_q = '0;
  logic   rvalid_q = 1'b0;
  logic   rready_q = 1'b0;
  logic [1:0]  rresp_q = '0;
  logic [31:0] rdata_q = '0;
  longint responses_checked = 0;

  // background traffic
  bit          traffic_on = 1'b0;
  bit          traffic_pause = 1'b0;
  bit          traffic_idle = 1'b1;
  logic [31:0] scratch_model = '0;
  logic [31:0] gain_allowed [0:1];
  longint      traffic_accesses = 0;
  longint      traffic_slverr = 0;

  // design parameters read from PARAMS
  int n_taps = 8;
  int coef_width = 16;
  int coef_frac = 14;

  // readback buffers
  int          counter_value [0:1][0:20];
  logic [63:0] snap_word [0:511];
  bit          snap_read_ok [0:511];

  // ==========================================================================
  // Reporting
  // ==========================================================================


  function automatic void fail(input string message);
    error_count++;
    if (error_count > error_limit) return;
    $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
    if (error_count == error_limit) begin
      $display("FIGURE cycles %0d", core_cycle);
      $display("BENCH FAIL too many errors in %s", test_name);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("NOTE %0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_cfg toggles on every clk_core rising edge, so its rising edges are
  // exactly aligned with every second clk_core edge (cfg edge m = core edge
  // 2m - 1).
  initial begin : core_clock
    wait (clocks_ready);
    forever begin
      #(half_ns);
      core_cycle++;
      if (!clk_cfg) begin
        cfg_cycle++;
      end
      clk_cfg = !clk_cfg;
      clk_core = 1'b1;
      #(half_ns);
      clk_core = 1'b0;
    end
  end

  // Forwarded clocks run at the core period with a fixed phase, so rising
  // edge k of either lane follows core edge k. Data and reset change on the
  // falling edge, centered between rising edges. A burst cycle adds a second
  // edge in the low half, which moves the lane's stream one word ahead.
  initial begin : lane_a_clock
    wait (clocks_ready);
    @(posedge clk_core);
    #(phase_a_ns);
    forever begin
      fclk_edge[0] = core_cycle;
      if (fclk_run[0]) begin
        fclk_a = 1'b1;
      end
      if (fclk_burst[0] > 0) begin
        fclk_burst[0]--;
        #(half_ns / 2.0);
        fclk_a = 1'b0;
        fclk_extra[0]++;
        {adc_a_frame, adc_a_data} = lane_word(0, fclk_edge[0] + fclk_extra[0]);
        #(half_ns / 2.0);
        fclk_a = 1'b1;
        #(half_ns / 2.0);
        fclk_a = 1'b0;
        {adc_a_frame, adc_a_data} = lane_word(0, fclk_edge[0] + 1 + fclk_extra[0]);
        rst_fclk_a_n = lane_reset_n(0, fclk_edge[0] + 1);
        #(half_ns / 2.0);
      end else begin
        #(half_ns);
        fclk_a = 1'b0;
        {adc_a_frame, adc_a_data} = lane_word(0, fclk_edge[0] + 1 + fclk_extra[0]);
        rst_fclk_a_n = lane_reset_n(0, fclk_edge[0] + 1);
        #(half_ns);
      end
    end
  end

  initial begin : lane_b_clock
    wait (clocks_ready);
    @(posedge clk_core);
    #(phase_b_ns);
    forever begin
      fclk_edge[1] = core_cycle;
      if (fclk_run[1]) begin
        fclk_b = 1'b1;
      end
      if (fclk_burst[1] > 0) begin
        fclk_burst[1]--;
        #(half_ns / 2.0);
        fclk_b = 1'b0;
        fclk_extra[1]++;
        {adc_b_frame, adc_b_data} = lane_word(1, fclk_edge[1] + fclk_extra[1]);
        #(half_ns / 2.0);
        fclk_b = 1'b1;
        #(half_ns / 2.0);
        fclk_b = 1'b0;
        {adc_b_frame, adc_b_data} = lane_word(1, fclk_edge[1] + 1 + fclk_extra[1]);
        rst_fclk_b_n = lane_reset_n(1, fclk_edge[1] + 1);
        #(half_ns / 2.0);
      end else begin
        #(half_ns);
        fclk_b = 1'b0;
        {adc_b_frame, adc_b_data} = lane_word(1, fclk_edge[1] + 1 + fclk_extra[1]);
        rst_fclk_b_n = lane_reset_n(1, fclk_edge[1] + 1);
        #(half_ns);
      end
    end
  end

  // core-side inputs, set for the next core edge
  always @(posedge clk_core) begin : core_inputs
    longint next_edge;
    #(drive_ns);
    next_edge = core_cycle + 1;
    rst_core_n = !(next_edge >= core_low_start && next_edge < core_low_end);
    east_frame_strobe = (next_edge == strobe_at);
    east_lms_freeze = freeze_level;
  end

  // cfg reset, set for the next cfg edge
  always @(posedge clk_cfg) begin : cfg_inputs
    #(drive_ns);
    rst_cfg_n = !cfg_low_at(cfg_cycle + 1);
    if (!rst_cfg_n) begin
      cfg_reset_epoch++;
    end
  end

  initial begin : watchdog
    wait (clocks_ready);
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
        $display("FIGURE cycles %0d", core_cycle);
        $display("BENCH FAIL watchdog in %s", test_name);
        $finish;
      end
    end
  end

  // ==========================================================================
  // Lane stimulus
  // ==========================================================================


  function automatic logic [31:0] mix32(input longint value, input int salt);
    logic [31:0] x;
    x = 32'(value) * 32'h9E3779B1;
    x = x ^ (32'(salt) * 32'h85EBCA6B);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x;
  endfunction

  function automatic logic frame_marker(input longint word_index);
    longint position;
    position = ((word_index % 8) + 8) % 8;
    return (position < 4);
  endfunction

  // sample n of a lane's stream, n = 2 x word + (0 even, 1 odd)
  function automatic logic [9:0] lane_sample(input int lane, input longint n);
    longint word_index;
    logic [20:0] word;
    int value;
    word_index = n >>> 1;
    case (lane_kind[lane])
      LANE_FILE: begin
        if (word_index >= 0 && word_index < file_words) begin
          word = (lane == 0) ? lane_a_mem[word_index] : lane_b_mem[word_index];
        end else begin
          word = '0;
        end
        return n[0] ? word[19:10] : word[9:0];
      end
      LANE_RAMP: begin
        return 10'(n) ^ lane_xor[lane];
      end
      LANE_FIXED: begin
        return n[0] ? lane_fixed[lane][19:10] : lane_fixed[lane][9:0];
      end
      LANE_NOISE: begin
        value = lane_dc[0] + int'(mix32(n, seed) & 32'h3F) - 32;
        return 10'(value >>> lane_shift[lane]);
      end
      LANE_RANDOM: begin
        return 10'(mix32(n, seed + 7 * lane + 1));
      end
      default: begin
        return 10'd0;
      end
    endcase
  endfunction

  function automatic logic [20:0] lane_word(input int lane, input longint fclk_index);
    longint j;
    logic [20:0] word;
    j = fclk_index - lane_base[lane];
    if (lane_kind[lane] == LANE_FILE && j >= 0 && j < file_words) begin
      word = (lane == 0) ? lane_a_mem[j] : lane_b_mem[j];
    end else if (lane_kind[lane] == LANE_FILE) begin
      word = {frame_marker(j), 20'd0};
    end else begin
      word = {frame_marker(j), lane_sample(lane, 2 * j + 1), lane_sample(lane, 2 * j)};
    end
    if (inject_count[lane] > 0 && j >= inject_first[lane]) begin
      if ((j - inject_first[lane]) % inject_stride[lane] == 0
          && (j - inject_first[lane]) / inject_stride[lane] < inject_count[lane]) begin
        word = word ^ inject_mask[lane];
      end
    end
    return word;
  endfunction

  function automatic logic lane_reset_n(input int lane, input longint fclk_index);
    return !(fclk_index >= lane_low_start[lane] && fclk_index < lane_low_end[lane]);
  endfunction

  function automatic bit cfg_low_at(input longint cfg_edge);
    return (cfg_edge >= cfg_low_start && cfg_edge < cfg_low_end);
  endfunction

  // ==========================================================================
  // AXI protocol monitor
  // ==========================================================================

  // Samples just before every cfg edge, so the values seen are those that
  // the edge about to come will take.
  always @(posedge clk_cfg) begin : axi_monitor
    longint m;
    bit write_hs;
    bit read_hs;
    #(2.0 * cycle_ns - 0.05);
    m = cfg_cycle + 1;
    if (!rst_cfg_n) begin
      cfg_low_run++;
      cfg_quiet = 0;
    end else begin
      cfg_low_run = 0;
      cfg_quiet++;
    end
    if (axi_monitor_on) begin
      write_hs = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
      read_hs = s_axi_arvalid && s_axi_arready;

      // ready rules
      assert (s_axi_awready === s_axi_wready)
        else fail($sformatf("AWREADY %b and WREADY %b differ before cfg edge %0d", s_axi_awready, s_axi_wready, m));
      // The master drops VALID without a handshake only once a cfg reset
      // has been sampled, so ready is not judged for a few cycles after.
      if (cfg_quiet >= 4) begin
        assert (!s_axi_awready || (s_axi_awvalid && s_axi_wvalid))
          else fail($sformatf("AWREADY high without AWVALID and WVALID before cfg edge %0d", m));
        assert (!s_axi_arready || s_axi_arvalid)
          else fail($sformatf("ARREADY high without ARVALID before cfg edge %0d", m));
      end
      assert (cfg_low_run < 4 || !(s_axi_awready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        else fail($sformatf("AXI handshake or response while cfg reset held, cfg edge %0d", m));
      if (rst_cfg_n === 1'b0) begin
        if (wr_pending) wr_pending_reset = 1'b1;
        if (rd_pending) rd_pending_reset = 1'b1;
      end

      // write response exactly 4 cfg cycles after the accepting edge
      if (s_axi_bvalid && !bvalid_q) begin
        assert (wr_pending && m == wr_pending_edge + 5)
          else fail($sformatf("BVALID rose after cfg edge %0d, write accepted at edge %0d (pending %b)",
                              m - 1, wr_pending_edge, wr_pending));
      end
      if (wr_pending && m == wr_pending_edge + 5) begin
        if (s_axi_bvalid) begin
          responses_checked++;
        end else if (!wr_pending_reset) begin
          fail($sformatf("no BVALID 4 cfg cycles after write accepted at cfg edge %0d", wr_pending_edge));
        end
        wr_pending = 1'b0;
      end
      if (bvalid_q && !bready_q && !wr_pending_reset) begin
        assert (s_axi_bvalid && s_axi_bresp == bresp_q)
          else fail($sformatf("BVALID or BRESP changed before BREADY, cfg edge %0d", m));
      end
      if (s_axi_bvalid && s_axi_bready) begin
        wr_open = 1'b0;
      end
      if (s_axi_bvalid) begin
        assert (s_axi_bresp != 2'd1)
          else fail("BRESP EXOKAY");
      end

      // read response alike
      if (s_axi_rvalid && !rvalid_q) begin
        assert (rd_pending && m == rd_pending_edge + 5)
          else fail($sformatf("RVALID rose after cfg edge %0d, read accepted at edge %0d (pending %b)",
                              m - 1, rd_pending_edge, rd_pending));
      end
      if (rd_pending && m == rd_pending_edge + 5) begin
        if (s_axi_rvalid) begin
          responses_checked++;
        end else if (!rd_pending_reset) begin
          fail($sformatf("no RVALID 4 cfg cycles after read accepted at cfg edge %0d", rd_pending_edge));
        end
        rd_pending = 1'b0;
      end
      if (rvalid_q && !rready_q && !rd_pending_reset) begin
        assert (s_axi_rvalid && s_axi_rresp == rresp_q && s_axi_rdata == rdata_q)
          else fail($sformatf("RVALID, RRESP or RDATA changed before RREADY, cfg edge %0d", m));
      end
      if (s_axi_rvalid && s_axi_rready) begin
        rd_open = 1'b0;
      end
      if (s_axi_rvalid) begin
        assert (s_axi_rresp != 2'd1)
          else fail("RRESP EXOKAY");
      end

      // one access of each kind at a time
      if (write_hs) begin
        assert (!wr_open)
          else fail($sformatf("write accepted at cfg edge %0d before the previous response was taken", m));
        wr_pending = 1'b1;
        wr_pending_edge = m;
        wr_pending_reset = 1'b0;
        wr_open = 1'b1;
      end
      if (read_hs) begin
        assert (!rd_open)
          else fail($sformatf("read accepted at cfg edge %0d before the previous response was taken", m));
        rd_pending = 1'b1;
        rd_pending_edge = m;
        rd_pending_reset = 1'b0;
        rd_open = 1'b1;
      end
      if (cfg_low_run >= 4) begin
        wr_open = 1'b0;
        rd_open = 1'b0;
      end
    end
    bvalid_q = s_axi_bvalid;
    bready_q = s_axi_bready;
    bresp_q = s_axi_bresp;
    rvalid_q = s_axi_rvalid;
    rready_q = s_axi_rready;
    rresp_q = s_axi_rresp;
    rdata_q = s_axi_rdata;
  end

  // ==========================================================================
  // AXI inputs as the design sees them
  // ==========================================================================

  // A write made inside a class method does not wake the design's
  // combinational logic in this simulator, so the sequences drive these
  // copies through a module process. They are taken just after each drive point and just
  // before each sampling point of a core cycle.

  task automatic copy_axi_inputs();
    dut_s_axi_awaddr = s_axi_awaddr;
    dut_s_axi_awvalid = s_axi_awvalid;
    dut_s_axi_wdata = s_axi_wdata;
    dut_s_axi_wstrb = s_axi_wstrb;
    dut_s_axi_wvalid = s_axi_wvalid;
    dut_s_axi_bready = s_axi_bready;
    dut_s_axi_araddr = s_axi_araddr;
    dut_s_axi_arvalid = s_axi_arvalid;
    dut_s_axi_rready = s_axi_rready;
  endtask

  initial begin
    copy_axi_inputs();
  end

  always @(posedge clk_core) begin : axi_input_copy
    #(drive_ns + 0.001);
    copy_axi_inputs();
    #(cycle_ns - 2.0 * drive_ns - 0.05);
    copy_axi_inputs();
  end

  // ==========================================================================
  // East output after core reset
  // ==========================================================================

  // Every datapath register is cleared by the core reset and only zeros
  // enter while the lanes are not aligned, so east_iq must read zero from
  // eight core edges into a core reset until the next valid output.
  int east_reset_edges = 0;
  bit east_quiet       = 1'b0;

  always @(posedge clk_core) begin : east_reset_monitor
    #(core_sample_ns);
    if (rst_core_n === 1'b0) begin
      east_reset_edges++;
      if (east_reset_edges >= 8) begin
        east_quiet = 1'b1;
      end
    end else begin
      east_reset_edges = 0;
    end
    if (east_iq_valid === 1'b1) begin
      east_quiet = 1'b0;
    end else if (east_quiet && east_iq !== 32'h0) begin
      fail($sformatf("east_iq 0x%08h before the first valid output after core reset", east_iq));
      east_quiet = 1'b0;
    end
  end

  // A pair enters the alignment output register at edge 17 of a core reset
  // at the earliest and reaches east_iq 19 cycles later, so east_iq_valid
  // must be low after edges 1 to 35 of a reset of the minimum length, and
  // for as many edges more as the reset is longer. Edge 1 is the fifth edge
  // after the first that samples rst_core_n low.
  longint east_valid_from    = NEVER;
  longint east_valid_until   = -1;
  int     east_valid_windows = 0;

  always @(posedge clk_core) begin : east_valid_monitor
    bit port_low;
    port_low = (rst_core_n === 1'b0);
    #(core_sample_ns);
    if (port_low) begin
      if (core_cycle > east_valid_until) begin
        east_valid_from = core_cycle + 5;
      end
      east_valid_until = core_cycle + 24;
    end
    if (core_cycle >= east_valid_from && core_cycle <= east_valid_until) begin
      if (east_iq_valid !== 1'b0) begin
        fail($sformatf("east_iq_valid %b after edge %0d of a core reset", east_iq_valid,
                       core_cycle - east_valid_from + 1));
      end
      if (core_cycle == east_valid_until) begin
        east_valid_windows++;
      end
    end
  end

  // ==========================================================================
  // East port monitor
  // ==========================================================================

  always @(posedge clk_core) begin : east_monitor
    #(core_sample_ns);
    if (east_iq_valid === 1'b1) begin
      valid_total++;
      if (!valid_q) begin
        valid_rises++;
        valid_rise_cycle = core_cycle;
      end
      if (capture_on && capture_count < capture_max) begin
        if (capture_count == 0) begin
          capture_first_cycle = core_cycle;
        end
        observed[capture_count] = east_iq;
        if (freeze_at_output >= 0 && capture_count == freeze_at_output) begin
          freeze_level = 1'b1;
          east_lms_freeze = 1'b1;
        end
        capture_count++;
      end
    end else if (valid_q) begin
      valid_falls++;
    end
    valid_q = (east_iq_valid === 1'b1);
  end

  // ==========================================================================
  // Bench sequences
  // ==========================================================================

  // Every sequence is a static method of one class. Verilator inlines each
  // call of a module task, so with plain tasks the compiled bench grew to
  // tens of megabytes and took half an hour to build.
  class Bench;

    // ==========================================================================
    // Reporting
    // ==========================================================================

    static task automatic finish_run();
      if (responses_checked == 0) begin
        fail("the AXI monitor checked no response latency");
      end
      note($sformatf("%0d AXI responses came exactly 4 cfg cycles after their handshake", responses_checked));
      if (east_valid_windows == 0) begin
        fail("no core reset was followed to its edge 35, so east_iq_valid was not checked after reset");
      end
      $display("FIGURE cycles %0d", core_cycle);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors in %s", error_count, test_name);
      end
      $finish;
    endtask

    // ==========================================================================
    // Lane stimulus
    // ==========================================================================

    // Restart both lanes with a reset of low_edges fclk edges. Word 0 of lane A
    // arrives at the first edge after release and lane B runs offset words later.
    static task automatic lanes_restart(input int kind_a, input int kind_b, input int offset, input int low_edges);
      longint start;
      longint release_edge;
      start = core_cycle + 2;
      release_edge = start + low_edges;
      lane_kind[0] = kind_a;
      lane_kind[1] = kind_b;
      lane_low_start[0] = start;
      lane_low_end[0] = release_edge;
      lane_low_start[1] = start;
      lane_low_end[1] = release_edge;
      lane_base[0] = release_edge;
      lane_base[1] = release_edge + offset;
    endtask

    // reset of one lane, which then runs offset words after lane A's numbering
    static task automatic lane_reset(input int lane, input int low_edges, input longint new_base);
      lane_low_start[lane] = core_cycle + 2;
      lane_low_end[lane] = core_cycle + 2 + low_edges;
      lane_base[lane] = new_base;
    endtask

    static task automatic inject(input int lane, input longint first_word, input int count, input int stride,
                          input logic [20:0] mask);
                            inject_first[lane] = first_word;
      inject_stride[lane] = stride;
      inject_mask[lane] = mask;
      inject_count[lane] = count;
    endtask

    // word index that lane A presents at a core cycle in the future
    static function automatic longint lane_a_word_at(input longint cycle);
      return cycle - lane_base[0] + fclk_extra[0];
    endfunction

    // ==========================================================================
    // Cycle helpers
    // ==========================================================================

    static task automatic core_wait(input int cycles);
      repeat (cycles) @(posedge clk_core);
      #(drive_ns);
    endtask

    static task automatic cfg_wait(input int cycles);
      repeat (cycles) @(posedge clk_cfg);
      #(drive_ns);
    endtask

    static task automatic core_reset_pulse(input longint start_edge, input int length);
      core_low_start = start_edge;
      core_low_end = start_edge + length;
    endtask

    static task automatic cfg_reset_pulse(input longint start_edge, input int length);
      cfg_low_start = start_edge;
      cfg_low_end = start_edge + length;
    endtask

    // the first cfg drive point whose next edge samples rst_core_n high
    static task automatic wait_core_reset_end();
      while (2 * cfg_cycle - 1 < core_low_end - 1) begin
        cfg_wait(1);
      end
    endtask

    static task automatic wait_cfg_reset_end();
      while (cfg_cycle < cfg_low_end - 1) begin
        cfg_wait(1);
      end
    endtask

    static function automatic bit cfg_reset_near(input longint edge_index);
      return (cfg_low_end > edge_index - 4) && (cfg_low_start <= edge_index + 6);
    endfunction

    // Outcome class of a core-side access accepted at cfg edge hs_edge:
    // 0 must answer OKAY, 1 must answer SLVERR, 2 either.
    static function automatic int core_class(input longint hs_edge);
      longint edge_core;
      edge_core = 2 * hs_edge - 1;
      if (edge_core >= core_low_start + 2 && edge_core <= core_low_end - 1) begin
        return 1;
      end
      if (edge_core <= core_low_start - 1 || edge_core >= core_low_end + 12) begin
        return 0;
      end
      return 2;
    endfunction

    // ==========================================================================
    // AXI4-Lite master
    // ==========================================================================

    static task automatic write_server_access(input logic [11:0] address, input logic [31:0] data,
                                       output int result, output longint hs_edge);
                                 bit accepted;
      bit taken;
      int waited;
      int seen;
      result = DROPPED;
      hs_edge = -1;
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      last_wr_raise = cfg_cycle;
      accepted = 1'b0;
      waited = 0;
      while (!accepted) begin
        if (cfg_low_at(cfg_cycle) && cfg_low_at(cfg_cycle + 1)) begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          result = ABORTED;
          cfg_wait(1);
          return;
        end
        #(cfg_pre_ns);
        accepted = s_axi_awready && s_axi_wready;
        cfg_wait(1);
        waited++;
        if (waited > 400) begin
          fail($sformatf("write to 0x%03h never accepted", address));
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          return;
        end
      end
      hs_edge = cfg_cycle;
      last_wr_edge = cfg_cycle;
      write_accept_wait = waited - 1;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = (bready_delay == 0);
      taken = 1'b0;
      seen = 0;
      for (int t = 0; t < 16 + bready_delay && !taken; t++) begin
        #(cfg_pre_ns);
        if (s_axi_bvalid && s_axi_bready) begin
          taken = 1'b1;
          result = int'(s_axi_bresp);
        end else if (s_axi_bvalid) begin
          seen++;
        end
        cfg_wait(1);
        if (seen >= bready_delay) begin
          s_axi_bready = 1'b1;
        end
      end
      s_axi_bready = 1'b1;
    endtask

    static task automatic read_server_access(input logic [11:0] address, output int result, output logic [31:0] data,
                                      output longint hs_edge);
                                bit accepted;
      bit taken;
      int waited;
      int seen;
      result = DROPPED;
      data = '0;
      hs_edge = -1;
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
      accepted = 1'b0;
      waited = 0;
      while (!accepted) begin
        if (cfg_low_at(cfg_cycle) && cfg_low_at(cfg_cycle + 1)) begin
          s_axi_arvalid = 1'b0;
          result = ABORTED;
          cfg_wait(1);
          return;
        end
        #(cfg_pre_ns);
        accepted = s_axi_arready;
        cfg_wait(1);
        waited++;
        if (waited > 400) begin
          fail($sformatf("read of 0x%03h never accepted", address));
          s_axi_arvalid = 1'b0;
          return;
        end
      end
      hs_edge = cfg_cycle;
      last_rd_edge = cfg_cycle;
      s_axi_arvalid = 1'b0;
      s_axi_rready = (rready_delay == 0);
      taken = 1'b0;
      seen = 0;
      for (int t = 0; t < 16 + rready_delay && !taken; t++) begin
        #(cfg_pre_ns);
        if (s_axi_rvalid && s_axi_rready) begin
          taken = 1'b1;
          result = int'(s_axi_rresp);
          data = s_axi_rdata;
        end else if (s_axi_rvalid) begin
          seen++;
        end
        cfg_wait(1);
        if (seen >= rready_delay) begin
          s_axi_rready = 1'b1;
        end
      end
      s_axi_rready = 1'b1;
    endtask

    // Called and returning at a cfg drive point. Result is the response code,
    // DROPPED when no response came (allowed only around a cfg reset), or
    // ABORTED when a cfg reset came before the handshake.
    static task automatic axi_write_h(input logic [11:0] address, input logic [31:0] data,
                               output int result, output longint hs_edge);
      while (wr_busy) begin
        cfg_wait(1);
      end
      wr_busy = 1'b1;
      wr_request_address = address;
      wr_request_data = data;
      wr_request++;
      wait (wr_done == wr_request);
      result = wr_reply_result;
      hs_edge = wr_reply_edge;
      wr_busy = 1'b0;
    endtask

    static task automatic axi_read_h(input logic [11:0] address, output int result, output logic [31:0] data,
                              output longint hs_edge);
      while (rd_busy) begin
        cfg_wait(1);
      end
      rd_busy = 1'b1;
      rd_request_address = address;
      rd_request++;
      wait (rd_done == rd_request);
      result = rd_reply_result;
      data = rd_reply_data;
      hs_edge = rd_reply_edge;
      rd_busy = 1'b0;
    endtask

    static function automatic string resp_name(input int result);
      case (result)
        OKAY:    return "OKAY";
        1:       return "EXOKAY";
        SLVERR:  return "SLVERR";
        DECERR:  return "DECERR";
        DROPPED: return "no response";
        ABORTED: return "aborted";
        default: return "?";
      endcase
    endfunction

    static task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output int result);
      longint hs_edge;
      axi_write_h(address, data, result, hs_edge);
    endtask

    static task automatic axi_read(input logic [11:0] address, output int result, output logic [31:0] data);
      longint hs_edge;
      axi_read_h(address, result, data, hs_edge);
    endtask

    static task automatic wr_expect(input logic [11:0] address, input logic [31:0] data, input int expected);
      int result;
      axi_write(address, data, result);
      if (result != expected) begin
        fail($sformatf("write 0x%08h to 0x%03h answered %s, expected %s", data, address,
                       resp_name(result), resp_name(expected)));
      end
    endtask

    static task automatic wr(input logic [11:0] address, input logic [31:0] data);
      wr_expect(address, data, OKAY);
    endtask

    static task automatic rd(input logic [11:0] address, output logic [31:0] data);
      int result;
      axi_read(address, result, data);
      if (result != OKAY) begin
        fail($sformatf("read of 0x%03h answered %s, expected OKAY", address, resp_name(result)));
      end
    endtask

    static task automatic rd_expect(input logic [11:0] address, input int expected);
      int result;
      logic [31:0] data;
      axi_read(address, result, data);
      if (result != expected) begin
        fail($sformatf("read of 0x%03h answered %s, expected %s", address, resp_name(result),
                       resp_name(expected)));
      end
    endtask

    static task automatic rd_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
                              int result;
      logic [31:0] data;
      axi_read(address, result, data);
      if (result != OKAY) begin
        fail($sformatf("%s: read of 0x%03h answered %s", what, address, resp_name(result)));
      end else if ((data & mask) !== (expected & mask)) begin
        fail($sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data,
                       expected, mask));
      end
    endtask

    static task automatic read_status(output logic [31:0] status);
      rd(REG_STATUS, status);
    endtask

    // poll STATUS until (STATUS & mask) == value
    static task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int max_reads,
                               input string what);
                                 logic [31:0] status;
      int result;
      for (int i = 0; i < max_reads; i++) begin
        axi_read(REG_STATUS, result, status);
        if (result == OKAY && (status & mask) == value) begin
          return;
        end
      end
      fail($sformatf("%s: STATUS 0x%08h never matched 0x%03h under mask 0x%03h", what, status, value, mask));
    endtask

    static task automatic read_params();
      logic [31:0] value;
      rd(REG_PARAMS, value);
      n_taps = int'(value[7:0]);
      coef_width = int'(value[15:8]);
      if (n_taps < 6 || n_taps > 10) begin
        fail($sformatf("PARAMS 0x%08h: N_TAPS %0d outside 6 to 10", value, n_taps));
        n_taps = 8;
      end
      if (coef_width != ((128 / n_taps) > 16 ? 16 : (128 / n_taps)) || value[31:16] != 0) begin
        fail($sformatf("PARAMS 0x%08h: CW does not match N_TAPS %0d", value, n_taps));
      end
      coef_width = (128 / n_taps) > 16 ? 16 : (128 / n_taps);
      coef_frac = coef_width - 2;
    endtask

    // ==========================================================================
    // Common sequences
    // ==========================================================================

    // Every reset held from time zero, then core and cfg released together
    // while both lanes stay in reset.
    static task automatic power_up();
      core_low_start = 0;
      core_low_end = NEVER;
      cfg_low_start = 0;
      cfg_low_end = NEVER;
      for (int lane = 0; lane < 2; lane++) begin
        lane_low_start[lane] = 0;
        lane_low_end[lane] = NEVER;
      end
      wait (clocks_ready);
      cfg_wait(24);
      axi_monitor_on = 1'b1;
      core_low_end = 2 * (cfg_cycle + 2) - 1;
      cfg_low_end = cfg_cycle + 2;
      cfg_wait(10);
      read_params();
    endtask

    static task automatic status_fields(input logic [31:0] status, output string text);
      text = $sformatf("lockA %0d lockB %0d aligned %0d adapting %0d set %0d pending %0d armed %0d capturing %0d complete %0d skew %0d",
                       status[0], status[1], status[2], status[3], status[4], status[5], status[6], status[7],
                       status[8], status[11:9]);
    endtask

    static task automatic wait_aligned(input string what);
      wait_status(32'h7, 32'h7, 60, what);
    endtask

    // ------------------------------------------------------------------ coefficients

    static function automatic logic [31:0] coef_access_word(input int set, input int lane, input int phase, input bit read);
      return {15'd0, read, 6'd0, 1'(lane), 1'(set), 8'(phase)};
    endfunction

    static task automatic staging_write(input logic [127:0] word);
      for (int i = 0; i < 4; i++) begin
        wr(REG_COEF_DATA0 + 12'(4 * i), word[32 * i +: 32]);
      end
    endtask

    static task automatic staging_read(output logic [127:0] word);
      logic [31:0] value;
      for (int i = 0; i < 4; i++) begin
        rd(REG_COEF_DATA0 + 12'(4 * i), value);
        word[32 * i +: 32] = value;
      end
    endtask

    static task automatic coef_write(input int set, input int lane, input int phase, input logic [127:0] word,
                              input int expected);
                                staging_write(word);
      wr_expect(REG_COEF_ACCESS, coef_access_word(set, lane, phase, 1'b0), expected);
    endtask

    static task automatic coef_read(input int set, input int lane, input int phase, output logic [127:0] word);
      wr(REG_COEF_ACCESS, coef_access_word(set, lane, phase, 1'b1));
      staging_read(word);
    endtask

    static task automatic coef_check(input int set, input int lane, input int phase, input logic [127:0] expected,
                              input string what);
                                logic [127:0] word;
      coef_read(set, lane, phase, word);
      if (word !== expected) begin
        fail($sformatf("%s: set %0d lane %0d phase %0d read 0x%032h, expected 0x%032h", what, set, lane, phase,
                       word, expected));
      end
    endtask

    static task automatic coef_load_files(input int set);
      for (int phase = 0; phase < 256; phase++) begin
        coef_write(set, 0, phase, coef_even_mem[phase], OKAY);
        coef_write(set, 1, phase, coef_odd_mem[phase], OKAY);
      end
      coef_check(set, 0, 0, coef_even_mem[0], "coefficient load");
      coef_check(set, 1, 131, coef_odd_mem[131], "coefficient load");
      coef_check(set, 0, 255, coef_even_mem[255], "coefficient load");
    endtask

    // the same word in every phase of both lanes of a set
    static task automatic coef_load_uniform(input int set, input logic [127:0] word);
      staging_write(word);
      for (int phase = 0; phase < 256; phase++) begin
        wr(REG_COEF_ACCESS, coef_access_word(set, 0, phase, 1'b0));
        wr(REG_COEF_ACCESS, coef_access_word(set, 1, phase, 1'b0));
      end
      coef_check(set, 1, 77, word, "uniform coefficient load");
    endtask

    // A single tap at floor((N_TAPS - 1) / 2) delays by that many samples, so
    // with DELAY at its reset value B' equals Bg of the same sample index.
    static function automatic logic [127:0] center_tap_word(input int value);
      logic [127:0] word;
      int center;
      word = '0;
      center = (n_taps - 1) / 2;
      for (int b = 0; b < coef_width; b++) begin
        word[coef_width * center + b] = value[b];
      end
      return word;
    endfunction

    // Odd taps whose alternating sum is 0.5, or -0.5 when negated
    static function automatic logic [127:0] rounding_word(input bit negated);
      logic [127:0] word;
      int value;
      int rest;
      word = '0;
      rest = 0;
      for (int j = 1; j < n_taps; j++) begin
        value = 2 * (j / 2) + 1;
        rest += (j % 2 == 0) ? value : -value;
        if (negated) value = -value;
        for (int b = 0; b < coef_width; b++) word[coef_width * j + b] = value[b];
      end
      value = (1 << (coef_frac - 1)) - rest;
      if (negated) value = -value;
      for (int b = 0; b < coef_width; b++) word[b] = value[b];
      return word;
    endfunction

    // ------------------------------------------------------------------ counters and snapshot

    static task automatic read_counters(input int lane);
      logic [31:0] value;
      logic [11:0] base;
      base = (lane == 0) ? REG_ERRORS_A : REG_ERRORS_B;
      for (int b = 0; b < 21; b++) begin
        rd(base + 12'(4 * b), value);
        counter_value[lane][b] = int'(value);
        if (value[31:16] != 0) begin
          fail($sformatf("lane %0d counter %0d reads 0x%08h, wider than 16 bits", lane, b, value));
        end
      end
    endtask

    static task automatic check_counters(input int lane, input int expected [0:20], input bit either [0:20],
                                  input string what);
                                    read_counters(lane);
      for (int b = 0; b < 21; b++) begin
        if (either[b]) begin
          if (counter_value[lane][b] != expected[b] && counter_value[lane][b] != 0) begin
            fail($sformatf("%s: lane %0d bit %0d counter %0d, expected 0 or %0d", what, lane, b,
                           counter_value[lane][b], expected[b]));
          end else if (expected[b] != 0) begin
            note($sformatf("%s: lane %0d bit %0d counter %0d (reading-dependent bit)", what, lane, b,
                           counter_value[lane][b]));
          end
        end else if (counter_value[lane][b] != expected[b]) begin
          fail($sformatf("%s: lane %0d bit %0d counter %0d, expected %0d", what, lane, b,
                         counter_value[lane][b], expected[b]));
        end
      end
    endtask

    static task automatic snap_read(input int index, output int result, output logic [63:0] word);
      logic [31:0] low;
      logic [31:0] high;
      axi_write(REG_SNAP_INDEX, 32'(index), result);
      word = '0;
      if (result == OKAY) begin
        rd(REG_SNAP_DATA0, low);
        rd(REG_SNAP_DATA1, high);
        word = {high, low};
      end
    endtask

    static task automatic snap_capture_now(input string what);
      wr(REG_COMMAND, CMD_ARM);
      wait_status(32'h1C0, 32'h100, 80, what);
    endtask

    static task automatic snap_clear();
      for (int i = 0; i < 512; i++) begin
        snap_read_ok[i] = 1'b0;
      end
    endtask

    static task automatic snap_fetch(input int first, input int count, input int stride);
      int result;
      logic [63:0] word;
      for (int i = 0; i < count; i++) begin
        snap_read(first + i * stride, result, word);
        if (result != OKAY) begin
          fail($sformatf("snapshot read of index %0d answered %s", first + i * stride, resp_name(result)));
        end else begin
          snap_word[first + i * stride] = word;
          snap_read_ok[first + i * stride] = 1'b1;
        end
      end
    endtask

    // residual against raw A and B for a unit tap set scaled by b_scale / 16
    static function automatic bit snap_relation(input logic [63:0] word, input int b_scale);
      int a;
      int b;
      int r;
      a = int'($signed(word[9:0]));
      b = int'($signed(word[19:10]));
      r = int'($signed(word[43:20]));
      return (word[63:44] == 0) && (r == 16 * a - b_scale * b);
    endfunction

    // Raw A and B of every fetched word must be samples n0 + i of their lane
    // streams for one n0. Ramps repeat every 1024 samples, so the last match
    // is taken.
    static task automatic snap_origin(input string what, output longint n0, output bit found);
      longint newest;
      bit good;
      int first;
      first = -1;
      n0 = 0;
      found = 1'b0;
      for (int i = 0; i < 512 && first < 0; i++) begin
        if (snap_read_ok[i]) first = i;
      end
      if (first < 0) begin
        fail($sformatf("%s: no snapshot word read", what));
        return;
      end
      newest = 2 * (core_cycle - lane_base[0] + fclk_extra[0]) + 2;
      for (longint n = 0; n <= newest; n++) begin
        good = (lane_sample(0, n) == snap_word[first][9:0]) && (lane_sample(1, n) == snap_word[first][19:10]);
        for (int i = first + 1; i < 512 && good; i++) begin
          if (snap_read_ok[i]) begin
            good = (lane_sample(0, n + i - first) == snap_word[i][9:0])
                   && (lane_sample(1, n + i - first) == snap_word[i][19:10]);
          end
        end
        if (good) begin
          found = 1'b1;
          n0 = n - first;
        end
      end
      if (!found) begin
        fail($sformatf("%s: raw A and raw B of the snapshot are not samples of one index (word %0d A %0d B %0d)",
                       what, first, snap_word[first][9:0], snap_word[first][19:10]));
      end
    endtask

    // the residual must also match raw A and B
    static task automatic snap_check_pairing(input int b_scale, input string what);
      longint n0;
      bit found;
      snap_origin(what, n0, found);
      for (int i = 0; i < 512; i++) begin
        if (snap_read_ok[i] && !snap_relation(snap_word[i], b_scale)) begin
          fail($sformatf("%s: snapshot word %0d = 0x%016h, residual %0d is not 16 A - %0d B for A %0d B %0d",
                         what, i, snap_word[i], $signed(snap_word[i][43:20]), b_scale,
                         $signed(snap_word[i][9:0]), $signed(snap_word[i][19:10])));
          break;
        end
      end
    endtask

    // ------------------------------------------------------------------ reset values

    static task automatic check_cfg_reset_values(input string what);
      logic [31:0] value;
      rd_check(REG_ID, ID_VALUE, 32'hFFFFFFFF, what);
      rd(REG_PARAMS, value);
      if (value != {16'd0, 8'(coef_width), 8'(n_taps)}) begin
        fail($sformatf("%s: PARAMS 0x%08h", what, value));
      end
      rd_check(REG_CONTROL, 32'h0, 32'hFFFFFFFF, what);
      rd_check(REG_LMS_CFG, LMS_CFG_RESET, 32'hFFFFFFFF, what);
      rd_check(REG_NCO_FCW, 32'h0, 32'hFFFFFFFF, what);
      rd_check(REG_PATTERN_CFG, 32'h0, 32'hFFFFFFFF, what);
      rd_check(REG_PATTERN_FIXED, 32'h0, 32'hFFFFFFFF, what);
      rd_check(REG_SCRATCH, 32'h0, 32'hFFFFFFFF, what);
      for (int i = 0; i < 4; i++) begin
        rd_check(REG_COEF_DATA0 + 12'(4 * i), 32'h0, 32'hFFFFFFFF, what);
      end
      // SNAP_DATA holds the last word read until the register reset.
      rd_check(REG_SNAP_DATA0, 32'h0, 32'hFFFFFFFF, what);
      rd_check(REG_SNAP_DATA1, 32'h0, 32'hFFFFFFFF, what);
    endtask

    // Lock, alignment, adaptation and skew may already be back when lanes run.
    static task automatic check_core_reset_values(input bit lanes_running, input string what);
      logic [31:0] status_mask;
      status_mask = lanes_running ? 32'hFFFFF1F0 : 32'hFFFFFFFF;
      rd_check(REG_STATUS, 32'h0, status_mask, what);
      rd_check(REG_STICKY, 32'h0, 32'hFFFFFFFF, what);
      rd_check(REG_GAIN, ACC_RESET, 32'hFFFFFFFF, what);
      rd_check(REG_DELAY, ACC_RESET, 32'hFFFFFFFF, what);
      for (int lane = 0; lane < 2; lane++) begin
        read_counters(lane);
        for (int b = 0; b < 21; b++) begin
          if (counter_value[lane][b] != 0) begin
            fail($sformatf("%s: lane %0d bit %0d counter %0d after core reset", what, lane, b,
                           counter_value[lane][b]));
          end
        end
      end
    endtask

    // ------------------------------------------------------------------ background traffic

    // One access per pass, so that a pause takes effect within one access.
    static task automatic traffic_loop();
      int result;
      logic [31:0] data;
      logic [31:0] value;
      longint hs_edge;
      longint epoch;
      longint write_epoch;
      int cls;
      int step;
      step = 0;
      write_epoch = -1;
      while (traffic_on) begin
        if (traffic_pause) begin
          traffic_idle = 1'b1;
          cfg_wait(1);
          continue;
        end
        traffic_idle = 1'b0;
        epoch = cfg_reset_epoch;
        traffic_accesses++;
        case (step)

          // cfg side
          0: begin
            value = $urandom;
            axi_write_h(REG_SCRATCH, value, result, hs_edge);
            if (result == OKAY) begin
              scratch_model = value;
              write_epoch = epoch;
            end else if (!(result < 0 && cfg_reset_epoch != epoch)) begin
              fail($sformatf("traffic: SCRATCH write answered %s", resp_name(result)));
            end
          end
          1: begin
            axi_read_h(REG_SCRATCH, result, data, hs_edge);
            if (result == OKAY && write_epoch == cfg_reset_epoch && data != scratch_model) begin
              fail($sformatf("traffic: SCRATCH read 0x%08h, expected 0x%08h", data, scratch_model));
            end else if (result != OKAY && !(result < 0 && cfg_reset_epoch != epoch)) begin
              fail($sformatf("traffic: SCRATCH read answered %s", resp_name(result)));
            end
          end

          // core side
          2: begin
            axi_read_h(REG_GAIN, result, data, hs_edge);
            if (result >= 0) begin
              cls = core_class(hs_edge);
              if (result == SLVERR) traffic_slverr++;
              if (cls == 0 && result != OKAY || cls == 1 && result != SLVERR || result != OKAY && result != SLVERR) begin
                fail($sformatf("traffic: GAIN read at cfg edge %0d answered %s (core reset edges %0d to %0d)",
                               hs_edge, resp_name(result), core_low_start, core_low_end - 1));
              end else if (result == OKAY && data != gain_allowed[0] && data != gain_allowed[1]) begin
                fail($sformatf("traffic: GAIN read 0x%08h, expected 0x%08h or 0x%08h", data, gain_allowed[0],
                               gain_allowed[1]));
              end
            end else if (cfg_reset_epoch == epoch) begin
              fail($sformatf("traffic: GAIN read answered %s", resp_name(result)));
            end
          end
          default: begin
            axi_write_h(REG_STICKY, 32'h0, result, hs_edge);
            if (result >= 0) begin
              cls = core_class(hs_edge);
              if (result == SLVERR) traffic_slverr++;
              if (cls == 0 && result != OKAY || cls == 1 && result != SLVERR || result != OKAY && result != SLVERR) begin
                fail($sformatf("traffic: STICKY write at cfg edge %0d answered %s (core reset edges %0d to %0d)",
                               hs_edge, resp_name(result), core_low_start, core_low_end - 1));
              end
            end else if (cfg_reset_epoch == epoch) begin
              fail($sformatf("traffic: STICKY write answered %s", resp_name(result)));
            end
          end
        endcase
        step = (step + 1) % 4;
      end
      traffic_idle = 1'b1;
    endtask

    static task automatic traffic_start();
      traffic_on = 1'b1;
      traffic_pause = 1'b0;
      fork
        traffic_loop();
      join_none
    endtask

    static task automatic traffic_hold();
      traffic_pause = 1'b1;
      while (!traffic_idle) begin
        cfg_wait(1);
      end
    endtask

    static task automatic traffic_resume();
      traffic_pause = 1'b0;
      cfg_wait(1);
    endtask

    static task automatic traffic_stop();
      traffic_hold();
      traffic_on = 1'b0;
      traffic_pause = 1'b0;
      cfg_wait(2);
    endtask

    // ==========================================================================
    // Model cases
    // ==========================================================================

    static function automatic bit file_exists(input string name);
      int fd;
      fd = $fopen(name, "r");
      if (fd == 0) begin
        return 1'b0;
      end
      $fclose(fd);
      return 1'b1;
    endfunction

    static task automatic load_case(input string name, output bit ok);
      string dir;
      dir = {"tests/cases/", name, "/"};
      ok = 1'b0;
      if (!file_exists({dir, "params.hex"})) begin
        fail($sformatf("case %s is missing (%sparams.hex)", name, dir));
        return;
      end
      for (int i = 0; i < 16; i++) begin
        params[i] = 32'hFFFFFFFF;
      end
      $readmemh({dir, "params.hex"}, params);
      if (params[0] > MAX_WORDS || params[8] > MAX_OUTPUTS || params[8] == 0 || params[10] < params[9]
          || params[10] - params[9] > 1000) begin
        fail($sformatf("case %s: params out of range (W %0d V %0d f0 %0d f1 %0d)", name, params[0], params[8],
                       params[9], params[10]));
        return;
      end
      file_words = int'(params[0]);
      $readmemh({dir, "lane_a.hex"}, lane_a_mem, 0, file_words - 1);
      $readmemh({dir, "lane_b.hex"}, lane_b_mem, 0, file_words - 1);
      $readmemh({dir, "coef_even.hex"}, coef_even_mem);
      $readmemh({dir, "coef_odd.hex"}, coef_odd_mem);
      ok = 1'b1;
    endtask

    // Compares the captured outputs with every candidate alignment frame and
    // returns the frame that match_count all of them, or -1.
    static task automatic compare_case(input string name, output int frame);
      int outputs;
      int mismatches;
      int best_frame;
      int best_mismatches;
      int first_bad;
      string file;
      outputs = int'(params[8]);
      frame = -1;
      best_frame = -1;
      best_mismatches = outputs + 1;
      for (int k = int'(params[9]); k <= int'(params[10]); k++) begin
        file = $sformatf("tests/cases/%s/expected_f%0d.hex", name, k);
        if (!file_exists(file)) begin
          fail($sformatf("case %s: %s missing", name, file));
          continue;
        end
        $readmemh(file, expected_mem, 0, outputs - 1);
        mismatches = 0;
        for (int v = 0; v < outputs; v++) begin
          if (observed[v] !== expected_mem[v]) mismatches++;
        end
        if (mismatches < best_mismatches) begin
          best_mismatches = mismatches;
          best_frame = k;
        end
        if (mismatches == 0 && frame < 0) begin
          frame = k;
        end
      end
      if (frame >= 0) begin
        note($sformatf("case %s: %0d outputs match the model, alignment at frame %0d", name, outputs, frame));
        return;
      end
      fail($sformatf("case %s: no candidate frame matches; best is frame %0d with %0d of %0d outputs wrong", name,
                     best_frame, best_mismatches, outputs));
      if (best_frame < 0) return;
      $readmemh($sformatf("tests/cases/%s/expected_f%0d.hex", name, best_frame), expected_mem, 0, outputs - 1);
      first_bad = 0;
      for (int v = 0; v < outputs && first_bad < 6; v++) begin
        if (observed[v] !== expected_mem[v]) begin
          $display("  output %0d: got I %0d Q %0d, model I %0d Q %0d", v, $signed(observed[v][31:16]),
                   $signed(observed[v][15:0]), $signed(expected_mem[v][31:16]), $signed(expected_mem[v][15:0]));
          first_bad++;
        end
      end
    endtask

    static function automatic real window_power(input int first, input int count);
      real sum;
      real i_part;
      real q_part;
      sum = 0.0;
      for (int v = first; v < first + count; v++) begin
        i_part = real'($signed(observed[v][31:16]));
        q_part = real'($signed(observed[v][15:0]));
        sum += i_part * i_part + q_part * q_part;
      end
      return sum / real'(count);
    endfunction

    static task automatic run_case(input string name, input bit lms_checks, input bit throughput);
      bit ok;
      int frame;
      int outputs;
      longint wait_limit;
      longint window_start;
      longint window_cycles;
      longint valid_at_start;
      longint falls_at_start;
      real start_ns;
      real out_rate;
      logic [31:0] value;
      load_case(name, ok);
      if (!ok) return;
      window_start = 0;
      window_cycles = 1;
      out_rate = 0.0;
      start_ns = 0.0;
      outputs = int'(params[8]);
      watchdog_ns = 200000.0 + 3.0 * real'(outputs + file_words) * cycle_ns + 100000.0;
      power_up();

      // registers and the model's coefficient set, made active by a swap
      wr(REG_LMS_CFG, params[3]);
      wr(REG_NCO_FCW, params[2]);
      coef_load_files(1);
      wr(REG_COMMAND, CMD_SWAP);
      wait_status(32'h30, 32'h10, 10, "case set swap");
      wr(REG_CONTROL, CTL_FREEZE);
      wr(REG_GAIN, params[4]);
      wr(REG_DELAY, params[5]);
      rd_check(REG_GAIN, params[4], 32'hFFFFFFFF, "case GAIN load");
      rd_check(REG_DELAY, params[5], 32'hFFFFFFFF, "case DELAY load");
      wr(REG_CONTROL, params[6]);

      // stream both lanes and capture every valid output
      capture_count = 0;
      capture_max = outputs;
      freeze_at_output = (params[11] == 32'hFFFFFFFF) ? -1 : longint'(params[11]);
      freeze_level = 1'b0;
      capture_on = 1'b1;
      lanes_restart(LANE_FILE, LANE_FILE, int'($signed(params[7])), 2);
      wait_limit = core_cycle + 400 + 2 * longint'(outputs) + 8 * longint'(params[10]);
      while (capture_count < outputs && core_cycle < wait_limit) begin
        core_wait(64);
        if (throughput && capture_count >= 64 && window_start == 0) begin
          window_start = core_cycle;
          valid_at_start = valid_total;
          falls_at_start = valid_falls;
          start_ns = $realtime;
        end
      end
      capture_on = 1'b0;
      if (capture_count < outputs) begin
        fail($sformatf("case %s: %0d of %0d outputs by cycle %0d", name, capture_count, outputs, core_cycle));
        return;
      end
      if (throughput) begin
        window_cycles = core_cycle - window_start;
        out_rate = real'(valid_total - valid_at_start) / real'(window_cycles);
        if (valid_falls != falls_at_start) begin
          fail($sformatf("workload: east_iq_valid fell %0d times in the steady window", valid_falls - falls_at_start));
        end
      end
      compare_case(name, frame);

      if (params[11] != 32'hFFFFFFFF) begin
        core_wait(40);
        if (params[12] != 32'hFFFFFFFF) rd_check(REG_GAIN, params[12], 32'hFFFFFFFF, {"case ", name, " final GAIN"});
        if (params[13] != 32'hFFFFFFFF) rd_check(REG_DELAY, params[13], 32'hFFFFFFFF, {"case ", name, " final DELAY"});
      end

      // The LMS cases carry data in a first burst, a silent gap holding the
      // freeze point, then a second burst. The burst ends with a fade of about
      // 512 pairs, so the late window stops 600 outputs before the last active
      // output ahead of the freeze.
      if (lms_checks) begin
        int first_active;
        int last_active;
        real early;
        real late;
        first_active = -1;
        last_active = -1;
        for (int v = 0; v < int'(params[11]) && v < outputs; v++) begin
          if (observed[v] != 0) begin
            if (first_active < 0) first_active = v;
            last_active = v;
          end
        end
        if (params[11] == 32'hFFFFFFFF || first_active < 0 || last_active - first_active < 1500) begin
          fail($sformatf("case %s: no burst ahead of the freeze to judge residual power (%0d to %0d)", name,
                         first_active, last_active));
        end else begin
          early = window_power(first_active, 256);
          late = window_power(last_active - 600 - 256, 256);
          note($sformatf("case %s: east_iq power early %0.1f late %0.1f (%0.1f dB)", name, early, late,
                         10.0 * $log10((late + 1e-9) / (early + 1e-9))));
          if (!(late < 0.1 * early)) begin
            fail($sformatf("case %s: residual power fell by less than 10 dB (early %0.1f, late %0.1f)", name,
                           early, late));
          end
        end
      end

      if (throughput) begin
        rd(REG_STICKY, value);
        if (value[4:3] != 0) begin
          fail($sformatf("workload: FIFO overflow or underflow, STICKY 0x%08h", value));
        end
        // Every output stands for one aligned pair, so each photodiode gave two
        // samples per output, checked bit-exact above and with no FIFO error.
        $display("FIGURE in_samples_per_cycle %0.4f", (value[4:3] == 0 && frame >= 0) ? 2.0 * out_rate : 0.0);
        $display("FIGURE out_samples_per_cycle %0.4f", out_rate);
        $display("FIGURE workload_from_ns %0.1f", start_ns);
        $display("FIGURE workload_to_ns %0.1f", start_ns + real'(window_cycles) * cycle_ns);
      end
    endtask

    // ==========================================================================
    // Run 4: each reset alone in mid-traffic
    // ==========================================================================

    static task automatic test_resets_alone();
      logic [127:0] word_set1;
      logic [127:0] word_set0;
      logic [127:0] word_late;
      logic [31:0] status;
      logic [31:0] value;
      int result;
      longint falls_before;
      logic [2:0] skew_before;
      power_up();
      freeze_level = 1'b1;
      gain_allowed[0] = ACC_RESET;
      gain_allowed[1] = ACC_RESET;
      word_set1 = {$urandom, $urandom, $urandom, $urandom};
      word_set0 = {$urandom, $urandom, $urandom, $urandom};
      word_late = ~word_set0;
      coef_write(1, 0, 5, word_set1, OKAY);
      lanes_restart(LANE_RAMP, LANE_RAMP, 0, 20);
      lane_xor[1] = 10'h155;
      wait_aligned("first alignment");
      wr(REG_LMS_CFG, 32'h00050607);
      traffic_start();
      cfg_wait(40);

      // ---------------------------------------------------------------- core reset alone
      traffic_hold();
      wr(REG_COMMAND, CMD_SWAP);
      wait_status(32'h10, 32'h10, 10, "swap before core reset");
      coef_write(0, 0, 5, word_set0, OKAY);
      wr(REG_GAIN, 32'h00123456);
      gain_allowed[0] = 32'h00123456;
      gain_allowed[1] = ACC_RESET;
      traffic_resume();
      core_reset_pulse(core_cycle + 30, 400);
      while (core_cycle < core_low_start + 40) core_wait(1);
      traffic_hold();
      coef_write(0, 0, 5, word_late, SLVERR);
      rd_expect(REG_STATUS, SLVERR);
      rd_expect(REG_GAIN, SLVERR);
      wr_expect(REG_COMMAND, CMD_SWAP, SLVERR);
      rd_check(REG_LMS_CFG, 32'h00050607, 32'hFFFFFFFF, "cfg register during core reset");
      if (core_cycle >= core_low_end - 4) fail("bench timing: core reset ended before the refused accesses");
      traffic_resume();
      while (core_cycle < core_low_end - 80) core_wait(1);
      traffic_hold();
      wait_core_reset_end();
      axi_write(REG_GAIN, 32'h00234567, result);
      if (result == OKAY) begin
        rd_check(REG_GAIN, 32'h00234567, 32'hFFFFFFFF, "GAIN load in the first cycle after core reset");
      end else if (result == SLVERR) begin
        rd_check(REG_GAIN, ACC_RESET, 32'hFFFFFFFF, "GAIN after a refused load");
      end else begin
        fail($sformatf("GAIN load after core reset answered %s", resp_name(result)));
      end
      note($sformatf("access in the first cycle after core reset answered %s", resp_name(result)));
      gain_allowed[0] = (result == OKAY) ? 32'h00234567 : ACC_RESET;
      gain_allowed[1] = gain_allowed[0];
      wait_aligned("relock after core reset");
      rd(REG_STATUS, status);
      if (status[ST_SET] != 1'b0) begin
        fail("swap issued before core reset was replayed after it (STATUS active set 1)");
      end
      rd_check(REG_STICKY, 32'h0, 32'hFFFFFFFF, "STICKY after core reset");
      rd_check(REG_LMS_CFG, 32'h00050607, 32'hFFFFFFFF, "cfg register kept through core reset");
      coef_check(1, 0, 5, word_set1, "set 1 word kept through core reset");
      wr(REG_COMMAND, CMD_SWAP);
      wait_status(32'h10, 32'h10, 10, "swap after core reset");
      coef_check(0, 0, 5, word_set0, "set 0 word after a refused write during core reset");
      wr(REG_COMMAND, CMD_SWAP);
      wait_status(32'h10, 32'h00, 10, "swap back");
      traffic_resume();
      cfg_wait(30);

      // ---------------------------------------------------------------- cfg reset alone, no replay
      traffic_hold();
      wr(REG_CONTROL, CTL_NCO_STROBE);
      wr(REG_NCO_FCW, 32'h12345678);
      wr(REG_PATTERN_CFG, 32'h00000011);
      wr(REG_PATTERN_FIXED, 32'h000ABCDE);
      staging_write(~word_set1);
      wr(REG_GAIN, 32'h00345678);
      gain_allowed[0] = 32'h00345678;
      gain_allowed[1] = 32'h00345678;
      wr(REG_COMMAND, CMD_SWAP);
      wait_status(32'h10, 32'h10, 10, "swap before cfg reset");
      falls_before = valid_falls;
      traffic_resume();
      cfg_reset_pulse(cfg_cycle + 12, 20);
      while (cfg_cycle < cfg_low_end - 6) cfg_wait(1);
      traffic_pause = 1'b1;
      wait_cfg_reset_end();
      fork
        wr(REG_SCRATCH, 32'hC0FFEE01);
        rd_check(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID read in the first cycle after cfg reset");
      join
      traffic_hold();
      scratch_model = 32'hC0FFEE01;
      rd_check(REG_SCRATCH, 32'hC0FFEE01, 32'hFFFFFFFF, "SCRATCH written in the first cycle after cfg reset");
      rd_check(REG_CONTROL, 32'h0, 32'hFFFFFFFF, "cfg reset value");
      rd_check(REG_LMS_CFG, LMS_CFG_RESET, 32'hFFFFFFFF, "cfg reset value");
      rd_check(REG_NCO_FCW, 32'h0, 32'hFFFFFFFF, "cfg reset value");
      rd_check(REG_PATTERN_CFG, 32'h0, 32'hFFFFFFFF, "cfg reset value");
      rd_check(REG_PATTERN_FIXED, 32'h0, 32'hFFFFFFFF, "cfg reset value");
      for (int i = 0; i < 4; i++) rd_check(REG_COEF_DATA0 + 12'(4 * i), 32'h0, 32'hFFFFFFFF, "cfg reset value");
      rd_check(REG_ID, ID_VALUE, 32'hFFFFFFFF, "cfg reset value");
      core_wait(60);
      rd_check(REG_GAIN, 32'h00345678, 32'hFFFFFFFF, "GAIN load issued before cfg reset was replayed or lost");
      rd(REG_STATUS, status);
      if (status[ST_SET] != 1'b1) fail("swap issued before cfg reset was replayed (active set back to 0)");
      if (status[2:0] != 3'b111) fail("lanes lost alignment through a cfg reset alone");
      if (valid_falls != falls_before) fail("east_iq_valid fell during a cfg reset alone");
      rd_check(REG_STICKY, 32'h0, 32'h7, "STICKY through cfg reset");
      traffic_resume();
      cfg_wait(20);

      // ---------------------------------------------------------------- cfg reset alone, core request right after
      traffic_hold();
      traffic_resume();
      cfg_reset_pulse(cfg_cycle + 8, 12);
      while (cfg_cycle < cfg_low_end - 6) cfg_wait(1);
      traffic_pause = 1'b1;
      wait_cfg_reset_end();
      gain_allowed[1] = 32'h00456789;
      fork
        axi_write(REG_GAIN, 32'h00456789, result);
        rd_check(REG_SCRATCH, 32'h0, 32'hFFFFFFFF, "SCRATCH read in the first cycle after cfg reset");
      join
      traffic_hold();
      scratch_model = 32'h0;
      if (result != OKAY) begin
        fail($sformatf("GAIN load in the first cycle after cfg reset answered %s", resp_name(result)));
      end
      rd_check(REG_GAIN, 32'h00456789, 32'hFFFFFFFF, "GAIN load in the first cycle after cfg reset");
      gain_allowed[0] = 32'h00456789;
      traffic_resume();
      cfg_wait(20);

      // ---------------------------------------------------------------- each lane reset alone
      for (int lane = 0; lane < 2; lane++) begin
        traffic_hold();
        rd(REG_STATUS, status);
        skew_before = status[11:9];
        traffic_resume();
        lane_reset(lane, 200, lane_base[lane]);
        core_wait(24);
        traffic_hold();
        rd(REG_STATUS, status);
        if (status[1:0] != 2'b00 || status[ST_ALIGNED] != 1'b0) begin
          fail($sformatf("lane %0d reset alone: STATUS 0x%03h still shows a lane locked or aligned", lane, status));
        end
        if (core_cycle >= lane_low_end[lane] - 10) fail("bench timing: lane reset ended before the STATUS read");
        traffic_resume();
        while (core_cycle < lane_low_end[lane] - 60) core_wait(1);
        traffic_hold();
        while (core_cycle < lane_low_end[lane] - 1) core_wait(1);
        cfg_wait(1);
        rd(REG_STATUS, status);
        wait_aligned($sformatf("relock after lane %0d reset", lane));
        rd(REG_STATUS, status);
        if (status[11:9] != skew_before) begin
          fail($sformatf("lane %0d reset alone: skew %0d after relock, %0d before", lane, status[11:9], skew_before));
        end
        rd_check(REG_GAIN, 32'h00456789, 32'hFFFFFFFF, "GAIN held through a lane reset");
        traffic_resume();
        cfg_wait(20);
      end
      traffic_stop();
      note($sformatf("traffic: %0d accesses, %0d SLVERR", traffic_accesses, traffic_slverr));
    endtask

    // ==========================================================================
    // Run 5: resets at their minimum length
    // ==========================================================================

    static task automatic random_traffic(input int operations);
      int result;
      logic [31:0] value;
      int pick;
      for (int i = 0; i < operations; i++) begin
        pick = $urandom_range(0, 11);
        value = $urandom;
        case (pick)
          0: axi_write(REG_CONTROL, value & 32'hF, result);
          1: axi_write(REG_LMS_CFG, value, result);
          2: axi_write(REG_NCO_FCW, value, result);
          3: axi_write(REG_PATTERN_CFG, value & 32'h33, result);
          4: axi_write(REG_PATTERN_FIXED, value, result);
          5: axi_write(REG_COMMAND, value & 32'hF, result);
          6: axi_write(REG_GAIN, value & 32'h00FFFFFF, result);
          7: axi_write(REG_DELAY, value % (DELAY_MAX + 1), result);
          8: begin
            staging_write({$urandom, $urandom, $urandom, value});
            axi_write(REG_COEF_ACCESS, value & 32'h103FF, result);
          end
          9: axi_write(REG_SNAP_INDEX, value & 32'h1FF, result);
          10: begin
            strobe_at = core_cycle + 2 + (value % 7);
            axi_write(REG_SCRATCH, value, result);
          end
          default: begin
            logic [11:0] readable [0:11];
            readable = '{REG_ID, REG_PARAMS, REG_CONTROL, REG_LMS_CFG, REG_NCO_FCW, REG_STATUS, REG_STICKY, REG_GAIN,
                         REG_DELAY, REG_COEF_DATA0, REG_SNAP_DATA1, REG_ERRORS_B + 12'd40};
            axi_read(readable[value % 12], result, value);
          end
        endcase
        if (result == DECERR || result < 0) begin
          fail($sformatf("random traffic step %0d answered %s", pick, resp_name(result)));
        end
      end
    endtask

    // Core and cfg reset of minimum length swept over the cycles of a
    // COEF_ACCESS write. OKAY must leave the new word in the macro, SLVERR the
    // old one, and a response dropped by a cfg reset either of them.
    static task automatic reset_sweep(input bit core_side, input bit cfg_side, input int first_offset, input int last_offset);
      logic [127:0] old_word;
      logic [127:0] new_word;
      logic [127:0] word;
      longint predicted;
      longint hs_edge;
      int result;
      int phase;
      int cls;
      string what;
      string outcomes;
      outcomes = "";
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        phase = 100 + offset + (core_side ? 0 : 40) + (cfg_side ? 80 : 0);
        old_word = {$urandom, $urandom, $urandom, $urandom};
        new_word = {$urandom, $urandom, $urandom, $urandom};
        coef_write(1, 1, phase, old_word, OKAY);
        staging_write(new_word);
        // The write is held back so that the earliest reset start of the
        // sweep still lies ahead of the current edge.
        predicted = cfg_cycle + 8 + write_accept_wait;
        if (core_side && cfg_side) begin
          core_reset_pulse(2 * (predicted + offset) - 1, CORE_RESET_MIN);
          cfg_reset_pulse(predicted + offset, CFG_RESET_MIN);
        end else if (core_side) begin
          core_reset_pulse(2 * predicted - 1 + offset, CORE_RESET_MIN);
        end else begin
          cfg_reset_pulse(predicted + offset, CFG_RESET_MIN);
        end
        cfg_wait(7);
        axi_write_h(REG_COEF_ACCESS, coef_access_word(1, 1, phase, 1'b0), result, hs_edge);
        what = $sformatf("%s%s reset at offset %0d of a COEF_ACCESS write", core_side ? "core" : "",
                         cfg_side ? (core_side ? " and cfg" : "cfg") : "", offset);
        if (result >= 0 && hs_edge != predicted) begin
          note($sformatf("%s: accepted at cfg edge %0d, predicted %0d", what, hs_edge, predicted));
        end
        while (2 * cfg_cycle - 1 < core_low_end + 24 || cfg_cycle < cfg_low_end + 4) cfg_wait(1);
        coef_read(1, 1, phase, word);
        outcomes = {outcomes, $sformatf(" %0d:%s", offset, result == OKAY ? "O" : result == SLVERR ? "S" :
                                        result == DROPPED ? "D" : result == ABORTED ? "A" : "?")};
        if (result == OKAY) begin
          if (word !== new_word) fail($sformatf("%s: OKAY but the word was not written", what));
        end else if (result == SLVERR) begin
          if (word !== old_word) fail($sformatf("%s: SLVERR but the word changed", what));
        end else if ((result == DROPPED || result == ABORTED) && cfg_side) begin
          if (word !== old_word && word !== new_word) begin
            fail($sformatf("%s: dropped write left 0x%032h, neither old nor new", what, word));
          end
          if (result == ABORTED && word !== old_word) fail($sformatf("%s: write never issued but word changed", what));
        end else begin
          fail($sformatf("%s: answered %s", what, resp_name(result)));
        end
        if (core_side && !cfg_side && result >= 0) begin
          cls = core_class(hs_edge);
          if (cls == 0 && result != OKAY) fail($sformatf("%s: SLVERR although core reset was clear of it", what));
          if (cls == 1 && result != SLVERR) fail($sformatf("%s: OKAY although core reset was held", what));
        end
      end
      note($sformatf("sweep %s%s outcomes (O okay, S slverr, D dropped, A not issued):%s", core_side ? "core" : "",
                     cfg_side ? " cfg" : "", outcomes));
    endtask

    static task automatic test_resets_min();
      logic [31:0] status;
      logic [2:0] skew_before;
      int offset_b;
      power_up();
      freeze_level = 1'b1;
      offset_b = $urandom_range(0, 6) - 3;
      lane_dc[0] = 100;
      lane_shift[1] = 1;
      lanes_restart(LANE_NOISE, LANE_NOISE, offset_b, 20);
      wait_aligned("first alignment");

      // core reset of minimum length from a random state
      random_traffic(60);
      wr(REG_PATTERN_CFG, 32'h0);
      core_reset_pulse(core_cycle + 4, CORE_RESET_MIN);
      wait_core_reset_end();
      cfg_wait(4);
      check_core_reset_values(1'b1, "minimum core reset");
      wait_aligned("relock after minimum core reset");

      // cfg reset of minimum length from a random state
      random_traffic(60);
      cfg_reset_pulse(cfg_cycle + 3, CFG_RESET_MIN);
      wait_cfg_reset_end();
      check_cfg_reset_values("minimum cfg reset");

      // each lane reset of minimum length
      for (int lane = 0; lane < 2; lane++) begin
        random_traffic(30);
        wr(REG_CONTROL, 32'h0);
        wait_aligned("aligned before lane reset");
        rd(REG_STATUS, status);
        skew_before = status[11:9];
        lane_reset(lane, FCLK_RESET_MIN, lane_base[lane]);
        core_wait(FCLK_RESET_MIN + 4);
        wait_aligned($sformatf("relock after minimum lane %0d reset", lane));
        rd(REG_STATUS, status);
        if (status[11:9] != skew_before) begin
          fail($sformatf("minimum lane %0d reset: skew %0d after relock, %0d before", lane, status[11:9], skew_before));
        end
      end

      // all four together, each at its minimum
      random_traffic(60);
      core_reset_pulse(2 * (cfg_cycle + 3) - 1, CORE_RESET_MIN);
      cfg_reset_pulse(cfg_cycle + 3, CFG_RESET_MIN);
      lane_reset(0, FCLK_RESET_MIN, core_cycle + 2 + FCLK_RESET_MIN);
      lane_reset(1, FCLK_RESET_MIN, core_cycle + 2 + FCLK_RESET_MIN + offset_b);
      wait_cfg_reset_end();
      wait_core_reset_end();
      cfg_wait(4);
      check_cfg_reset_values("all resets together");
      check_core_reset_values(1'b1, "all resets together");
      wait_aligned("relock after all resets together");

      // resets swept over a cfg-to-core transfer
      wr(REG_CONTROL, 32'h0);
      reset_sweep(1'b1, 1'b0, -6, 14);
      reset_sweep(1'b0, 1'b1, -2, 7);
      reset_sweep(1'b1, 1'b1, -2, 7);
    endtask

    // ==========================================================================
    // Run 6: forwarded clock stopped with its reset held
    // ==========================================================================

    static task automatic test_fclk_stopped();
      logic [31:0] status;
      logic [31:0] gain_first;
      logic [31:0] delay_first;
      logic [31:0] value;
      longint valid_before;

      // lane B never clocked from power-up
      fclk_run[1] = 1'b0;
      power_up();
      lane_dc[0] = 200;
      lane_shift[1] = 1;
      lane_kind[0] = LANE_NOISE;
      lane_kind[1] = LANE_NOISE;
      lane_base[0] = core_cycle + 4;
      lane_base[1] = core_cycle + 4;
      lane_low_end[0] = core_cycle + 4;
      valid_before = valid_total;
      for (int i = 0; i < 12; i++) begin
        core_wait(150);
        rd(REG_STATUS, status);
        if (status[ST_LOCK_A] || status[ST_LOCK_B] || status[ST_ALIGNED] || status[ST_ADAPTING]) begin
          fail($sformatf("lane B stopped in reset: STATUS 0x%03h shows lock, alignment or adaptation", status));
        end
        rd_check(REG_GAIN, ACC_RESET, 32'hFFFFFFFF, "GAIN with lane B stopped");
        rd_check(REG_DELAY, ACC_RESET, 32'hFFFFFFFF, "DELAY with lane B stopped");
      end
      if (valid_total != valid_before) fail("east_iq_valid rose while lane B was stopped");

      // start lane B, release its reset, relock
      fclk_run[1] = 1'b1;
      core_wait(24);
      lane_low_end[1] = core_cycle + 2;
      lane_base[1] = lane_base[0];
      wait_aligned("relock after lane B started");
      core_wait(100);
      wr(REG_GAIN, ACC_RESET);
      core_wait(100);
      rd(REG_GAIN, value);
      if (value == ACC_RESET) fail("GAIN does not adapt once both lanes are aligned, so the hold test proves nothing");

      // lane A reset and stopped in mid-run, with GAIN still walking
      wr(REG_GAIN, ACC_RESET);
      lane_reset(0, 1000000, lane_base[0]);
      core_wait(FCLK_RESET_MIN + 4);
      fclk_run[0] = 1'b0;
      wait_status(32'h5, 32'h0, 10, "lane A unlocked after its reset");
      rd(REG_GAIN, gain_first);
      rd(REG_DELAY, delay_first);
      valid_before = valid_total;
      for (int i = 0; i < 8; i++) begin
        core_wait(200);
        rd(REG_STATUS, status);
        if (status[ST_LOCK_A] || status[ST_LOCK_B] || status[ST_ALIGNED] || status[ST_ADAPTING]) begin
          fail($sformatf("lane A stopped in reset: STATUS 0x%03h shows lock, alignment or adaptation", status));
        end
        rd_check(REG_GAIN, gain_first, 32'hFFFFFFFF, "GAIN with lane A stopped");
        rd_check(REG_DELAY, delay_first, 32'hFFFFFFFF, "DELAY with lane A stopped");
      end
      if (valid_total != valid_before) fail("east_iq_valid rose while lane A was stopped");

      fclk_run[0] = 1'b1;
      core_wait(24);
      lane_low_end[0] = core_cycle + 2;
      wait_aligned("relock after lane A restarted");
      core_wait(100);
      wr(REG_GAIN, ACC_RESET);
      core_wait(100);
      rd(REG_GAIN, value);
      if (value == ACC_RESET) fail("GAIN does not adapt after lane A relocked");
    endtask

    // ==========================================================================
    // Run 8: request toggle at both parities
    // ==========================================================================

    static task automatic test_toggles();
      logic [31:0] status;
      int result;
      bit set_before;
      bit expect_set;
      power_up();
      freeze_level = 1'b1;
      lanes_restart(LANE_RAMP, LANE_RAMP, 0, 20);
      wait_aligned("first alignment");
      for (int side = 0; side < 2; side++) begin
        for (int parity = 1; parity <= 2; parity++) begin
          for (int request = 0; request < 2; request++) begin
            string what;
            what = $sformatf("%s reset after %s requests, last a %s", side == 0 ? "core" : "cfg",
                             parity == 1 ? "an odd number of" : "an even number of", request == 0 ? "swap" : "GAIN load");

            // cfg reset puts the toggle at a known parity
            cfg_reset_pulse(cfg_cycle + 2, CFG_RESET_MIN);
            wait_cfg_reset_end();
            cfg_wait(4);
            rd(REG_STATUS, status);
            set_before = status[ST_SET];
            if (parity == 2) begin
              wr(REG_STICKY, 32'h0);
            end
            if (request == 0) begin
              wr(REG_COMMAND, CMD_SWAP);
            end else begin
              wr(REG_GAIN, 32'h00111111 * (side + 2 * parity));
            end
            core_wait(8);
            rd(REG_STATUS, status);
            expect_set = (request == 0) ? !set_before : set_before;
            if (status[ST_SET] != expect_set) fail($sformatf("%s: swap not done before reset", what));

            // the reset, then a swap in the first cycle after it
            if (side == 0) begin
              core_reset_pulse(core_cycle + 4, CORE_RESET_MIN);
              wait_core_reset_end();
              expect_set = 1'b0;
            end else begin
              cfg_reset_pulse(cfg_cycle + 2, CFG_RESET_MIN);
              wait_cfg_reset_end();
            end
            axi_write(REG_COMMAND, CMD_SWAP, result);
            if (result == OKAY) begin
              expect_set = !expect_set;
            end else if (!(result == SLVERR && side == 0)) begin
              fail($sformatf("%s: swap in the first cycle after reset answered %s", what, resp_name(result)));
            end
            core_wait(60);
            rd(REG_STATUS, status);
            if (status[ST_SET] != expect_set) begin
              fail($sformatf("%s: active set %0d, expected %0d (a request was replayed or lost; first-cycle swap %s)",
                             what, status[ST_SET], expect_set, resp_name(result)));
            end
            if (side == 0) begin
              rd_check(REG_GAIN, ACC_RESET, 32'hFFFFFFFF, {what, ": GAIN"});
            end else if (request == 1) begin
              rd_check(REG_GAIN, 32'h00111111 * (side + 2 * parity), 32'hFFFFFFFF, {what, ": GAIN"});
            end
            wait_aligned({what, ": relock"});
          end
        end
      end
    endtask

    // ==========================================================================
    // Run 9: collisions
    // ==========================================================================

    static task automatic same_cycle_write_read(input logic [11:0] write_address, input logic [31:0] write_data,
                                         input logic [11:0] read_address, input int read_delay,
                                         output int write_result, output int read_result,
                                         output logic [31:0] read_data, output longint delta);
                                           longint write_edge;
      longint read_edge;
      fork
        axi_write_h(write_address, write_data, write_result, write_edge);
        begin
          if (read_delay > 0) cfg_wait(read_delay);
          axi_read_h(read_address, read_result, read_data, read_edge);
        end
      join
      delta = read_edge - write_edge;
    endtask

    static task automatic test_collisions();
      logic [127:0] word37;
      logic [127:0] word38;
      logic [127:0] new38;
      logic [127:0] mark;
      logic [127:0] word;
      logic [63:0] snap_before;
      logic [31:0] status;
      logic [31:0] data;
      logic [31:0] value;
      int write_result;
      int read_result;
      longint delta;
      longint predicted;
      longint hs_edge;
      int result;
      string outcomes;
      power_up();
      freeze_level = 1'b1;
      lanes_restart(LANE_RAMP, LANE_RAMP, 0, 20);
      lane_xor[1] = 10'h155;
      word37 = {$urandom, $urandom, $urandom, $urandom};
      word38 = {$urandom, $urandom, $urandom, $urandom};
      mark = {4{32'hDEADBEEF}};
      coef_load_uniform(1, center_tap_word(1 << coef_frac));
      coef_write(1, 0, 37, word37, OKAY);
      coef_write(1, 1, 38, word38, OKAY);
      wait_aligned("first alignment");

      // write and read accepted together, or one cycle apart
      for (int read_delay = 0; read_delay <= 1; read_delay++) begin
        wr(REG_SCRATCH, 32'h11111111);
        same_cycle_write_read(REG_SCRATCH, 32'h22222222, REG_SCRATCH, read_delay, write_result, read_result, data, delta);
        if (delta >= 0 && data != 32'h22222222) fail($sformatf("SCRATCH read %0d cycles after its write got 0x%08h", delta, data));
        if (delta < 0 && data != 32'h11111111) fail($sformatf("SCRATCH read %0d cycles before its write got 0x%08h", -delta, data));
        if (read_delay == 0 && delta != 0) note($sformatf("write and read were not accepted in one cycle (%0d apart)", delta));

        wr(REG_GAIN, 32'h00333333);
        same_cycle_write_read(REG_GAIN, 32'h00444444, REG_GAIN, read_delay, write_result, read_result, data, delta);
        if (delta >= 0 && data != 32'h00444444) fail($sformatf("GAIN read %0d cycles after its load got 0x%08h", delta, data));

        for (int k = 0; k < 4; k++) begin
          logic [11:0] address;
          logic [31:0] first;
          logic [31:0] second;
          case (k)
            0: begin address = REG_CONTROL;       first = CTL_FREEZE;   second = CTL_FREEZE | CTL_NCO_STROBE; end
            1: begin address = REG_LMS_CFG;       first = 32'h00050607; second = 32'h000A0B03; end
            2: begin address = REG_PATTERN_CFG;   first = 32'h00000012; second = 32'h00000021; end
            default: begin address = REG_PATTERN_FIXED; first = 32'h000A5A5A; second = 32'h00012345; end
          endcase
          wr(address, first);
          same_cycle_write_read(address, second, address, read_delay, write_result, read_result, data, delta);
          if (delta >= 0 && data != second) begin
            fail($sformatf("0x%03h read %0d cycles after its write got 0x%08h, expected 0x%08h", address, delta, data,
                           second));
          end
        end
        wr(REG_CONTROL, 32'h0);
        wr(REG_LMS_CFG, LMS_CFG_RESET);
        wr(REG_PATTERN_CFG, 32'h0);

        for (int k = 0; k < 4; k++) begin
          staging_write(mark);
          same_cycle_write_read(REG_COEF_ACCESS, coef_access_word(1, 0, 37, 1'b1), REG_COEF_DATA0 + 12'(4 * k),
                                read_delay, write_result, read_result, data, delta);
          if (write_result != OKAY) fail($sformatf("coefficient read answered %s", resp_name(write_result)));
          if (delta >= 0 && data != word37[32 * k +: 32]) begin
            fail($sformatf("COEF_DATA%0d read %0d cycles after a coefficient read got 0x%08h, expected 0x%08h", k,
                           delta, data, word37[32 * k +: 32]));
          end
        end
      end

      // a read accepted one cycle ahead of a write sees the old value
      wr(REG_SCRATCH, 32'h55555555);
      fork
        begin
          cfg_wait(1);
          wr(REG_SCRATCH, 32'h66666666);
        end
        axi_read_h(REG_SCRATCH, read_result, data, hs_edge);
      join
      if (last_wr_edge > hs_edge && data != 32'h55555555) fail("read accepted before a write saw the new value");

      // coefficient access to the active set
      coef_write(0, 0, 3, word37, SLVERR);
      staging_write(mark);
      wr_expect(REG_COEF_ACCESS, coef_access_word(0, 1, 3, 1'b1), SLVERR);
      staging_read(word);
      if (word !== mark) fail("refused read of the active set changed the staging register");

      // swap at strobe pending, then a second swap
      wr(REG_CONTROL, CTL_SWAP_AT);
      wr(REG_COMMAND, CMD_SWAP);
      wait_status(32'h30, 32'h20, 10, "swap pending");
      wr_expect(REG_COMMAND, CMD_SWAP, SLVERR);
      strobe_at = core_cycle + 4;
      wait_status(32'h30, 32'h10, 10, "swap at strobe");
      wr(REG_CONTROL, 32'h0);
      wr(REG_COMMAND, CMD_SWAP);
      wait_status(32'h30, 32'h00, 10, "swap back at once");

      // strobe swept over the cycles of a coefficient read, then of a write
      for (int kind = 0; kind < 2; kind++) begin
        outcomes = "";
        for (int offset = -6; offset <= 16; offset++) begin
          wr(REG_CONTROL, CTL_SWAP_AT);
          wr(REG_COMMAND, CMD_SWAP);
          wait_status(32'h30, 32'h20, 10, "swap pending");
          new38 = {$urandom, $urandom, $urandom, $urandom};
          staging_write(kind == 0 ? mark : new38);
          // The access is held back so that the earliest strobe of the sweep
          // still lies ahead of the current edge.
          predicted = cfg_cycle + 8 + write_accept_wait;
          strobe_at = 2 * predicted - 1 + offset;
          cfg_wait(7);
          if (kind == 0) begin
            axi_write_h(REG_COEF_ACCESS, coef_access_word(1, 0, 37, 1'b1), result, hs_edge);
          end else begin
            axi_write_h(REG_COEF_ACCESS, coef_access_word(1, 1, 38, 1'b0), result, hs_edge);
          end
          core_wait(24);
          wait_status(32'h30, 32'h10, 10, "swap done at strobe");
          if (kind == 0) begin
            staging_read(word);
            if (result == OKAY && word !== word37) begin
              fail($sformatf("strobe at offset %0d of a coefficient read: OKAY with 0x%032h", offset, word));
            end else if (result == SLVERR && word !== mark) begin
              fail($sformatf("strobe at offset %0d of a coefficient read: SLVERR but staging changed", offset));
            end
          end
          if (result != OKAY && result != SLVERR) fail($sformatf("coefficient access answered %s", resp_name(result)));
          if (offset <= -4 && result != SLVERR) fail($sformatf("access after a committed swap (strobe offset %0d) answered OKAY", offset));
          if (offset >= 14 && result != OKAY) fail($sformatf("access before the strobe (offset %0d) answered SLVERR", offset));
          outcomes = {outcomes, $sformatf(" %0d:%s", offset, result == OKAY ? "O" : "S")};
          wr(REG_CONTROL, 32'h0);
          wr(REG_COMMAND, CMD_SWAP);
          wait_status(32'h30, 32'h00, 10, "swap back at once");
          if (kind == 1) begin
            coef_read(1, 1, 38, word);
            if (result == OKAY && word !== new38) fail($sformatf("strobe at offset %0d of a coefficient write: OKAY but word not written", offset));
            if (result == SLVERR && word !== word38) fail($sformatf("strobe at offset %0d of a coefficient write: SLVERR but word changed", offset));
            if (result == OKAY) word38 = new38;
          end
        end
        note($sformatf("strobe swap against a coefficient %s (O okay, S slverr):%s", kind == 0 ? "read" : "write", outcomes));
      end

      // snapshot: read and capture start
      snap_capture_now("first capture");
      snap_read(20, result, snap_before);
      if (result != OKAY) fail("snapshot read after completion refused");
      snap_read(21, result, word[63:0]);
      fork
        axi_write_h(REG_SNAP_INDEX, 32'd20, write_result, hs_edge);
        axi_read_h(REG_SNAP_DATA0, read_result, data, delta);
      join
      if (delta == hs_edge && data != snap_before[31:0]) begin
        fail($sformatf("SNAP_DATA0 read with SNAP_INDEX in one cycle got 0x%08h, expected 0x%08h", data, snap_before[31:0]));
      end
      wr(REG_SNAP_INDEX, 32'd20);
      wr(REG_COMMAND, CMD_ARM);
      wait_status(32'h1C0, 32'h100, 80, "capture after a read in flight");
      rd(REG_SNAP_DATA0, data);
      if (data != snap_before[31:0]) fail("capture start did not wait for the snapshot read in flight");

      // snapshot at strobe: armed and capturing refuse reads and a second arm
      wr(REG_CONTROL, CTL_SNAP_AT);
      wr(REG_COMMAND, CMD_ARM);
      rd(REG_STATUS, status);
      if (!status[ST_ARMED]) fail("arm at strobe: STATUS armed not set");
      wr_expect(REG_SNAP_INDEX, 32'd5, SLVERR);
      wr_expect(REG_COMMAND, CMD_ARM, SLVERR);
      strobe_at = core_cycle + 3;
      core_wait(8);
      rd(REG_STATUS, status);
      if (!status[ST_CAPTURE]) fail($sformatf("snapshot not capturing after strobe, STATUS 0x%03h", status));
      wr_expect(REG_SNAP_INDEX, 32'd5, SLVERR);
      wr_expect(REG_COMMAND, CMD_ARM, SLVERR);
      wait_status(32'h1C0, 32'h100, 80, "capture at strobe");
      wr_expect(REG_SNAP_INDEX, 32'd5, OKAY);
      wr(REG_CONTROL, 32'h0);

      // LMS load against update: the load wins. A unit set and DC lanes keep
      // the steps to a few LSB a cycle.
      wr(REG_COMMAND, CMD_SWAP);
      wait_status(32'h30, 32'h10, 10, "unit set active");
      lane_kind[0] = LANE_FIXED;
      lane_kind[1] = LANE_FIXED;
      lane_fixed[0] = {10'd3, 10'd3};
      lane_fixed[1] = {10'd1, 10'd1};
      core_wait(300);
      freeze_level = 1'b0;
      wait_status(32'h8, 32'h8, 40, "adapting");
      for (int i = 0; i < 3; i++) begin
        same_cycle_write_read(REG_GAIN, 32'h00300000 + 32'(i), REG_GAIN, 0, write_result, read_result, data, delta);
        if (write_result != OKAY || data > 32'h00300000 + 32'(i) + 32'h1000 || data < 32'h00300000 - 32'h1000) begin
          fail($sformatf("GAIN load during adaptation: read 0x%08h after loading 0x%08h", data, 32'h00300000 + 32'(i)));
        end
        same_cycle_write_read(REG_DELAY, 32'h00480000, REG_DELAY, 0, write_result, read_result, data, delta);
        if (write_result != OKAY || data > 32'h00481000 || data < 32'h0047F000) begin
          fail($sformatf("DELAY load during adaptation: read 0x%08h after loading 0x00480000", data));
        end
      end
      freeze_level = 1'b1;

      // counter clear against increment: every word of lane A is wrong in bit 5
      wr(REG_PATTERN_FIXED, 32'h00000003 ^ 32'h20);
      lane_fixed[0] = 20'h00003;
      wr(REG_PATTERN_CFG, 32'h00000002);
      core_wait(100);
      rd(REG_ERRORS_A + 12'd20, value);
      same_cycle_write_read(REG_COMMAND, CMD_CLEAR_A, REG_ERRORS_A + 12'd20, 0, write_result, read_result, data, delta);
      if (delta == 0 && data > 16) fail($sformatf("lane A counter 5 read %0d with its clear, %0d before", data, value));
      wr(REG_PATTERN_CFG, 32'h0);
    endtask

    // ==========================================================================
    // Run 10: lane skew
    // ==========================================================================

    // The model gives the cycle, counted from the first pop, whose pair enters
    // the alignment register first. A lane reset makes the word at the third
    // fclk edge with the port high the first one popped, and both lanes'
    // edge k falls between core edges k and k + 1, so they pop together. The
    // path from the release to the first pop and from the alignment register
    // to east_iq_valid is not specified, so the latency that most scenarios
    // share is taken for it and every scenario must show exactly that one.
    static task automatic lock_timing();
      logic [31:0] scenario [0:31];
      logic [31:0] status;
      int count;
      int first_a;
      int offset;
      int skew;
      int aligned;
      longint release_edge;
      longint rises_before;
      longint latency [1:31];
      int votes;
      int best_votes;
      longint reference;
      string what [1:31];
      for (int i = 0; i < 32; i++) scenario[i] = 32'hFFFFFFFF;
      if (!file_exists("tests/cases/lock_timing/timing.hex")) begin
        fail("case lock_timing is missing (tests/cases/lock_timing/timing.hex)");
        return;
      end
      $readmemh("tests/cases/lock_timing/timing.hex", scenario);
      count = int'(scenario[0]);
      if (count < 2 || count > 31) begin
        fail($sformatf("case lock_timing: %0d scenarios", count));
        return;
      end
      for (int i = 1; i <= count; i++) begin
        first_a = int'(scenario[i][31:24]);
        offset = int'($signed(scenario[i][23:16]));
        skew = int'(scenario[i][15:8]);
        aligned = int'(scenario[i][7:0]);
        what[i] = $sformatf("lock timing, lane A from frame position %0d, lane B offset %0d", first_a, offset);
        latency[i] = -1;

        // lane A's word at the third edge with the port high sits at first_a
        lanes_restart(LANE_RAMP, LANE_RAMP, offset, 20);
        release_edge = lane_low_end[0];
        lane_base[0] = release_edge + 2 - first_a;
        lane_base[1] = lane_base[0] + offset;
        rises_before = valid_rises;
        while (core_cycle < release_edge || valid_rises == rises_before) begin
          if (core_cycle > release_edge + 400) break;
          core_wait(1);
        end
        if (valid_rises == rises_before || valid_rise_cycle <= release_edge) begin
          fail($sformatf("%s: east_iq_valid did not rise within 400 cycles of the release", what[i]));
          continue;
        end
        latency[i] = valid_rise_cycle - release_edge - aligned;
        rd(REG_STATUS, status);
        if (status[11:9] != 3'(skew)) begin
          fail($sformatf("%s: measured skew %0d, model %0d", what[i], status[11:9], skew));
        end
      end

      // common latency
      reference = -1;
      best_votes = 0;
      for (int i = 1; i <= count; i++) begin
        votes = 0;
        for (int j = 1; j <= count; j++) if (latency[j] == latency[i]) votes++;
        if (latency[i] >= 0 && votes > best_votes) begin
          best_votes = votes;
          reference = latency[i];
        end
      end
      note($sformatf("lock timing: east_iq_valid rises %0d cycles after the model's alignment cycle, counted from the release, in %0d of %0d scenarios",
                     reference, best_votes, count));
      for (int i = 1; i <= count; i++) begin
        if (latency[i] >= 0 && latency[i] != reference) begin
          fail($sformatf("%s: first aligned pair %0d cycles off the model's cycle", what[i], latency[i] - reference));
        end
      end
    endtask

    static task automatic test_lane_skew();
      logic [31:0] status;
      logic [31:0] sticky;
      longint valid_before;
      bit lock_b_seen;
      power_up();
      wr(REG_CONTROL, CTL_FREEZE);
      coef_load_uniform(1, center_tap_word(1 << coef_frac));
      wr(REG_COMMAND, CMD_SWAP);
      wait_status(32'h10, 32'h10, 10, "unit set active");
      lane_xor[1] = 10'h155;
      for (int offset = -3; offset <= 3; offset++) begin
        lanes_restart(LANE_RAMP, LANE_RAMP, offset, 20);
        core_wait(24);
        wait_aligned($sformatf("alignment at lane B offset %0d", offset));
        rd(REG_STATUS, status);
        if (status[11:9] != 3'((8 - offset) % 8)) begin
          fail($sformatf("lane B offset %0d words: measured skew %0d, expected %0d", offset, status[11:9], (8 - offset) % 8));
        end
        snap_capture_now("capture");
        snap_clear();
        snap_fetch(0, 8, 73);
        snap_check_pairing(16, $sformatf("lane B offset %0d", offset));
      end

      lock_timing();

      // skew of 4 words is an error
      wr(REG_STICKY, 32'h1F);
      lanes_restart(LANE_RAMP, LANE_RAMP, 4, 20);
      core_wait(60);
      valid_before = valid_total;
      for (int i = 0; i < 20; i++) begin
        rd(REG_STATUS, status);
        if (status[ST_ALIGNED]) fail($sformatf("lanes aligned at a skew of 4 words, STATUS 0x%03h", status));
      end
      rd(REG_STICKY, sticky);
      if (!sticky[2]) fail($sformatf("skew of 4 words: STICKY 0x%02h has no skew error", sticky));
      wr(REG_STICKY, 32'h4);
      if (valid_total != valid_before) fail("east_iq_valid rose at a skew of 4 words");

      // A marker error in every frame of lane A keeps it from locking, since
      // no 16 words after a rising edge are all correct. Lane B locks alone.
      lanes_restart(LANE_RAMP, LANE_RAMP, 0, 20);
      inject(0, 2, 40, 8, 21'h100000);
      core_wait(10);
      wr(REG_STICKY, 32'h1F);
      valid_before = valid_total;
      lock_b_seen = 1'b0;
      while (core_cycle < lane_base[0] + 300) begin
        rd(REG_STATUS, status);
        if (status[ST_LOCK_A] || status[ST_ALIGNED]) begin
          fail($sformatf("lane A locked with a marker error in every frame, STATUS 0x%03h", status));
          break;
        end
        if (status[ST_LOCK_B]) lock_b_seen = 1'b1;
      end
      if (!lock_b_seen) fail("lane B did not lock while lane A could not");
      if (valid_total != valid_before) fail("east_iq_valid rose while lane A could not lock");
      wait_aligned("alignment after the marker errors stopped");
      rd(REG_STICKY, sticky);
      if (sticky[0]) fail($sformatf("lock of lane A reported lost although it never locked, STICKY 0x%02h", sticky));
      inject(0, 0, 0, 1, '0);

      // lane B reset alone while its offset moves from +3 to -3
      lanes_restart(LANE_RAMP, LANE_RAMP, 3, 20);
      core_wait(24);
      wait_aligned("alignment at offset +3");
      rd(REG_STATUS, status);
      if (status[11:9] != 3'd5) fail($sformatf("offset +3: skew %0d, expected 5", status[11:9]));
      lane_reset(1, 20, lane_base[0] - 3);
      core_wait(24);
      wait_aligned("realignment after lane B reset at offset -3");
      rd(REG_STATUS, status);
      if (status[11:9] != 3'd3) fail($sformatf("offset -3 after lane B reset: skew %0d, expected 3", status[11:9]));
      snap_capture_now("capture after lane B reset");
      snap_clear();
      snap_fetch(0, 8, 73);
      snap_check_pairing(16, "lane B reset from +3 to -3");
    endtask

    // ==========================================================================
    // Fractional-delay filter model
    // ==========================================================================

    static function automatic longint saturate_16(input longint value);
      if (value > 32767) return 32767;
      if (value < -32768) return -32768;
      return value;
    endfunction

    // Bg of lane B sample n
    static function automatic longint gain_corrected(input longint n, input logic [23:0] gain_acc);
      longint b;
      b = longint'($signed(lane_sample(1, n)));
      return saturate_16((b * longint'(gain_acc[23:8])) >>> 10);
    endfunction

    static function automatic longint coefficient(input logic [127:0] word, input int tap);
      logic [15:0] bits;
      bits = '0;
      for (int b = 0; b < coef_width; b++) bits[b] = word[coef_width * tap + b];
      for (int b = coef_width; b < 16; b++) bits[b] = bits[coef_width - 1];
      return longint'($signed(bits));
    endfunction

    // Residual of the snapshot word that holds raw samples m. B' of sample
    // n = m + K sums c[j] x Bg(n - dint - j), with the odd lane's word for odd n.
    static function automatic longint filter_residual(input longint m, input logic [127:0] word_even,
                                                      input logic [127:0] word_odd, input int dint,
                                                      input logic [23:0] gain_acc, output bit saturated);
      longint n;
      longint sum;
      longint shifted;
      logic [127:0] word;
      n = m + 8 + (n_taps - 1) / 2;
      word = n[0] ? word_odd : word_even;
      sum = 0;
      for (int j = 0; j < n_taps; j++) begin
        sum += coefficient(word, j) * gain_corrected(n - dint - j, gain_acc);
      end
      shifted = (sum + (longint'(1) <<< (coef_frac - 1))) >>> coef_frac;
      saturated = (shifted != saturate_16(shifted));
      return 16 * longint'($signed(lane_sample(0, m))) - saturate_16(shifted);
    endfunction

    // ==========================================================================
    // Taps, phases and a DELAY load against the filter model
    // ==========================================================================

    // 0 neither, 1 the old setting, 2 the new one, 3 both
    static function automatic int tap_fit(input int index, input longint n0, input logic [127:0] words [0:3],
                                          input int dint [0:1], input logic [23:0] gain_acc, inout int saturated);
      longint r;
      bit sat_old;
      bit sat_new;
      int fit;
      r = longint'($signed(snap_word[index][43:20]));
      fit = 0;
      if (snap_word[index][63:44] == 0) begin
        if (r == filter_residual(n0 + index, words[0], words[1], dint[0], gain_acc, sat_old)) fit |= 1;
        if (r == filter_residual(n0 + index, words[2], words[3], dint[1], gain_acc, sat_new)) fit |= 2;
        if (fit[0] && sat_old || fit[1] && sat_new) saturated++;
      end
      return fit;
    endfunction

    // The set must be inactive and the LMS frozen. Words 0 and 1 (even and
    // odd lane) go into one phase and words 2 and 3 into another. The set is
    // made active at the first phase, and DELAY is loaded with the second
    // phase and another integer delay while the snapshot captures. Every
    // captured residual must fit one setting, and the change must come once,
    // at a pair boundary.
    static task automatic tap_check(input int set, input logic [127:0] words [0:3], input logic [23:0] gain_acc,
                                    input int new_dint, input string what);
      logic [31:0] delay_word [0:1];
      int dint [0:1];
      int phase [0:1];
      int fit [0:511];
      int last_old;
      int first_new;
      int saturated;
      int old_count;
      int new_count;
      longint n0;
      bit found;
      bit ignored;
      int index;
      phase[0] = $urandom_range(0, 255);
      phase[1] = (phase[0] + $urandom_range(1, 255)) % 256;
      dint[0] = 8;
      dint[1] = new_dint;
      for (int k = 0; k < 2; k++) begin
        delay_word[k] = {8'd0, 5'(dint[k]), 8'(phase[k]), 11'($urandom)};
        coef_write(set, 0, phase[k], words[2 * k], OKAY);
        coef_write(set, 1, phase[k], words[2 * k + 1], OKAY);
      end
      wr(REG_GAIN, {8'd0, gain_acc});
      wr(REG_DELAY, delay_word[0]);
      wr(REG_COMMAND, CMD_SWAP);
      wait_status(32'h30, 32'(set) << 4, 10, {what, ": swap"});
      core_wait(30);

      // DELAY load inside the capture
      wr(REG_COMMAND, CMD_ARM);
      cfg_wait(40);
      wr(REG_DELAY, delay_word[1]);
      wait_status(32'h1C0, 32'h100, 80, {what, ": capture"});
      rd_check(REG_DELAY, delay_word[1], 32'hFFFFFFFF, {what, ": DELAY"});

      // coarse pass over both parities, then every word around the change
      snap_clear();
      for (int k = 0; k < 64; k++) snap_fetch(8 * k + (k % 2), 1, 1);
      snap_origin(what, n0, found);
      if (!found) return;
      saturated = 0;
      last_old = -1;
      first_new = 512;
      for (int k = 0; k < 64; k++) begin
        index = 8 * k + (k % 2);
        fit[index] = tap_fit(index, n0, words, dint, gain_acc, saturated);
        if (fit[index] == 1) last_old = index;
        if (fit[index] == 2 && first_new == 512) first_new = index;
      end
      if (last_old < 0 || first_new == 512 || last_old > first_new) begin
        fail($sformatf("%s: no single change from the first setting to the second (last old word %0d, first new %0d)",
                       what, last_old, first_new));
        return;
      end
      for (int i = last_old + 1; i < first_new; i++) snap_fetch(i, 1, 1);

      // Words that fit both settings (both saturated alike) leave the change
      // anywhere between the last old and the first new word.
      saturated = 0;
      last_old = -1;
      first_new = 512;
      old_count = 0;
      new_count = 0;
      for (int i = 0; i < 512; i++) begin
        if (!snap_read_ok[i]) continue;
        fit[i] = tap_fit(i, n0, words, dint, gain_acc, saturated);
        if (fit[i] == 0) begin
          fail($sformatf("%s: snapshot word %0d = 0x%016h fits neither setting (old r %0d, new r %0d)", what, i,
                         snap_word[i], filter_residual(n0 + i, words[0], words[1], dint[0], gain_acc, ignored),
                         filter_residual(n0 + i, words[2], words[3], dint[1], gain_acc, ignored)));
          return;
        end
        if (fit[i] == 1) begin
          old_count++;
          last_old = i;
        end
        if (fit[i] == 2) begin
          new_count++;
          if (first_new == 512) first_new = i;
        end
      end
      note($sformatf("%s: DELAY load reaches the residual after sample %0d, by sample %0d (%0d old, %0d new, %0d saturated)",
                     what, last_old, first_new, old_count, new_count, saturated));
      if (last_old > first_new) begin
        fail($sformatf("%s: word %0d fits the old setting after the change at %0d", what, last_old, first_new));
      end else if (last_old + 1 == first_new && first_new % 2 != 0) begin
        fail($sformatf("%s: change at odd sample %0d, so the lanes took the new window or phase apart", what,
                       first_new));
      end
    endtask

    // Every integer delay in turn, at one phase, within one capture. The
    // loads follow each other about 12 core cycles apart, so each setting
    // covers about 24 samples. Read in index order, the words must step
    // through the settings without going back, and each must be seen.
    static task automatic integer_sweep(input int set, input string what);
      logic [127:0] words [0:1];
      int phase;
      int current;
      int index;
      int single;
      bit [16:0] fits;
      bit [16:0] seen;
      longint n0;
      bit found;
      bit ignored;
      longint r;
      phase = $urandom_range(0, 255);
      words[0] = {$urandom, $urandom, $urandom, $urandom};
      words[1] = {$urandom, $urandom, $urandom, $urandom};
      coef_write(set, 0, phase, words[0], OKAY);
      coef_write(set, 1, phase, words[1], OKAY);
      wr(REG_GAIN, 32'h00400000);
      wr(REG_DELAY, {13'd0, 8'(phase), 11'd0});
      wr(REG_COMMAND, CMD_SWAP);
      wait_status(32'h30, 32'(set) << 4, 10, {what, ": swap"});
      core_wait(30);
      wr(REG_COMMAND, CMD_ARM);
      for (int k = 1; k <= 16; k++) wr(REG_DELAY, {8'd0, 5'(k), 8'(phase), 11'd0});
      wait_status(32'h1C0, 32'h100, 80, {what, ": capture"});

      snap_clear();
      for (int k = 0; k < 128; k++) snap_fetch(4 * k + (k % 2), 1, 1);
      snap_origin(what, n0, found);
      if (!found) return;
      current = 0;
      seen = '0;
      for (int k = 0; k < 128; k++) begin
        index = 4 * k + (k % 2);
        r = longint'($signed(snap_word[index][43:20]));
        fits = '0;
        for (int d = 0; d <= 16; d++) begin
          if (snap_word[index][63:44] == 0
              && r == filter_residual(n0 + index, words[0], words[1], d, 24'h400000, ignored)) fits[d] = 1'b1;
        end
        while (current <= 16 && !fits[current]) current++;
        if (current > 16) begin
          fail($sformatf("%s: snapshot word %0d = 0x%016h fits no integer delay at or after the last one seen",
                         what, index, snap_word[index]));
          return;
        end
        single = -1;
        for (int d = 0; d <= 16; d++) if (fits == 17'(1) << d) single = d;
        if (single >= 0) seen[single] = 1'b1;
      end
      note($sformatf("%s: integer delays seen alone 0x%05h", what, seen));
      if (seen != '1) fail($sformatf("%s: not every integer delay 0 to 16 was seen (0x%05h)", what, seen));
    endtask

    // ==========================================================================
    // Run 11: set swap and snapshot
    // ==========================================================================

    // The snapshot case gives the expected word of every lane A sample index,
    // so a captured word locates itself in the table and the words after it
    // must follow one index at a time.
    static task automatic check_snapshot_table(input int words, input string what);
      int origin;
      int first;
      origin = -1;
      first = -1;
      for (int i = 0; i < 512 && first < 0; i++) begin
        if (snap_read_ok[i]) first = i;
      end
      for (int n = 0; n < 2 * file_words && origin < 0; n++) begin
        if (snap_table[n] === snap_word[first]) origin = n - first;
      end
      if (origin < 0) begin
        fail($sformatf("%s: snapshot word %0d = 0x%016h is not in the model table", what, first, snap_word[first]));
        return;
      end
      note($sformatf("%s: snapshot word 0 is lane A sample %0d", what, origin));
      for (int i = first; i < 512; i++) begin
        if (snap_read_ok[i] && snap_table[origin + i] !== snap_word[i]) begin
          fail($sformatf("%s: snapshot word %0d = 0x%016h, model 0x%016h for sample %0d", what, i, snap_word[i],
                         snap_table[origin + i], origin + i));
          break;
        end
      end
    endtask

    static task automatic test_swap_snapshot();
      logic [31:0] status;
      logic [63:0] snap_data;
      logic [127:0] taps [0:3];
      int rounding_level;
      int result;
      bit ok;
      int frame;
      int outputs;
      int transition;
      bit old_rel;
      bit new_rel;
      longint wait_limit;
      load_case("snapshot", ok);
      if (!ok) return;
      for (int n = 0; n < 2 * file_words; n++) snap_table[n] = 'x;
      $readmemh("tests/cases/snapshot/snapshot_expected.hex", snap_table);
      outputs = int'(params[8]);
      power_up();

      // model set active in set 1, unit taps waiting in set 0
      wr(REG_LMS_CFG, params[3]);
      wr(REG_NCO_FCW, params[2]);
      coef_load_files(1);
      wr(REG_COMMAND, CMD_SWAP);
      wait_status(32'h30, 32'h10, 10, "model set active");
      coef_load_uniform(0, center_tap_word(1 << coef_frac));
      wr(REG_CONTROL, CTL_FREEZE);
      wr(REG_GAIN, params[4]);
      wr(REG_DELAY, params[5]);
      wr(REG_CONTROL, params[6] | CTL_SNAP_AT);

      // model case with a capture armed for a strobe inside the data
      capture_count = 0;
      capture_max = outputs;
      freeze_at_output = -1;
      capture_on = 1'b1;
      lanes_restart(LANE_FILE, LANE_FILE, int'($signed(params[7])), 2);
      wr(REG_COMMAND, CMD_ARM);
      rd(REG_STATUS, status);
      if (status[7:6] != 2'b01) fail($sformatf("arm at strobe: STATUS 0x%03h", status));
      wait_limit = core_cycle + 2000 + 2 * longint'(outputs);
      while (capture_count < 600 && core_cycle < wait_limit) core_wait(16);
      strobe_at = core_cycle + 3;
      while (capture_count < outputs && core_cycle < wait_limit) core_wait(64);
      capture_on = 1'b0;
      if (capture_count < outputs) begin
        fail($sformatf("snapshot case: %0d of %0d outputs", capture_count, outputs));
        return;
      end
      compare_case("snapshot", frame);
      wait_status(32'h1C0, 32'h100, 10, "capture at strobe complete");
      snap_clear();
      snap_fetch(0, 32, 1);
      snap_fetch(32, 30, 16);
      check_snapshot_table(32, "capture at strobe");

      // the file is nearly used up, so the lanes go on with a ramp in pairs
      lane_xor[1] = 10'h155;
      lane_kind[0] = LANE_RAMP;
      lane_kind[1] = LANE_RAMP;
      wr(REG_CONTROL, CTL_FREEZE);
      wr(REG_GAIN, ACC_RESET);
      wr(REG_DELAY, ACC_RESET);

      // swap at once to the unit set, then load half taps into set 1
      wr(REG_COMMAND, CMD_SWAP);
      wait_status(32'h30, 32'h00, 10, "swap at once to set 0");
      core_wait(20);
      snap_capture_now("capture with the unit set");
      snap_clear();
      snap_fetch(0, 16, 32);
      snap_check_pairing(16, "unit set capture");
      coef_load_uniform(1, center_tap_word(1 << (coef_frac - 1)));
      wr(REG_COMMAND, CMD_SWAP);
      wait_status(32'h30, 32'h10, 10, "swap at once to set 1");
      core_wait(20);
      snap_capture_now("capture with the half set");
      snap_clear();
      snap_fetch(0, 16, 32);
      snap_check_pairing(8, "half set capture");

      // swap and capture at one strobe: one change of set, at a pair boundary
      wr(REG_CONTROL, CTL_FREEZE | CTL_SWAP_AT | CTL_SNAP_AT);
      wr(REG_COMMAND, CMD_SWAP);
      wr(REG_COMMAND, CMD_ARM);
      rd(REG_STATUS, status);
      if (status[7:4] != 4'b0111) fail($sformatf("swap and arm at strobe: STATUS 0x%03h", status));
      strobe_at = core_cycle + 5;
      wait_status(32'h1F0, 32'h100, 80, "capture and swap at strobe");
      snap_clear();
      snap_fetch(0, 48, 1);
      transition = -1;
      for (int i = 0; i < 48; i++) begin
        old_rel = snap_relation(snap_word[i], 8);
        new_rel = snap_relation(snap_word[i], 16);
        if (transition < 0 && new_rel && !old_rel) transition = i;
        if (transition < 0 && !old_rel) fail($sformatf("word %0d before the set change fits neither set", i));
        if (transition >= 0 && !new_rel) fail($sformatf("word %0d after the set change at %0d fits the old set", i, transition));
      end
      note($sformatf("swap at strobe reaches the residual at snapshot sample %0d", transition));
      if (transition < 0 || transition > 40) fail($sformatf("set change at snapshot sample %0d", transition));
      if (transition > 0 && transition % 2 != 0) fail($sformatf("set change at odd sample %0d, so the lanes swapped apart", transition));
      for (int i = 0; i < 512; i++) snap_read_ok[i] = (i < 48 && i >= transition + 2);
      snap_check_pairing(16, "capture at strobe");

      // Every tap of both sets, and a DELAY load, against the filter model.
      // Random words and their complements make every coefficient bit one in
      // one setting.
      wr(REG_CONTROL, CTL_FREEZE);
      rounding_level = 2 * $urandom_range(0, 255) + 1;
      for (int set = 1; set >= 0; set--) begin
        taps[0] = {$urandom, $urandom, $urandom, $urandom};
        taps[1] = {$urandom, $urandom, $urandom, $urandom};
        taps[2] = ~taps[0];
        taps[3] = ~taps[1];
        tap_check(set, taps, (set == 1) ? 24'hA00000 : 24'h2D5A00, (set == 1) ? 10 : 7,
                  $sformatf("set %0d taps", set));
      end

      // Lane B alternates +v and -v with v odd, and the gain passes it
      // unchanged. Odd taps whose alternating sum is +0.5 (then -0.5) put
      // every y exactly on the rounding point with bit 0 of every product
      // set.
      lane_fixed[1] = {10'(-rounding_level), 10'(rounding_level)};
      lane_kind[1] = LANE_FIXED;
      taps[0] = rounding_word(1'b0);
      taps[1] = taps[0];
      taps[2] = rounding_word(1'b1);
      taps[3] = taps[2];
      tap_check(1, taps, 24'h040000, 6, "rounding point");
      lane_kind[1] = LANE_RANDOM;
      integer_sweep(0, "integer delay sweep");

      // A refused read leaves SNAP_DATA as it was. After a cfg reset it no
      // longer holds the word last read, so a refused read that loaded
      // anything would show.
      snap_read(3, result, snap_data);
      if (result != OKAY || snap_data == 0) fail($sformatf("snapshot word 3 read %s, 0x%016h", resp_name(result), snap_data));
      cfg_reset_pulse(cfg_cycle + 2, CFG_RESET_MIN);
      wait_cfg_reset_end();
      rd(REG_SNAP_DATA0, snap_data[31:0]);
      rd(REG_SNAP_DATA1, snap_data[63:32]);
      wr(REG_CONTROL, CTL_FREEZE | CTL_SNAP_AT);
      wr(REG_COMMAND, CMD_ARM);
      wr_expect(REG_SNAP_INDEX, 32'd5, SLVERR);
      rd_check(REG_SNAP_DATA0, snap_data[31:0], 32'hFFFFFFFF, "SNAP_DATA0 after a refused snapshot read");
      rd_check(REG_SNAP_DATA1, snap_data[63:32], 32'hFFFFFFFF, "SNAP_DATA1 after a refused snapshot read");
      strobe_at = core_cycle + 3;
      wait_status(32'h1C0, 32'h100, 80, "capture after the refused read");
    endtask

    // ==========================================================================
    // Run 12: registers and pattern checker
    // ==========================================================================

    static task automatic rw_check(input logic [11:0] address, input logic [31:0] mask, input string name);
      logic [31:0] data;
      wr(address, 32'hFFFFFFFF);
      rd_check(address, mask, 32'hFFFFFFFF, {name, " all ones"});
      wr(address, 32'hA5C3965A);
      rd_check(address, 32'hA5C3965A & mask, 32'hFFFFFFFF, {name, " pattern"});
      wr(address, 32'h0);
      rd_check(address, 32'h0, 32'hFFFFFFFF, {name, " zero"});
    endtask

    static task automatic ro_check(input logic [11:0] address, input string name);
      logic [31:0] previous;
      int result;
      rd(address, previous);
      axi_write(address, ~previous, result);
      if (result != OKAY && result != SLVERR) fail($sformatf("write to read-only %s answered %s", name, resp_name(result)));
      rd_check(address, previous, 32'hFFFFFFFF, {name, " after a write"});
    endtask

    static task automatic test_registers();
      logic [31:0] data;
      logic [31:0] status;
      logic [127:0] word;
      int result;
      int expected [0:20];
      bit either [0:20];
      logic [11:0] unmapped [0:13];
      longint word_index;
      power_up();

      // reset values and access types
      check_cfg_reset_values("reset value");
      check_core_reset_values(1'b0, "reset value");
      for (int i = 1; i < 4; i++) rd_check(REG_ID + 12'(i), ID_VALUE, 32'hFFFFFFFF, "address bits [1:0] ignored");
      wr(REG_CONTROL, CTL_FREEZE);
      rw_check(REG_LMS_CFG, 32'h001F1F0F, "LMS_CFG");
      rw_check(REG_NCO_FCW, 32'hFFFFFFFF, "NCO_FCW");
      rw_check(REG_PATTERN_CFG, 32'h00000033, "PATTERN_CFG");
      rw_check(REG_PATTERN_FIXED, 32'h000FFFFF, "PATTERN_FIXED");
      rw_check(REG_SCRATCH, 32'hFFFFFFFF, "SCRATCH");
      for (int i = 0; i < 4; i++) rw_check(REG_COEF_DATA0 + 12'(4 * i), 32'hFFFFFFFF, "COEF_DATA");
      rw_check(REG_CONTROL, 32'h0000000F, "CONTROL");
      wr(REG_CONTROL, CTL_FREEZE);
      wr(REG_GAIN, 32'hFFFFFFFF);
      rd_check(REG_GAIN, 32'h00FFFFFF, 32'hFFFFFFFF, "GAIN all ones");
      wr(REG_GAIN, 32'h00A5C396);
      rd_check(REG_GAIN, 32'h00A5C396, 32'hFFFFFFFF, "GAIN pattern");
      wr(REG_DELAY, DELAY_MAX);
      rd_check(REG_DELAY, DELAY_MAX, 32'hFFFFFFFF, "DELAY maximum");
      wr(REG_DELAY, 32'h0012C396);
      rd_check(REG_DELAY, 32'h0012C396, 32'hFFFFFFFF, "DELAY pattern");
      wr(REG_DELAY, 32'h00880000);
      rd_check(REG_DELAY, DELAY_MAX, 32'hFFFFFFFF, "DELAY load just above DMAX");
      wr(REG_DELAY, 32'hFFFFFFFF);
      rd_check(REG_DELAY, DELAY_MAX, 32'hFFFFFFFF, "DELAY load of all ones");
      ro_check(REG_ID, "ID");
      ro_check(REG_PARAMS, "PARAMS");
      ro_check(REG_STATUS, "STATUS");
      ro_check(REG_SNAP_DATA0, "SNAP_DATA0");
      ro_check(REG_SNAP_DATA1, "SNAP_DATA1");
      ro_check(REG_ERRORS_A + 12'd8, "ERRORS_A[2]");
      ro_check(REG_ERRORS_B + 12'd80, "ERRORS_B[20]");
      axi_read(REG_COMMAND, result, data);
      if (result == DECERR || result < 0) fail($sformatf("read of write-only COMMAND answered %s", resp_name(result)));
      axi_read(REG_COEF_ACCESS, result, data);
      if (result == DECERR || result < 0) fail($sformatf("read of write-only COEF_ACCESS answered %s", resp_name(result)));
      axi_read(REG_SNAP_INDEX, result, data);
      if (result == DECERR || result < 0) fail($sformatf("read of write-only SNAP_INDEX answered %s", resp_name(result)));

      // unmapped addresses
      unmapped = '{12'h02C, 12'h038, 12'h03C, 12'h054, 12'h058, 12'h05C, 12'h06C, 12'h070, 12'h0FC, 12'h154,
                   12'h17C, 12'h1D4, 12'h200, 12'hFFC};
      for (int i = 0; i < 14; i++) begin
        rd_expect(unmapped[i], DECERR);
        wr_expect(unmapped[i], 32'h12345678, DECERR);
      end
      rd_check(REG_SCRATCH, 32'h0, 32'hFFFFFFFF, "SCRATCH after writes to unmapped addresses");

      // held responses
      bready_delay = 3;
      rready_delay = 2;
      wr(REG_SCRATCH, 32'h13579BDF);
      rd_check(REG_SCRATCH, 32'h13579BDF, 32'hFFFFFFFF, "delayed ready");
      bready_delay = 0;
      rready_delay = 0;

      // Whole words through each macro of both sets, and their complements
      // at the complement phase
      for (int pass = 0; pass < 2; pass++) begin
        for (int lane = 0; lane < 2; lane++) begin
          logic [127:0] pattern;
          int phase;
          pattern = {$urandom, $urandom, $urandom, $urandom};
          phase = $urandom_range(0, 255);
          coef_write(1 - pass, lane, phase, pattern, OKAY);
          coef_write(1 - pass, lane, 255 - phase, ~pattern, OKAY);
          coef_check(1 - pass, lane, phase, pattern, "word through the macro");
          coef_check(1 - pass, lane, 255 - phase, ~pattern, "complement word through the macro");
        end
        wr(REG_COMMAND, CMD_SWAP);
        wait_status(32'h30, 32'(1 - pass) << 4, 10, "swap for the word test");
      end

      // SLVERR on the active set, and while the core is in reset
      word = {4{32'h0F0F1234}};
      coef_write(1, 0, 9, word, OKAY);
      coef_write(0, 0, 9, ~word, SLVERR);
      core_reset_pulse(core_cycle + 4, 200);
      core_wait(10);
      rd_expect(REG_STATUS, SLVERR);
      rd_expect(REG_ERRORS_A, SLVERR);
      wr_expect(REG_GAIN, 32'h00111111, SLVERR);
      wr_expect(REG_COMMAND, CMD_SWAP, SLVERR);
      coef_write(1, 0, 9, ~word, SLVERR);
      rd_check(REG_SCRATCH, 32'h13579BDF, 32'hFFFFFFFF, "cfg register during core reset");
      wait_core_reset_end();
      cfg_wait(6);
      rd_check(REG_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after core reset");
      coef_check(1, 0, 9, word, "word after refused writes");

      // snapshot SLVERR while armed and capturing
      wr(REG_CONTROL, CTL_SNAP_AT);
      wr(REG_COMMAND, CMD_ARM);
      wait_status(32'h1C0, 32'h040, 4, "armed");
      wr_expect(REG_SNAP_INDEX, 32'd0, SLVERR);
      strobe_at = core_cycle + 3;
      wait_status(32'h1C0, 32'h080, 4, "capturing");
      wr_expect(REG_SNAP_INDEX, 32'd0, SLVERR);
      wait_status(32'h1C0, 32'h100, 80, "complete");
      wr_expect(REG_SNAP_INDEX, 32'd0, OKAY);
      wr(REG_CONTROL, CTL_FREEZE);

      // ramp mode, clean then with single errors
      lanes_restart(LANE_RAMP, LANE_RAMP, 0, 20);
      core_wait(24);
      wait_aligned("ramp lanes");
      wr(REG_PATTERN_CFG, 32'h00000011);
      core_wait(40);
      wr(REG_COMMAND, CMD_CLEAR_A | CMD_CLEAR_B);
      core_wait(100);
      for (int b = 0; b < 21; b++) begin
        expected[b] = 0;
        either[b] = 1'b0;
      end
      check_counters(0, expected, either, "clean ramp");
      check_counters(1, expected, either, "clean ramp");

      // Lane A: even sample bit 3 of one word. Lane B: odd sample bit 4 of three
      // words. Whether the next sample is judged against the received or the
      // ideal ramp is open, so the following bit may count too.
      word_index = lane_a_word_at(core_cycle + 40);
      word_index = word_index - (word_index % 8) + 8;
      inject(0, word_index, 1, 1, 21'h8);
      inject(1, word_index, 3, 16, 21'h10 << 10);
      core_wait(200);
      expected[3] = 1;
      expected[13] = 1;
      either[13] = 1'b1;
      check_counters(0, expected, either, "ramp with one error");
      for (int b = 0; b < 21; b++) begin
        expected[b] = 0;
        either[b] = 1'b0;
      end
      expected[14] = 3;
      expected[4] = 3;
      either[4] = 1'b1;
      check_counters(1, expected, either, "ramp with three errors");

      // lane A marker error: lock lost, counted once, both lanes relock
      wr(REG_STICKY, 32'h1F);
      rd_check(REG_STICKY, 32'h0, 32'hFFFFFFFF, "STICKY cleared");
      word_index = lane_a_word_at(core_cycle + 40);
      word_index = word_index - (word_index % 8) + 8;
      inject(0, word_index + 1, 1, 1, 21'h100000);
      core_wait(60);
      wait_aligned("relock after marker error");
      rd(REG_STICKY, data);
      if (data[0] != 1'b1) fail($sformatf("marker error on lane A: STICKY 0x%02h", data));
      wr(REG_STICKY, 32'h0);
      rd(REG_STICKY, data);
      if (data[0] != 1'b1) fail("STICKY bit cleared by writing zero");
      wr(REG_STICKY, 32'h1);
      rd(REG_STICKY, data);
      if (data[0] != 1'b0) fail("STICKY bit not cleared by writing one");
      rd(REG_ERRORS_A + 12'd80, data);
      if (data != 1) fail($sformatf("lane A marker counter %0d after one marker error, expected 1", data));
      rd(REG_ERRORS_A + 12'd12, data);
      if (data != 1) fail($sformatf("lane A bit 3 counter %0d after relock, expected 1", data));

      // counter clear per lane
      wr(REG_COMMAND, CMD_CLEAR_A);
      for (int b = 0; b < 21; b++) begin
        expected[b] = 0;
        either[b] = 1'b0;
      end
      check_counters(0, expected, either, "after clear of lane A");
      rd(REG_ERRORS_B + 12'd56, data);
      if (data != 3) fail($sformatf("lane B bit 14 counter %0d after a clear of lane A, expected 3", data));
      wr(REG_COMMAND, CMD_CLEAR_B);
      check_counters(1, expected, either, "after clear of lane B");

      // fixed mode with counted errors, and off mode counting nothing
      wr(REG_PATTERN_FIXED, 32'h0005A5A5);
      lane_fixed[0] = 20'h5A5A5;
      lane_fixed[1] = 20'h5A5A5;
      lane_kind[0] = LANE_FIXED;
      lane_kind[1] = LANE_FIXED;
      core_wait(30);
      wr(REG_PATTERN_CFG, 32'h00000022);
      core_wait(30);
      wr(REG_COMMAND, CMD_CLEAR_A | CMD_CLEAR_B);
      word_index = lane_a_word_at(core_cycle + 40);
      inject(0, word_index, 5, 3, 21'h080081);
      inject(1, word_index, 2, 5, 21'h001000);
      core_wait(100);
      expected[0] = 5;
      expected[7] = 5;
      expected[19] = 5;
      check_counters(0, expected, either, "fixed with errors");
      for (int b = 0; b < 21; b++) expected[b] = 0;
      expected[12] = 2;
      check_counters(1, expected, either, "fixed with errors");
      wr(REG_PATTERN_CFG, 32'h0);
      inject(0, lane_a_word_at(core_cycle + 40), 4, 1, 21'h000002);
      core_wait(80);
      expected[12] = 0;
      expected[0] = 5;
      expected[7] = 5;
      expected[19] = 5;
      check_counters(0, expected, either, "off mode");

      // FIFO underflow of lane B by a short stop of its clock
      wr(REG_STICKY, 32'h1F);
      fclk_run[1] = 1'b0;
      core_wait(12);
      fclk_run[1] = 1'b1;
      core_wait(20);
      rd(REG_STICKY, data);
      if (data[4] != 1'b1) fail($sformatf("lane B clock stopped for 12 cycles: STICKY 0x%02h has no FIFO error", data));
      wait_aligned("relock after FIFO error");
      wr(REG_STICKY, 32'h10);
      rd(REG_STICKY, data);
      if (data[4] != 1'b0) fail($sformatf("STICKY 0x%02h after clearing bit 4", data));

      // FIFO overflow of lane A by 16 words at twice the rate
      wr(REG_STICKY, 32'h1F);
      fclk_burst[0] = 16;
      core_wait(40);
      rd(REG_STICKY, data);
      if (data[3] != 1'b1) fail($sformatf("lane A clock at twice the rate for 16 words: STICKY 0x%02h has no FIFO error", data));
      wait_aligned("relock after FIFO overflow");
      wr(REG_STICKY, 32'h08);
      rd(REG_STICKY, data);
      if (data[3] != 1'b0) fail($sformatf("STICKY 0x%02h after clearing bit 3", data));

      // adapting flag follows both freezes
      wr(REG_CONTROL, 32'h0);
      freeze_level = 1'b0;
      wait_status(32'h8, 32'h8, 20, "adapting");
      wr(REG_CONTROL, CTL_FREEZE);
      wait_status(32'h8, 32'h0, 4, "freeze bit");
      wr(REG_CONTROL, 32'h0);
      freeze_level = 1'b1;
      wait_status(32'h8, 32'h0, 4, "east_lms_freeze");
      freeze_level = 1'b0;
      wait_status(32'h8, 32'h8, 20, "adapting again");
      freeze_level = 1'b1;

      // saturation of a counter in fixed mode
      wr(REG_PATTERN_FIXED, 32'h0005A5A1);
      wr(REG_PATTERN_CFG, 32'h00000002);
      wr(REG_COMMAND, CMD_CLEAR_A);
      core_wait(66000);
      for (int b = 0; b < 21; b++) expected[b] = 0;
      expected[2] = 16'hFFFF;
      check_counters(0, expected, either, "saturation");
    endtask

  endclass

  // ==========================================================================
  // AXI channel servers
  // ==========================================================================

  // One process per channel drives the handshakes, so that concurrent
  // callers on one channel queue behind the busy flag.
  initial begin : write_server
    longint hs_edge;
    int result;
    forever begin
      wait (wr_request != wr_done);
      Bench::write_server_access(wr_request_address, wr_request_data, result, hs_edge);
      wr_reply_result = result;
      wr_reply_edge = hs_edge;
      wr_done = wr_request;
    end
  end

  initial begin : read_server
    longint hs_edge;
    int result;
    logic [31:0] data;
    forever begin
      wait (rd_request != rd_done);
      Bench::read_server_access(rd_request_address, result, data, hs_edge);
      rd_reply_result = result;
      rd_reply_data = data;
      rd_reply_edge = hs_edge;
      rd_done = rd_request;
    end
  end

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin : main
    int value;
    for (int lane = 0; lane < 2; lane++) begin
      lane_kind[lane] = LANE_ZERO;
      lane_base[lane] = 0;
      lane_xor[lane] = '0;
      lane_fixed[lane] = '0;
      lane_dc[lane] = 0;
      lane_shift[lane] = 0;
      lane_low_start[lane] = 0;
      lane_low_end[lane] = NEVER;
      fclk_run[lane] = 1'b1;
      fclk_edge[lane] = 0;
      fclk_burst[lane] = 0;
      fclk_extra[lane] = 0;
      inject_first[lane] = 0;
      inject_count[lane] = 0;
      inject_stride[lane] = 1;
      inject_mask[lane] = '0;
    end
    gain_allowed[0] = ACC_RESET;
    gain_allowed[1] = ACC_RESET;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", value)) seed = value;
    if ($value$plusargs("error_limit=%d", value)) error_limit = value;
    void'($urandom(seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    half_ns = period_ns / 2.0;
    cycle_ns = 2.0 * half_ns;
    core_sample_ns = 0.6 * cycle_ns;
    cfg_pre_ns = 2.0 * cycle_ns - drive_ns - 0.05;
    if (test_name == "lane_skew") begin
      phase_a_ns = 0.70;
      phase_b_ns = 0.15;
    end
    $display("test %s, clk_core period %0.4f ns", test_name, period_ns);
    case (test_name)
      "workload":      watchdog_ns = 400000.0;
      "resets_min":    watchdog_ns = 400000.0;
      "registers":     watchdog_ns = 300000.0;
      default:         watchdog_ns = 200000.0;
    endcase
    clocks_ready = 1'b1;
    case (test_name)
      "workload":      Bench::run_case("workload", 1'b0, 1'b1);
      "lms_late":      Bench::run_case("lms_late", 1'b1, 1'b0);
      "lms_early":     Bench::run_case("lms_early", 1'b1, 1'b0);
      "resets_alone":  Bench::test_resets_alone();
      "resets_min":    Bench::test_resets_min();
      "fclk_stopped":  Bench::test_fclk_stopped();
      "delay_step":    Bench::run_case("delay_step", 1'b0, 1'b0);
      "toggles":       Bench::test_toggles();
      "collisions":    Bench::test_collisions();
      "lane_skew":     Bench::test_lane_skew();
      "swap_snapshot": Bench::test_swap_snapshot();
      "registers":     Bench::test_registers();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    Bench::core_wait(20);
    Bench::finish_run();
  end

endmodule
