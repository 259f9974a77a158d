// ============================================================================
// scan_shift_tb.sv
// Random pattern shifted through all 16 chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  CHAINS       = 16;
  localparam real HALF_PERIOD  = 5.0;
  localparam real FCLK_A_DELAY = 2.7;
  localparam real FCLK_B_DELAY = 6.1;
  localparam int  MAX_LENGTH   = 4096;
  localparam int  REPORT_LIMIT = 4;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n = 1'b1;

  logic        fclk_a = 1'b0;
  logic [19:0] adc_a_data = '0;
  logic        adc_a_frame = 1'b0;
  logic        rst_fclk_a_n = 1'b1;
  logic        fclk_b = 1'b0;
  logic [19:0] adc_b_data = '0;
  logic        adc_b_frame = 1'b0;
  logic        rst_fclk_b_n = 1'b1;

  logic [31:0] east_iq;
  logic        east_iq_valid;
  logic        east_frame_strobe = 1'b0;
  logic        east_lms_freeze = 1'b0;

  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;

  // scan_en alone selects shift, and every reset is held released
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  alvinella_lnc dut (.*);

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  int lengths [CHAINS];
  bit inverts [CHAINS];
  int cycles;
  bit ready = 1'b0;

  initial begin
    int longest;
    int length;
    int invert;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = 0;
      invert = 0;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", chain), invert) ||
          length < 1 || length > MAX_LENGTH) begin
        $display("ERROR chain %0d has no valid length", chain);
        $display("SCAN_SHIFT FAIL chain lengths");
        $finish;
      end
      lengths[chain] = length;
      inverts[chain] = invert;
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
    cycles = 3 * longest;
    ready = 1'b1;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Every clock shifts at 100 MHz. The forwarded clocks run at their own
  // phase, since they have none fixed to the core.

  initial begin
    wait (ready);
    repeat (2 * cycles + 2) begin
      #(HALF_PERIOD);
      clk_core = ~clk_core;
      clk_cfg  = clk_core;
    end
  end

  initial begin
    wait (ready);
    #(FCLK_A_DELAY);
    repeat (2 * cycles + 2) begin
      #(HALF_PERIOD);
      fclk_a = ~fclk_a;
    end
  end

  initial begin
    wait (ready);
    #(FCLK_B_DELAY);
    repeat (2 * cycles + 2) begin
      #(HALF_PERIOD);
      fclk_b = ~fclk_b;
    end
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // Bit k enters before rising edge k and leaves after edge k + length - 1,
  // inverted once for each flop and inverter on the way. Each chain is
  // driven and sampled on the falling edge of its own clock.

  int checked [CHAINS];
  int errors  [CHAINS];
  int finished = 0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire clock = chain < 12 ? clk_core :
                 chain < 14 ? clk_cfg  :
                 chain == 14 ? fclk_a  : fclk_b;
    bit  pattern [3 * MAX_LENGTH + 1];
    int  edges = 0;
    int  seed = 17 * chain + 1;

    initial begin
      wait (ready);
      pattern[1] = $random(seed);
      scan_in[chain] = pattern[1];
      forever begin
        @(negedge clock);
        edges++;
        if (edges >= lengths[chain]) begin
          if (scan_out[chain] !== (pattern[edges - lengths[chain] + 1] ^ inverts[chain])) begin
            if (errors[chain] < REPORT_LIMIT) begin
              $display("ERROR chain %0d edge %0d: scan_out %b, expected %b", chain, edges,
                       scan_out[chain], pattern[edges - lengths[chain] + 1] ^ inverts[chain]);
            end
            errors[chain]++;
          end
          checked[chain]++;
        end
        if (edges == cycles) begin
          finished++;
          break;
        end
        pattern[edges + 1] = $random(seed);
        scan_in[chain] = pattern[edges + 1];
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    int failed;
    wait (ready && finished == CHAINS);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %4d  checked %4d  errors %4d  %s", chain, lengths[chain],
               checked[chain], errors[chain],
               errors[chain] == 0 && checked[chain] >= 2 * lengths[chain] ? "PASS" : "FAIL");
      if (errors[chain] != 0 || checked[chain] < 2 * lengths[chain]) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN_SHIFT PASS");
    end else begin
      $display("SCAN_SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
