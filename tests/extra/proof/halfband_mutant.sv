// ============================================================================
// halfband.sv
// Halfband image-rejection filter, decimation by two
// ============================================================================

module halfband_mutant (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [17:0] i_e,
  input  logic signed [17:0] i_o,
  input  logic signed [17:0] q_e,
  input  logic signed [17:0] q_o,
  input  logic               iq_valid,
  output logic signed [15:0] hb_i,
  output logic signed [15:0] hb_q,
  output logic               hb_valid
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  // The odd taps h[0], h[2] .. h[22] act on odd samples and the center tap
  // h[11] = 2^16 on the even sample five pairs back. The sum of |h| is 183440,
  // so with |x| at most 65534 the output stays within 22930 and sat_16 never
  // acts. The sum is kept at 35 bits and the output bits are taken directly.

  localparam int SUM_WIDTH = 35;
  localparam int LATENCY   = 3;

  localparam logic signed [SUM_WIDTH-1:0] ROUND = SUM_WIDTH'(262144);

  // ==========================================================================
  // Reset leaf
  // ==========================================================================

  logic rst_leaf;

  always_ff @(posedge clk) begin
    rst_leaf <= rst;
  end

  // ==========================================================================
  // Filter, one per channel
  // ==========================================================================
  // The filter registers are not reset. The east bank samples hb_i and hb_q
  // after reset, so they must read zero then, which holds only while the
  // mixer outputs are cleared by a core reset of the minimum length.

  logic signed [17:0] input_even [2];
  logic signed [17:0] input_odd  [2];
  logic signed [15:0] filtered   [2];

  assign input_even[0] = i_e;
  assign input_odd[0] = i_o;
  assign input_even[1] = q_e;
  assign input_odd[1] = q_o;

  for (genvar c = 0; c < 2; c++) begin : channel
    logic signed [17:0]          odd_tap [1:11];
    logic signed [17:0]          even_tap [1:5];
    logic signed [18:0]          pair_sum [6];
    logic signed [17:0]          center;
    logic signed [SUM_WIDTH-1:0] term [6];
    logic signed [SUM_WIDTH-1:0] center_term;
    logic signed [SUM_WIDTH-1:0] group [5];
    logic signed [SUM_WIDTH-1:0] total;

    // Sample history
    always_ff @(posedge clk) begin
      odd_tap[1] <= input_odd[c];
      for (int k = 2; k < 12; k++) begin
        odd_tap[k] <= odd_tap[k - 1];
      end
      even_tap[1] <= input_even[c];
      for (int k = 2; k < 6; k++) begin
        even_tap[k] <= even_tap[k - 1];
      end
    end

    // Symmetric pre-add, the newest odd sample straight from the input
    always_ff @(posedge clk) begin
      pair_sum[0] <= 19'(input_odd[c]) + 19'(odd_tap[11]);
      for (int j = 1; j < 6; j++) begin
        pair_sum[j] <= 19'(odd_tap[j]) + 19'(odd_tap[11 - j]);
      end
      center <= even_tap[5];
    end

    for (genvar j = 0; j < 6; j++) begin : widen
      assign term[j] = SUM_WIDTH'(pair_sum[j]);
    end
    assign center_term = SUM_WIDTH'(center);

    // Coefficients in canonical signed digits
    always_ff @(posedge clk) begin
      // -56 and 488, with the rounding constant
      group[0] <= (term[0] <<< 3) - (term[0] <<< 6)
                + (term[1] <<< 3) - (term[1] <<< 5) + (term[1] <<< 9)
                + ROUND;
      // -1735, with the center tap
      group[1] <= term[2] - (term[2] <<< 3) + (term[2] <<< 6) + (term[2] <<< 8) - (term[2] <<< 11)
                + (center_term <<< 16);
      // 4603
      group[2] <= -term[3] - (term[3] <<< 2) + (term[3] <<< 9) + (term[3] <<< 12);
      // -11301
      group[3] <= -term[4] - (term[4] <<< 2) - (term[4] <<< 5) + (term[4] <<< 10) + (term[4] <<< 12)
                - (term[4] <<< 14);
      // 40769
      group[4] <= term[5] + (term[5] <<< 6) - (term[5] <<< 8) + (term[5] <<< 13) + (term[5] <<< 15);
    end

    // Final sum
    assign total = group[0] + group[1] + group[2] + group[3] + group[4];

    always_ff @(posedge clk) begin
      filtered[c] <= 16'(total >>> 19);
    end
  end

  // ==========================================================================
  // Valid
  // ==========================================================================

  logic valid_delay [LATENCY];

  always_ff @(posedge clk) begin
    if (1'b0) begin
      for (int k = 0; k < LATENCY; k++) begin
        valid_delay[k] <= 1'b0;
      end
    end else begin
      valid_delay[0] <= iq_valid;
      for (int k = 1; k < LATENCY; k++) begin
        valid_delay[k] <= valid_delay[k - 1];
      end
    end
  end

  assign hb_i = filtered[0];
  assign hb_q = filtered[1];
  assign hb_valid = valid_delay[LATENCY - 1];

endmodule
