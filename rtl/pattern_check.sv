// ============================================================================
// pattern_check.sv
// Ramp and fixed pattern check with bit error counters
// ============================================================================

module pattern_check #(
  parameter logic [3:0] CLEAR_OP = 4'd4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         req_valid,
  input  logic [3:0]   req_op,
  input  logic [1:0]   pat_mode,
  input  logic [19:0]  pat_fixed,

  input  logic [19:0]  pw_word,
  input  logic         pw_frame,
  input  logic         pw_valid,
  input  logic         pw_locked,
  input  logic [2:0]   pw_frame_pos,

  output logic [335:0] counters
);

  localparam int          BITS       = 21;
  localparam logic [1:0]  MODE_RAMP  = 2'd1;
  localparam logic [1:0]  MODE_FIXED = 2'd2;
  localparam logic [15:0] COUNT_MAX  = 16'hFFFF;

  logic             rst_leaf;
  logic             clear;
  logic [1:0]       mode_last;
  logic             mode_changed;
  logic             primed;
  logic             check;
  logic [9:0]       last_sample;
  logic [19:0]      expected_word;
  logic             expected_frame;
  logic [BITS-1:0]  error_bits;
  logic             bank_enable;
  logic             bank_clk;
  logic [15:0]      count [BITS];

  // ==========================================================================
  // Reset leaf and clear command
  // ==========================================================================

  always_ff @(posedge clk) begin
    rst_leaf <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      clear <= 1'b0;
    end else begin
      clear <= req_valid & (req_op == CLEAR_OP);
    end
  end

  // ==========================================================================
  // Check start
  // ==========================================================================

  // The first locked word after lock or after a mode change only starts
  // the ramp and is not checked.
  assign mode_changed = (pat_mode != mode_last);

  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      mode_last <= '0;
      primed    <= 1'b0;
    end else begin
      mode_last <= pat_mode;
      if (mode_changed && !pw_valid) begin
        primed <= 1'b0;
      end else if (pw_valid) begin
        primed <= pw_locked;
      end
    end
  end

  assign check = pw_valid & pw_locked & primed & ~mode_changed & ((pat_mode == MODE_RAMP) | (pat_mode == MODE_FIXED));

  // ==========================================================================
  // Expected word
  // ==========================================================================

  // No reset, because a checked word always follows a loaded one
  always_ff @(posedge clk) begin
    if (pw_valid) begin
      last_sample <= pw_word[19:10];
    end
  end

  always_comb begin
    if (pat_mode == MODE_RAMP) begin
      expected_word[9:0]   = last_sample + 10'd1;
      expected_word[19:10] = pw_word[9:0] + 10'd1;
    end else begin
      expected_word = pat_fixed;
    end
  end

  assign expected_frame = (pw_frame_pos < 3'd4);

  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      error_bits <= '0;
    end else if (check) begin
      error_bits <= {pw_frame ^ expected_frame, pw_word ^ expected_word};
    end else begin
      error_bits <= '0;
    end
  end

  // ==========================================================================
  // Error counters
  // ==========================================================================

  assign bank_enable = (|error_bits) | clear | rst_leaf;

  clock_gate bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gclk        (bank_clk)
  );

  // A clear wins over an increment in the same cycle
  always_ff @(posedge bank_clk) begin
    for (int i = 0; i < BITS; i++) begin
      if (rst_leaf || clear) begin
        count[i] <= '0;
      end else if (error_bits[i] && count[i] != COUNT_MAX) begin
        count[i] <= count[i] + 16'd1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < BITS; i++) begin
      counters[16*i +: 16] = count[i];
    end
  end

endmodule
