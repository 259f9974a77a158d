// ============================================================================
// crossing_tb.sv
// Lane crossings with skewed pointer and flag bits
// ============================================================================

`timescale 1ps/1fs

module crossing_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real PERIOD  = 888.9;
  localparam real HALF    = PERIOD / 2.0;
  localparam real QUARTER = PERIOD / 4.0;
  localparam real DRIVE   = 100.0;

  // Every crossing delay lies in 0 to LATEST, inside the one-period bound
  // of the crossings and clear of the next core edge.
  localparam real LATEST  = 880.0;

  localparam int CORE_RESET     = 16;
  localparam int FCLK_RESET     = 16;
  localparam int BURST_WORDS    = 16;
  localparam int DIRECTED       = 32;
  localparam int RESTART_LIMIT  = 60;
  localparam int RELOCK_LIMIT   = 300;
  localparam int OVERFLOW_WAIT  = 56;
  localparam int SETTLE_CYCLES  = 8;
  localparam int REPORT_LIMIT   = 10;

  localparam logic [3:0] STICKY_CLEAR = 4'd8;

  localparam int MARKER_A = 0;
  localparam int MARKER_B = 1;
  localparam int RESET_A  = 2;
  localparam int RESET_B  = 3;

  // ==========================================================================
  // Ports and units
  // ==========================================================================

  logic        clk_core   = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [1:0]  fclk       = '0;
  logic [1:0]  rst_fclk_n = '0;
  logic [20:0] adc_word [2];

  logic        req_valid = 1'b0;
  logic [3:0]  req_op    = '0;
  logic [4:0]  req_wdata = '0;

  logic        core_rst;
  logic        fclk_a_rst;
  logic        fclk_b_rst;
  logic        lane_rst_state;

  logic [4:0]  wr_gray_a;
  logic        wr_idle_a;
  logic        overflow_a;
  logic [20:0] rd_data_a;
  logic [3:0]  rd_addr_a;
  logic [4:0]  rd_gray_a;

  logic [4:0]  wr_gray_b;
  logic        wr_idle_b;
  logic        overflow_b;
  logic [20:0] rd_data_b;
  logic [3:0]  rd_addr_b;
  logic [4:0]  rd_gray_b;

  logic        lock_a;
  logic        lock_b;
  logic        aligned;
  logic [2:0]  skew;
  logic [4:0]  sticky;

  // read pointers as each write side sees them
  wire  [9:0]  pointer_core = {rd_gray_b, rd_gray_a};
  logic [9:0]  pointer_fclk;
  wire  [1:0]  overflow = {overflow_b, overflow_a};

  // write pointers and flags as lane_align sees them
  wire  [13:0] write_fclk = {overflow_b, wr_idle_b, wr_gray_b, overflow_a, wr_idle_a, wr_gray_a};
  logic [13:0] write_core;

  reset_chain #(
    .STAGES (4)
  ) u_reset_chain_core (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .rst_first (),
    .rst_last  (core_rst)
  );

  reset_chain #(
    .STAGES (2)
  ) u_reset_chain_fclk_a (
    .clk       (fclk[0]),
    .rst_n     (rst_fclk_n[0]),
    .rst_first (),
    .rst_last  (fclk_a_rst)
  );

  reset_chain #(
    .STAGES (2)
  ) u_reset_chain_fclk_b (
    .clk       (fclk[1]),
    .rst_n     (rst_fclk_n[1]),
    .rst_first (),
    .rst_last  (fclk_b_rst)
  );

`ifdef READ_RESTART
  logic       read_restart;
  logic [1:0] read_restart_fclk;
`endif

  lane_capture u_lane_capture_a (
    .fclk         (fclk[0]),
    .rst          (fclk_a_rst),
    .core_rst     (lane_rst_state),
    .scan_en      (1'b0),
    .adc_data     (adc_word[0][19:0]),
    .adc_frame    (adc_word[0][20]),
    .rd_gray      (pointer_fclk[4:0]),
    .rd_addr      (rd_addr_a),
`ifdef READ_RESTART
    .read_restart (read_restart_fclk[0]),
`endif
    .wr_gray      (wr_gray_a),
    .wr_idle      (wr_idle_a),
    .overflow     (overflow_a),
    .rd_data      (rd_data_a)
  );

  lane_capture u_lane_capture_b (
    .fclk         (fclk[1]),
    .rst          (fclk_b_rst),
    .core_rst     (lane_rst_state),
    .scan_en      (1'b0),
    .adc_data     (adc_word[1][19:0]),
    .adc_frame    (adc_word[1][20]),
    .rd_gray      (pointer_fclk[9:5]),
    .rd_addr      (rd_addr_b),
`ifdef READ_RESTART
    .read_restart (read_restart_fclk[1]),
`endif
    .wr_gray      (wr_gray_b),
    .wr_idle      (wr_idle_b),
    .overflow     (overflow_b),
    .rd_data      (rd_data_b)
  );

  lane_align u_lane_align (
    .clk            (clk_core),
    .rst            (core_rst),
    .rst_state      (lane_rst_state),
`ifdef READ_RESTART
    .read_restart   (read_restart),
`endif

    .rst_fclk_a_n   (rst_fclk_n[0]),
    .wr_gray_a      (write_core[4:0]),
    .wr_idle_a      (write_core[5]),
    .overflow_a     (write_core[6]),
    .rd_data_a      (rd_data_a),
    .rd_addr_a      (rd_addr_a),
    .rd_gray_a      (rd_gray_a),

    .rst_fclk_b_n   (rst_fclk_n[1]),
    .wr_gray_b      (write_core[11:7]),
    .wr_idle_b      (write_core[12]),
    .overflow_b     (write_core[13]),
    .rd_data_b      (rd_data_b),
    .rd_addr_b      (rd_addr_b),
    .rd_gray_b      (rd_gray_b),

    .req_valid      (req_valid),
    .req_op         (req_op),
    .req_wdata      (req_wdata),

    .x_a_e          (),
    .x_a_o          (),
    .x_b_e          (),
    .x_b_o          (),
    .x_valid        (),
    .x_first        (),

    .lock_a         (lock_a),
    .lock_b         (lock_b),
    .aligned        (aligned),
    .skew           (skew),
    .sticky         (sticky),

    .pw_word_a      (),
    .pw_frame_a     (),
    .pw_valid_a     (),
    .pw_locked_a    (),
    .pw_frame_pos_a (),

    .pw_word_b      (),
    .pw_frame_b     (),
    .pw_valid_b     (),
    .pw_locked_b    (),
    .pw_frame_pos_b ()
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  real         phase [2];
  int          rounds = DIRECTED + 8;
  logic [31:0] random_state;
  bit          started = 1'b0;

  // lane stimulus, by forwarded clock edge
  longint      edge_count [2];
  longint      low_start [2];
  longint      low_end [2];
  longint      inject_word [2];
  int          burst [2];

  // crossing delays, one per wire
  real         pointer_delay [10];
  realtime     pointer_arrival [10];
  real         restart_delay [2];
  realtime     restart_arrival [2];
  real         write_delay [14];
  realtime     write_arrival [14];
  string       assignment = "";

  // results
  bit          watching = 1'b0;
  int          real_lane = -1;
  string       test_name = "bring-up";
  int          restarts = 0;
  int          false_fulls = 0;
  int          false_overflows = 0;
  int          false_errors = 0;
  int          mixed_writes = 0;
  int          flags_set = 0;
  int          real_reported = 0;
  int          real_missed = 0;
  int          errors = 0;
  bit [1:0]    overflow_rose;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void report(input string kind, input int count, input string message);
    if (count <= REPORT_LIMIT) begin
      $display("%s %0.1f ps [%s, %s] %s", kind, $realtime, test_name, assignment, message);
    end
  endfunction

  function automatic void error(input string message);
    errors++;
    report("ERROR", errors, message);
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic real random_delay();
    return LATEST * real'(next_random() % 1001) / 1000.0;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    wait (started);
    forever begin
      #(HALF);
      clk_core = 1'b1;
      #(HALF);
      clk_core = 1'b0;
    end
  end

  // Each forwarded clock rises at its phase after every core edge. A burst
  // cycle adds a second rising edge in the same period, so the lane writes
  // two words in it. Words and reset change at the falling edges.
  for (genvar lane = 0; lane < 2; lane++) begin : lanes
    initial begin : forwarded_clock
      wait (started);
      @(posedge clk_core);
      #(phase[lane]);
      forever begin
        fclk[lane] = 1'b1;
        edge_count[lane]++;
        if (burst[lane] > 0) begin
          burst[lane]--;
          #(QUARTER);
          fclk[lane] = 1'b0;
          lane_inputs(lane);
          #(QUARTER);
          fclk[lane] = 1'b1;
          edge_count[lane]++;
          #(QUARTER);
          fclk[lane] = 1'b0;
          lane_inputs(lane);
          #(QUARTER);
        end else begin
          #(HALF);
          fclk[lane] = 1'b0;
          lane_inputs(lane);
          #(HALF);
        end
      end
    end
  end

  // ==========================================================================
  // Lane words and resets
  // ==========================================================================

  function automatic logic [20:0] lane_word(input int lane, input longint index);
    logic marker;
    marker = (index % 8) < 4;
    if (index == inject_word[lane]) begin
      marker = !marker;
    end
    return {marker, 20'(index * (lane + 1))};
  endfunction

  // word and reset level for the next rising edge
  task automatic lane_inputs(input int lane);
    longint next_edge;
    next_edge = edge_count[lane] + 1;
    adc_word[lane] = lane_word(lane, next_edge);
    rst_fclk_n[lane] = !(next_edge >= low_start[lane] && next_edge < low_end[lane]);
  endtask

  // ==========================================================================
  // Crossing delays
  // ==========================================================================

  // Transport delay on each wire. An event never overtakes the one before,
  // so a change of delays cannot reorder a wire's values.
  for (genvar i = 0; i < 10; i++) begin : pointer_lines
    always @(pointer_core[i]) begin : line
      realtime arrival;
      arrival = $realtime + pointer_delay[i];
      if (arrival < pointer_arrival[i]) begin
        arrival = pointer_arrival[i];
      end
      pointer_arrival[i] = arrival;
      pointer_fclk[i] <= #(arrival - $realtime) pointer_core[i];
    end
  end

`ifdef READ_RESTART
  for (genvar lane = 0; lane < 2; lane++) begin : restart_lines
    always @(read_restart) begin : line
      realtime arrival;
      arrival = $realtime + restart_delay[lane];
      if (arrival < restart_arrival[lane]) begin
        arrival = restart_arrival[lane];
      end
      restart_arrival[lane] = arrival;
      read_restart_fclk[lane] <= #(arrival - $realtime) read_restart;
    end
  end
`endif

  for (genvar i = 0; i < 14; i++) begin : write_lines
    always @(write_fclk[i]) begin : line
      realtime arrival;
      arrival = $realtime + write_delay[i];
      if (arrival < write_arrival[i]) begin
        arrival = write_arrival[i];
      end
      write_arrival[i] = arrival;
      write_core[i] <= #(arrival - $realtime) write_fclk[i];
    end
  end

  // Directed rounds set the bits of a mask early and the others late around
  // the lane's first fclk edge after the core edge, so that edge takes new
  // early bits and old late bits. Lane B takes the complement of lane A's
  // mask. The restart wire takes the latest delay, which leaves the mask the
  // least margin. The write pointer bits of each lane take the same mask
  // around the first core edge after the lane's fclk edge, so the jump to
  // zero at a lane reset reaches pointer_sync as a mix. The idle wire takes
  // no delay, which brings it closest behind the jump, and the overflow wire
  // the latest. Later rounds draw every delay at random.
  task automatic set_delays(input int round);
    logic [4:0] mask;
    real        early;
    real        late;
    real        write_early;
    real        write_late;
    mask = 5'(round);
    for (int lane = 0; lane < 2; lane++) begin
      early       = phase[lane] / 2.0;
      late        = phase[lane] + (PERIOD - phase[lane]) / 2.0;
      write_early = (PERIOD - phase[lane]) / 2.0;
      write_late  = PERIOD - phase[lane] / 2.0;
      if (write_late > LATEST) begin
        write_late = LATEST;
      end
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        if (round >= DIRECTED) begin
          pointer_delay[5 * lane + bit_index] = random_delay();
          write_delay[7 * lane + bit_index]   = random_delay();
        end else if (mask[bit_index] ^ (lane == 1)) begin
          pointer_delay[5 * lane + bit_index] = early;
          write_delay[7 * lane + bit_index]   = write_early;
        end else begin
          pointer_delay[5 * lane + bit_index] = late;
          write_delay[7 * lane + bit_index]   = write_late;
        end
      end
      restart_delay[lane]         = round >= DIRECTED ? random_delay() : LATEST;
      write_delay[7 * lane + 5]   = round >= DIRECTED ? random_delay() : 0.0;
      write_delay[7 * lane + 6]   = round >= DIRECTED ? random_delay() : LATEST;
    end
    assignment = $sformatf("round %0d, %s, %s", round, lane_delays(0), lane_delays(1));
  endtask

  function automatic string lane_delays(input int lane);
    int read_base;
    int write_base;
    read_base  = 5 * lane;
    write_base = 7 * lane;
    return $sformatf("%s read %0.0f %0.0f %0.0f %0.0f %0.0f restart %0.0f write %0.0f %0.0f %0.0f %0.0f %0.0f idle %0.0f overflow %0.0f ps",
                     lane == 0 ? "A" : "B",
                     pointer_delay[read_base + 4], pointer_delay[read_base + 3], pointer_delay[read_base + 2],
                     pointer_delay[read_base + 1], pointer_delay[read_base], restart_delay[lane],
                     write_delay[write_base + 4], write_delay[write_base + 3], write_delay[write_base + 2],
                     write_delay[write_base + 1], write_delay[write_base], write_delay[write_base + 5],
                     write_delay[write_base + 6]);
  endfunction

  // ==========================================================================
  // Overflow monitor
  // ==========================================================================

  // Full compares outside a real overflow and a write side reset show that
  // the delays reached the hazard, whether or not a flag follows.
  wire [1:0] full_compare = {u_lane_capture_b.full & ~u_lane_capture_b.rst_leaf,
                             u_lane_capture_a.full & ~u_lane_capture_a.rst_leaf};

  for (genvar lane = 0; lane < 2; lane++) begin : monitors
    always @(posedge fclk[lane]) begin
      if (watching && full_compare[lane] === 1'b1 && real_lane != lane) begin
        false_fulls++;
      end
    end

    // Outside a real overflow of its own lane, any rise of a flag is false.
    always @(overflow[lane]) begin
      if (watching && overflow[lane] !== 1'b0) begin
        overflow_rose[lane] = 1'b1;
        if (real_lane != lane) begin
          false_overflows++;
          report("FALSE", false_overflows, $sformatf("lane %s overflow %b", lane == 0 ? "A" : "B", overflow[lane]));
        end
      end
    end
  end

  // ==========================================================================
  // Write pointer samples and FIFO errors
  // ==========================================================================

  // Outside a burst a write pointer takes at most one step between two core
  // edges, so a stage 1 sample that matches its value after neither edge is
  // a mix. Gray steps of one code never give one, so outside a reset and a
  // burst a mix is an error, and in a reset read_reset must be high when the
  // mix reaches stage 2. Outside a real overflow of its own lane, any FIFO
  // error is false.
  wire  [9:0] write_stage = {u_lane_align.pointer_sync_b.stage1, u_lane_align.pointer_sync_a.stage1};
  wire  [1:0] write_reset = {u_lane_capture_b.rst_leaf, u_lane_capture_a.rst_leaf};
  wire  [1:0] fifo_error  = u_lane_align.fifo_error;
  wire        read_reset  = u_lane_align.read_reset;
  logic [9:0] write_before;
  logic [1:0] write_mixed = '0;

  // read 1 ps after the edge that loads stage 1
  always @(posedge clk_core) begin : samples
    logic [4:0] taken;
    logic [4:0] after;
    #(1.0);
    for (int lane = 0; lane < 2; lane++) begin
      if (write_mixed[lane] && read_reset !== 1'b1) begin
        error($sformatf("lane %s mixed write pointer sample in stage 2 with read_reset %b", lane == 0 ? "A" : "B", read_reset));
      end
      write_mixed[lane] = 1'b0;

      taken = write_stage[5 * lane +: 5];
      after = write_fclk[7 * lane +: 5];
      if (watching && taken !== after && taken !== write_before[5 * lane +: 5]) begin
        if (write_reset[lane] === 1'b1) begin
          mixed_writes++;
          write_mixed[lane] = 1'b1;
        end else if (real_lane != lane) begin
          error($sformatf("lane %s write pointer sample %b outside a reset", lane == 0 ? "A" : "B", taken));
        end
      end
      write_before[5 * lane +: 5] = after;

      if (watching && fifo_error[lane] !== 1'b0 && real_lane != lane) begin
        false_errors++;
        report("FALSE", false_errors, $sformatf("lane %s FIFO error %b", lane == 0 ? "A" : "B", fifo_error[lane]));
      end
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #(DRIVE);
  endtask

  task automatic wait_aligned(input logic level, input int limit, output bit reached);
    reached = 1'b0;
    for (int i = 0; i < limit && !reached; i++) begin
      if (aligned === level) begin
        reached = 1'b1;
      end else begin
        core_wait(1);
      end
    end
  endtask

  task automatic sticky_clear();
    req_valid = 1'b1;
    req_op    = STICKY_CLEAR;
    req_wdata = 5'h1F;
    core_wait(1);
    req_valid = 1'b0;
    req_op    = '0;
    req_wdata = '0;
    core_wait(1);
  endtask

  // a wait of 4 to 35 cycles moves the pointers to another value
  task automatic random_wait();
    core_wait(4 + int'(next_random() % 32));
  endtask

  task automatic lane_reset(input int lane);
    low_start[lane] = edge_count[lane] + 2;
    low_end[lane]   = low_start[lane] + FCLK_RESET;
  endtask

  task automatic restart_test(input int cause);
    bit reached;
    int lane;
    lane = cause % 2;
    test_name = cause == MARKER_A ? "marker error on lane A" :
                cause == MARKER_B ? "marker error on lane B" :
                cause == RESET_A  ? "reset of lane A" : "reset of lane B";
    random_wait();
    sticky_clear();
    if (sticky !== 5'd0) begin
      error($sformatf("STICKY %b after its clear", sticky));
    end
    overflow_rose = '0;

    if (cause == MARKER_A || cause == MARKER_B) begin
      inject_word[lane] = edge_count[lane] + 3;
    end else begin
      lane_reset(lane);
    end
    wait_aligned(1'b0, RESTART_LIMIT, reached);
    if (!reached) begin
      error("no restart");
    end
    wait_aligned(1'b1, RELOCK_LIMIT, reached);
    if (!reached) begin
      error("no relock");
    end
    core_wait(SETTLE_CYCLES);
    restarts++;

    if ((cause == MARKER_A || cause == MARKER_B) && sticky[lane] !== 1'b1) begin
      error($sformatf("STICKY %b has no lock lost bit", sticky));
    end
    if (overflow !== 2'b00 || sticky[4:3] !== 2'b00) begin
      flags_set++;
      report("FLAG", flags_set, $sformatf("after relock: overflow B %b A %b, STICKY %b", overflow[1], overflow[0], sticky));
    end
  endtask

  task automatic real_overflow(input int lane);
    bit reached;
    test_name = lane == 0 ? "real overflow of lane A" : "real overflow of lane B";
    random_wait();
    sticky_clear();
    overflow_rose = '0;
    real_lane = lane;
    burst[lane] = BURST_WORDS;
    core_wait(OVERFLOW_WAIT);
    if (overflow_rose[lane] && sticky[3 + lane] === 1'b1) begin
      real_reported++;
    end else begin
      real_missed++;
      report("MISSED", real_missed, $sformatf("overflow rose %b, STICKY %b", overflow_rose[lane], sticky));
    end
    real_lane = -1;
    wait_aligned(1'b1, RELOCK_LIMIT, reached);
    if (!reached) begin
      error("no relock");
    end
    sticky_clear();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // Each round resets lane B and overflows lane A, then the reverse, then
  // resets lane B again, which clears a flag that a write side holds until
  // its reset. Marker errors on both lanes follow.
  initial begin : run
    bit  reached;
    real phase_a;
    real phase_b;
    phase_a = 300.0;
    phase_b = 700.0;
    void'($value$plusargs("phase_a=%f", phase_a));
    void'($value$plusargs("phase_b=%f", phase_b));
    void'($value$plusargs("rounds=%d", rounds));
    phase[0] = phase_a;
    phase[1] = phase_b;
    if (phase[0] < 0.0 || phase[0] >= PERIOD || phase[1] < 0.0 || phase[1] >= PERIOD) begin
      $display("CROSSING FAIL phase outside 0 to %0.1f ps", PERIOD);
      $finish;
    end
    random_state = 32'h9E3779B9 ^ (32'(int'(phase[0])) << 12) ^ 32'(int'(phase[1]));

    for (int lane = 0; lane < 2; lane++) begin
      edge_count[lane] = 0;
      low_start[lane] = 0;
      low_end[lane] = CORE_RESET + 8;
      inject_word[lane] = -1;
      burst[lane] = 0;
      restart_arrival[lane] = 0.0;
      adc_word[lane] = '0;
    end
    for (int i = 0; i < 10; i++) begin
      pointer_arrival[i] = 0.0;
    end
    for (int i = 0; i < 14; i++) begin
      write_arrival[i] = 0.0;
    end
    set_delays(0);
    started = 1'b1;

    // bring-up with every reset
    core_wait(CORE_RESET + 2);
    rst_core_n = 1'b1;
    wait_aligned(1'b1, RELOCK_LIMIT, reached);
    if (!reached) begin
      error("no alignment after reset");
    end
    sticky_clear();
    watching = 1'b1;

    for (int round = 0; round < rounds; round++) begin
      set_delays(round);
      restart_test(RESET_B);
      real_overflow(0);
      restart_test(RESET_A);
      real_overflow(1);
      restart_test(RESET_B);
      restart_test(MARKER_A);
      restart_test(MARKER_B);
    end

    $display("CROSSING phase_a %0.0f phase_b %0.0f rounds %0d restarts %0d false_fulls %0d mixed_writes %0d false_overflows %0d false_errors %0d flags_set %0d real_reported %0d real_missed %0d errors %0d",
             phase[0], phase[1], rounds, restarts, false_fulls, mixed_writes, false_overflows, false_errors, flags_set, real_reported,
             real_missed, errors);
    $finish;
  end

endmodule
