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
  // Each 17 x 16 product is reduced to a sum and a carry word by a tree of
  // full adders, and one more level adds the rounding constant. The words
  // above bit 15 and the carry out of the low 15 bits are registered, the
  // words are added in the second cycle, and the third cycle registers the
  // product again, which keeps the mixer's three cycles.

  logic signed [16:0] sample [4];
  logic signed [15:0] factor [4];
  logic signed [32:0] round_constant [4];
  logic signed [17:0] product_out [4];
  logic               save_valid;
  logic               add_valid;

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
    logic [32:0] product_sum;
    logic [32:0] product_carry;
    logic [32:0] rounded_sum;
    logic [32:0] rounded_carry;
    logic [32:0] round_word;
    logic [17:0] high_sum;
    logic [17:0] high_carry;
    logic        low_carry;
    logic        low_carry_next;
    logic [17:0] product_add;

    carry_save_multiply #(
      .A_WIDTH (17),
      .B_WIDTH (16)
    ) u_multiply (
      .a     (sample[m]),
      .b     (factor[m]),
      .sum   (product_sum),
      .carry (product_carry)
    );

    // rounding constant, one level of full adders
    assign round_word = round_constant[m];
    assign rounded_sum = product_sum ^ product_carry ^ round_word;
    assign rounded_carry = ((product_sum & product_carry) | (product_sum & round_word) | (product_carry & round_word)) << 1;

    // carry out of the low 15 bits, a + b >= 2^15 written as a > ~b
    assign low_carry_next = rounded_sum[14:0] > ~rounded_carry[14:0];

    always_ff @(posedge clk) begin
      high_sum <= rounded_sum[32:15];
      high_carry <= rounded_carry[32:15];
      low_carry <= low_carry_next;
    end

    always_ff @(posedge clk) begin
      product_add <= high_sum + high_carry + 18'(low_carry);
    end

    // The products keep their reset, because the halfband history is not
    // reset and flushes within the minimum reset only from cleared inputs.
    always_ff @(posedge clk) begin
      if (rst_leaf) begin
        product_out[m] <= '0;
      end else begin
        product_out[m] <= product_add;
      end
    end
  end

  // ==========================================================================
  // Valid
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      save_valid <= 1'b0;
      add_valid <= 1'b0;
      iq_valid <= 1'b0;
    end else begin
      save_valid <= delayed_valid[NCO_LATENCY - 1];
      add_valid <= save_valid;
      iq_valid <= add_valid;
    end
  end

  assign i_e = product_out[0];
  assign q_e = product_out[1];
  assign i_o = product_out[2];
  assign q_o = product_out[3];

endmodule
