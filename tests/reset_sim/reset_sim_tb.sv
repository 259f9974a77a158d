// ============================================================================
// reset_sim_tb.sv
// Four-state reset simulation with lane B stopped
// ============================================================================

`timescale 1ps/10fs

module reset_sim_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_HALF    = 444.45;
  localparam real FCLK_A_DELAY = 300.0;
  localparam real FCLK_B_DELAY = 620.0;
  localparam real DRIVE_DELAY  = 200.0;

  localparam int CORE_RESET    = 16;
  localparam int CFG_RESET     = 8;
  localparam int FCLK_RESET    = 16;
  localparam int SETTLE_CYCLES = 64;
  localparam int STOPPED_READS = 8;
  localparam int AXI_LIMIT     = 16;
  localparam int ALIGN_LIMIT   = 40;
  localparam int VALID_LIMIT   = 200;
  localparam int OUTPUT_CYCLES = 64;
  localparam int REPORT_LIMIT  = 10;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] DECERR = 2'd3;

  localparam logic [11:0] ID            = 12'h000;
  localparam logic [11:0] PARAMS        = 12'h004;
  localparam logic [11:0] CONTROL       = 12'h008;
  localparam logic [11:0] LMS_CFG       = 12'h00C;
  localparam logic [11:0] NCO_FCW       = 12'h010;
  localparam logic [11:0] PATTERN_CFG   = 12'h014;
  localparam logic [11:0] PATTERN_FIXED = 12'h018;
  localparam logic [11:0] SCRATCH       = 12'h01C;
  localparam logic [11:0] STATUS        = 12'h020;
  localparam logic [11:0] STICKY        = 12'h024;
  localparam logic [11:0] COMMAND       = 12'h028;
  localparam logic [11:0] GAIN          = 12'h030;
  localparam logic [11:0] DELAY         = 12'h034;
  localparam logic [11:0] COEF_DATA0    = 12'h040;
  localparam logic [11:0] COEF_ACCESS   = 12'h050;
  localparam logic [11:0] SNAP_DATA0    = 12'h064;
  localparam logic [11:0] SNAP_DATA1    = 12'h068;
  localparam logic [11:0] ERRORS_A      = 12'h100;
  localparam logic [11:0] ERRORS_B      = 12'h180;
  localparam logic [11:0] UNMAPPED      = 12'h800;

  localparam logic [31:0] BLOCK_ID      = 32'h414C4E43;
  localparam logic [31:0] LMS_RESET     = 32'h000C0C04;
  localparam logic [31:0] ACC_RESET     = 32'h00400000;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;

  logic        fclk_a = 1'b0;
  logic [19:0] adc_a_data = '0;
  logic        adc_a_frame = 1'b0;
  logic        rst_fclk_a_n = 1'b0;
  logic        fclk_b = 1'b0;
  logic [19:0] adc_b_data = 'x;
  logic        adc_b_frame = 1'bx;
  logic        rst_fclk_b_n = 1'b0;

  logic [31:0] east_iq;
  logic        east_iq_valid;
  logic        east_frame_strobe = 1'b0;
  logic        east_lms_freeze = 1'b0;

  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = 4'hF;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;

  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  alvinella_lnc dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_cfg rises with every second clk_core edge
  initial begin
    forever begin
      #(CORE_HALF);
      clk_core = ~clk_core;
      if (clk_core) begin
        clk_cfg = ~clk_cfg;
      end
    end
  end

  initial begin
    #(CORE_HALF + FCLK_A_DELAY);
    forever begin
      fclk_a = 1'b1;
      #(CORE_HALF);
      fclk_a = 1'b0;
      #(CORE_HALF);
    end
  end

  logic lane_b_running = 1'b0;

  initial begin
    wait (lane_b_running);
    @(posedge clk_core);
    #(FCLK_B_DELAY);
    forever begin
      fclk_b = 1'b1;
      #(CORE_HALF);
      fclk_b = 1'b0;
      #(CORE_HALF);
    end
  end

  // ==========================================================================
  // ADC lanes
  // ==========================================================================

  // Ramp samples with the 1111 0000 frame marker
  function automatic logic [20:0] lane_word(input int index);
    logic [9:0] even;
    logic [9:0] odd;
    even = 10'(2 * index);
    odd = 10'(2 * index + 1);
    return {index % 8 < 4, odd, even};
  endfunction

  int word_a = 0;
  int word_b = 0;

  always @(negedge fclk_a) begin
    {adc_a_frame, adc_a_data} = lane_word(word_a);
    word_a = word_a + 1;
  end

  always @(negedge fclk_b) begin
    {adc_b_frame, adc_b_data} = lane_word(word_b);
    word_b = word_b + 1;
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  int checks = 0;
  int errors = 0;

  // Icarus gives wrong results for $isunknown of a concatenation, so the
  // reduction XOR is used instead.
  function automatic logic known(input logic [127:0] value);
    return (^value) !== 1'bx;
  endfunction

  task automatic check(input logic pass, input string message);
    checks = checks + 1;
    if (pass !== 1'b1) begin
      errors = errors + 1;
      if (errors <= REPORT_LIMIT) begin
        $display("ERROR %0t: %s", $realtime, message);
      end
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("RESET_SIM PASS checks=%0d", checks);
    end else begin
      $display("RESET_SIM FAIL errors=%0d checks=%0d", errors, checks);
    end
    $finish;
  endtask

  // ==========================================================================
  // Control output watch
  // ==========================================================================

  logic watching = 1'b0;
  int   valid_cycles = 0;

  // On a netlist each scan_out is the last flop of its chain, which need not
  // be reset (chain 15 ends on a lane B capture flop, unknown while fclk_b is
  // stopped). scan_out is low only until the chains are stitched, so it is
  // watched on the RTL alone.
`ifdef NETLIST
  wire [15:0] scan_watched = '0;
`else
  wire [15:0] scan_watched = scan_out;
`endif

  always @(posedge clk_core) begin
    if (watching) begin
      check(known({east_iq_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                         s_axi_arready, s_axi_rvalid, scan_watched}),
            $sformatf("control output unknown: valid %b awready %b wready %b bvalid %b arready %b rvalid %b scan_out %h",
                      east_iq_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                      s_axi_arready, s_axi_rvalid, scan_watched));
`ifndef NETLIST
      check(scan_out === '0, "scan_out is not low");
`endif
      if (!lane_b_running) begin
        check(east_iq_valid === 1'b0, "east_iq_valid high while lane B is stopped");
      end
      if (east_iq_valid === 1'b1) begin
        valid_cycles = valid_cycles + 1;
        check(known(east_iq), $sformatf("east_iq unknown while valid: %h", east_iq));
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Each reset is held for its minimum length in its own clock and released
  // between edges. A skipped reset stays high from the start.

  logic core_released = 1'b0;
  logic cfg_released = 1'b0;
  logic fclk_a_released = 1'b0;

  initial begin
    rst_core_n = $test$plusargs("no_core_reset") ? 1'b1 : 1'b0;
    repeat (CORE_RESET) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    rst_cfg_n = $test$plusargs("no_cfg_reset") ? 1'b1 : 1'b0;
    repeat (CFG_RESET) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    cfg_released = 1'b1;
  end

  initial begin
    rst_fclk_a_n = 1'b0;
    repeat (FCLK_RESET) @(posedge fclk_a);
    @(negedge fclk_a);
    rst_fclk_a_n = 1'b1;
    fclk_a_released = 1'b1;
  end

  // ==========================================================================
  // AXI access
  // ==========================================================================

  // Every task starts and ends DRIVE_DELAY after a clk_cfg edge.
  task automatic next_cfg_cycle();
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycles;

    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    #1;
    cycles = 0;
    while (s_axi_arready !== 1'b1 && cycles < AXI_LIMIT) begin
      next_cfg_cycle();
      cycles = cycles + 1;
    end
    next_cfg_cycle();
    s_axi_arvalid = 1'b0;

    cycles = 0;
    while (s_axi_rvalid !== 1'b1 && cycles < AXI_LIMIT) begin
      next_cfg_cycle();
      cycles = cycles + 1;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    check(s_axi_rvalid === 1'b1, $sformatf("read of 0x%03h got no response", address));
    check(known({response, data}), $sformatf("read of 0x%03h: rresp %b rdata %h", address, response, data));
    next_cfg_cycle();
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int cycles;

    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    #1;
    cycles = 0;
    while ((s_axi_awready & s_axi_wready) !== 1'b1 && cycles < AXI_LIMIT) begin
      next_cfg_cycle();
      cycles = cycles + 1;
    end
    next_cfg_cycle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;

    cycles = 0;
    while (s_axi_bvalid !== 1'b1 && cycles < AXI_LIMIT) begin
      next_cfg_cycle();
      cycles = cycles + 1;
    end
    response = s_axi_bresp;
    check(s_axi_bvalid === 1'b1, $sformatf("write of 0x%03h got no response", address));
    check(known(response), $sformatf("write of 0x%03h: bresp %b", address, response));
    next_cfg_cycle();
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  response;

    axi_read(address, data, response);
    check(response === OKAY && data === expected,
          $sformatf("read of 0x%03h: rresp %0d rdata %h, expected OKAY %h", address, response, data, expected));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;

    axi_write(address, data, response);
    check(response === OKAY, $sformatf("write of 0x%03h: bresp %0d, expected OKAY", address, response));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] data;
  logic [1:0]  response;
  int          taps;
  int          coef_width;
  int          cycles;

  initial begin
    #(20_000_000.0);
    check(1'b0, "simulation time limit reached");
    finish_run();
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
`ifdef NETLIST
    taps = `NETLIST_TAPS;
`else
    taps = dut.N_TAPS;
`endif
    coef_width = 128 / taps < 16 ? 128 / taps : 16;

    // Resets at their minimum length
    wait (core_released && cfg_released && fclk_a_released);
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    next_cfg_cycle();
    watching = 1'b1;

    // Identity and status with lane B stopped
    expect_read(STATUS, 32'h0);
    expect_read(ID, BLOCK_ID);
    if (errors != 0) begin
      $display("ERROR %0t: unknown after reset, later steps skipped", $realtime);
      finish_run();
    end

    // Reset values
    expect_read(PARAMS, {16'd0, 8'(coef_width), 8'(taps)});
    expect_read(CONTROL, 32'h0);
    expect_read(LMS_CFG, LMS_RESET);
    expect_read(NCO_FCW, 32'h0);
    expect_read(PATTERN_CFG, 32'h0);
    expect_read(PATTERN_FIXED, 32'h0);
    expect_read(SCRATCH, 32'h0);
    expect_read(STICKY, 32'h0);
    expect_read(GAIN, ACC_RESET);
    expect_read(DELAY, ACC_RESET);
    for (int word = 0; word < 4; word++) begin
      expect_read(COEF_DATA0 + 12'(4 * word), 32'h0);
    end
    expect_read(SNAP_DATA0, 32'h0);
    expect_read(SNAP_DATA1, 32'h0);
    for (int bit_index = 0; bit_index < 21; bit_index++) begin
      expect_read(ERRORS_A + 12'(4 * bit_index), 32'h0);
      expect_read(ERRORS_B + 12'(4 * bit_index), 32'h0);
    end
    axi_read(UNMAPPED, data, response);
    check(response === DECERR, $sformatf("unmapped read: rresp %0d, expected DECERR", response));

    // Freeze, so the phase address stays on the one loaded word
    expect_write(CONTROL, 32'h1);
    expect_read(CONTROL, 32'h1);

    // Load phase 0 of set 1 and swap
    // The kit's SRAM model ORs a write into the unknown power-up word, so
    // only an all-ones word reads back known. Every coefficient is then -1.
    for (int word = 0; word < 4; word++) begin
      expect_write(COEF_DATA0 + 12'(4 * word), 32'hFFFF_FFFF);
    end
    expect_write(COEF_ACCESS, 32'h0000_0100);
    expect_write(COEF_ACCESS, 32'h0000_0300);

    // Read both words back through cleared staging
    for (int lane = 0; lane < 2; lane++) begin
      for (int word = 0; word < 4; word++) begin
        expect_write(COEF_DATA0 + 12'(4 * word), 32'h0);
      end
      expect_write(COEF_ACCESS, 32'h0001_0100 | 32'(lane << 9));
      for (int word = 0; word < 4; word++) begin
        expect_read(COEF_DATA0 + 12'(4 * word), 32'hFFFF_FFFF);
      end
    end
    expect_write(COMMAND, 32'h1);
    expect_read(STATUS, 32'h10);

    // Lane B still stopped
    for (int read = 0; read < STOPPED_READS; read++) begin
      expect_read(STATUS, 32'h10);
    end

    // Start fclk_b and release its reset
    word_b = word_a;
    lane_b_running = 1'b1;
    repeat (FCLK_RESET) @(posedge fclk_b);
    @(negedge fclk_b);
    rst_fclk_b_n = 1'b1;
    next_cfg_cycle();

    // Lanes lock and align
    cycles = 0;
    data = '0;
    while (data[2] !== 1'b1 && cycles < ALIGN_LIMIT) begin
      axi_read(STATUS, data, response);
      cycles = cycles + 1;
    end
    check(data[2] === 1'b1, $sformatf("lanes not aligned after %0d STATUS reads: %h", cycles, data));
    check(data[8:0] === 9'h017, $sformatf("STATUS %h, expected both lanes locked, aligned, set 1", data));
    $display("INFO %0t: aligned after %0d STATUS reads, skew %0d", $realtime, cycles, data[11:9]);

    // East output valid and known
    cycles = 0;
    while (east_iq_valid !== 1'b1 && cycles < VALID_LIMIT) begin
      @(posedge clk_core);
      cycles = cycles + 1;
    end
    check(east_iq_valid === 1'b1, "east_iq_valid did not rise");
    $display("INFO %0t: east_iq_valid high, east_iq %h", $realtime, east_iq);
    repeat (OUTPUT_CYCLES) @(posedge clk_core);
    check(valid_cycles >= OUTPUT_CYCLES, $sformatf("east_iq_valid high for %0d cycles only", valid_cycles));

    // Accumulators held
    next_cfg_cycle();
    axi_read(STICKY, data, response);
    check(response === OKAY, "STICKY read not OKAY");
    expect_read(GAIN, ACC_RESET);
    expect_read(DELAY, ACC_RESET);
    $display("INFO %0t: east_iq_valid high for %0d cycles, east_iq %h, STICKY %h", $realtime, valid_cycles, east_iq, data);

    finish_run();
  end

endmodule
