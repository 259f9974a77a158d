// ============================================================================
// mixer.sv
// Complex mix of the residual pair
// ============================================================================

module mixer (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [16:0] r_e,
  input  logic signed [16:0] r_o,
  input  logic               r_valid,
  input  logic signed [15:0] cos_e,
  input  logic signed [15:0] cos_o,
  input  logic signed [15:0] minus_sin_e,
  input  logic signed [15:0] minus_sin_o,
  output logic signed [17:0] i_e,
  output logic signed [17:0] i_o,
  output logic signed [17:0] q_e,
  output logic signed [17:0] q_o,
  output logic               iq_valid
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  // Q is formed from -sin. With the rounding constant one lower it equals
  // -((r x sin + 2^14) >>> 15) exactly, halves included.

  localparam int NCO_LATENCY = 3;

  localparam logic signed [32:0] ROUND_I = 33'sd16384;
  localparam logic signed [32:0] ROUND_Q = 33'sd16383;

  // ==========================================================================
  // Reset leaf
  // ==========================================================================

  logic rst_leaf;

  always_ff @(posedge clk) begin
    rst_leaf <= rst;
  end

  // ==========================================================================
  // Sample delay
  // ==========================================================================
  // The residual waits for the nco. Pairs outside alignment enter as zero, so
  // the halfband history before a new alignment is zero.

  logic signed [16:0] delayed_e [NCO_LATENCY];
  logic signed [16:0] delayed_o [NCO_LATENCY];
  logic               delayed_valid [NCO_LATENCY];

  always_ff @(posedge clk) begin
    delayed_e[0] <= r_valid ? r_e : '0;
    delayed_o[0] <= r_valid ? r_o : '0;
    for (int k = 1; k < NCO_LATENCY; k++) begin
      delayed_e[k] <= delayed_e[k - 1];
      delayed_o[k] <= delayed_o[k - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      for (int k = 0; k < NCO_LATENCY; k++) begin
        delayed_valid[k] <= 1'b0;
      end
    end else begin
      delayed_valid[0] <= r_valid;
      for (int k = 1; k < NCO_LATENCY; k++) begin
        delayed_valid[k] <= delayed_valid[k - 1];
      end
    end
  end

  // ==========================================================================
  // Multipliers
  // ==========================================================================
  // Each 17 x 16 product is split on the nibbles of the table value, the
  // three low nibbles unsigned. The partial products and the rounding
  // constant are reduced to a sum and a carry word in the next cycle, and
  // the words above bit 15 are added in the third.

  logic signed [16:0] sample [4];
  logic signed [15:0] factor [4];
  logic signed [32:0] round_constant [4];
  logic signed [17:0] product_out [4];
  logic               partial_valid;
  logic               save_valid;

  assign sample[0] = delayed_e[NCO_LATENCY - 1];
  assign sample[1] = delayed_e[NCO_LATENCY - 1];
  assign sample[2] = delayed_o[NCO_LATENCY - 1];
  assign sample[3] = delayed_o[NCO_LATENCY - 1];
  assign factor[0] = cos_e;
  assign factor[1] = minus_sin_e;
  assign factor[2] = cos_o;
  assign factor[3] = minus_sin_o;
  assign round_constant[0] = ROUND_I;
  assign round_constant[1] = ROUND_Q;
  assign round_constant[2] = ROUND_I;
  assign round_constant[3] = ROUND_Q;

  for (genvar m = 0; m < 4; m++) begin : multiplier
    logic signed [4:0]  nibble [4];
    logic signed [21:0] partial [4];
    logic signed [32:0] save_sum   [5];
    logic signed [32:0] save_carry [5];
    logic [17:0]        high_sum;
    logic [17:0]        high_carry;
    logic               low_carry;
    logic               low_carry_next;

    for (genvar k = 0; k < 3; k++) begin : low_nibbles
      assign nibble[k] = $signed({1'b0, factor[m][4*k +: 4]});
    end

    assign nibble[3] = 5'($signed(factor[m][15:12]));

    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++) begin
        partial[k] <= sample[m] * nibble[k];
      end
    end

    // carry-save reduction
    always_comb begin
      save_sum[0] = round_constant[m];
      save_carry[0] = '0;
      for (int k = 0; k < 4; k++) begin
        save_sum[k+1] = save_sum[k] ^ save_carry[k] ^ (33'(partial[k]) <<< (4 * k));
        save_carry[k+1] = ((save_sum[k] & save_carry[k]) | (save_sum[k] & (33'(partial[k]) <<< (4 * k))) | (save_carry[k] & (33'(partial[k]) <<< (4 * k)))) <<< 1;
      end
    end

    // carry out of the low 15 bits, a + b >= 2^15 written as a > ~b
    assign low_carry_next = save_sum[4][14:0] > ~save_carry[4][14:0];

    always_ff @(posedge clk) begin
      high_sum <= save_sum[4][32:15];
      high_carry <= save_carry[4][32:15];
      low_carry <= low_carry_next;
    end

    // The products keep their reset, because the halfband history is not
    // reset and flushes within the minimum reset only from cleared inputs.
    always_ff @(posedge clk) begin
      if (rst_leaf) begin
        product_out[m] <= '0;
      end else begin
        product_out[m] <= high_sum + high_carry + 18'(low_carry);
      end
    end
  end

  // ==========================================================================
  // Valid
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      partial_valid <= 1'b0;
      save_valid <= 1'b0;
      iq_valid <= 1'b0;
    end else begin
      partial_valid <= delayed_valid[NCO_LATENCY - 1];
      save_valid <= partial_valid;
      iq_valid <= save_valid;
    end
  end

  assign i_e = product_out[0];
  assign q_e = product_out[1];
  assign i_o = product_out[2];
  assign q_o = product_out[3];

endmodule
