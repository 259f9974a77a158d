// ============================================================================
// halfband.sv
// Halfband image-rejection filter, decimation by two
// ============================================================================

module halfband (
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
  // Signed digit rows
  // ==========================================================================
  // A digit row holds x or ~x with the sign bit inverted, and the tree
  // shifts it. Its offset collects the rest of the sign extension and the +1
  // of a negated row, so the rows stay 19 bits wide in the trees. The
  // offsets of a group are added into one constant row.

  function automatic logic [18:0] digit(input logic [18:0] value, input logic negate);
    logic [18:0] bits;
    bits = negate ? ~value : value;
    bits[18] = !bits[18];
    return bits;
  endfunction

  function automatic logic [SUM_WIDTH-1:0] offset(input int shift, input logic negate);
    return (negate ? SUM_WIDTH'(1) << shift : SUM_WIDTH'(0)) - (SUM_WIDTH'(1) << (shift + 18));
  endfunction

  localparam logic [SUM_WIDTH-1:0] CONSTANT_0 = ROUND + offset(3, 1'b0) + offset(6, 1'b1) + offset(3, 1'b0) + offset(5, 1'b1) + offset(9, 1'b0);
  localparam logic [SUM_WIDTH-1:0] CONSTANT_1 = offset(0, 1'b0) + offset(3, 1'b1) + offset(6, 1'b0) + offset(8, 1'b0) + offset(11, 1'b1) + offset(16, 1'b0);
  localparam logic [SUM_WIDTH-1:0] CONSTANT_2 = offset(0, 1'b1) + offset(2, 1'b1) + offset(9, 1'b0) + offset(12, 1'b0);
  localparam logic [SUM_WIDTH-1:0] CONSTANT_3 = offset(0, 1'b1) + offset(2, 1'b1) + offset(5, 1'b1) + offset(10, 1'b0) + offset(12, 1'b0) + offset(14, 1'b1);
  localparam logic [SUM_WIDTH-1:0] CONSTANT_4 = offset(0, 1'b0) + offset(6, 1'b0) + offset(8, 1'b1) + offset(13, 1'b0) + offset(15, 1'b0);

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
    logic [4:0][18:0]            rows_0;
    logic [5:0][18:0]            rows_1;
    logic [3:0][18:0]            rows_2;
    logic [5:0][18:0]            rows_3;
    logic [4:0][18:0]            rows_4;
    logic [SUM_WIDTH-1:0]        group_sum [5];
    logic [SUM_WIDTH-1:0]        group_carry [5];
    logic signed [SUM_WIDTH-1:0] group [5];
    logic [4:0][SUM_WIDTH-1:0]   group_rows;
    logic [SUM_WIDTH-1:0]        total_sum;
    logic [SUM_WIDTH-1:0]        total_carry;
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

    // Coefficients in canonical signed digits

    // -56 and 488, with the rounding constant
    assign rows_0[0] = digit(pair_sum[0], 1'b0);
    assign rows_0[1] = digit(pair_sum[0], 1'b1);
    assign rows_0[2] = digit(pair_sum[1], 1'b0);
    assign rows_0[3] = digit(pair_sum[1], 1'b1);
    assign rows_0[4] = digit(pair_sum[1], 1'b0);

    // -1735, with the center tap
    assign rows_1[0] = digit(pair_sum[2], 1'b0);
    assign rows_1[1] = digit(pair_sum[2], 1'b1);
    assign rows_1[2] = digit(pair_sum[2], 1'b0);
    assign rows_1[3] = digit(pair_sum[2], 1'b0);
    assign rows_1[4] = digit(pair_sum[2], 1'b1);
    assign rows_1[5] = digit(19'(center), 1'b0);

    // 4603
    assign rows_2[0] = digit(pair_sum[3], 1'b1);
    assign rows_2[1] = digit(pair_sum[3], 1'b1);
    assign rows_2[2] = digit(pair_sum[3], 1'b0);
    assign rows_2[3] = digit(pair_sum[3], 1'b0);

    // -11301
    assign rows_3[0] = digit(pair_sum[4], 1'b1);
    assign rows_3[1] = digit(pair_sum[4], 1'b1);
    assign rows_3[2] = digit(pair_sum[4], 1'b1);
    assign rows_3[3] = digit(pair_sum[4], 1'b0);
    assign rows_3[4] = digit(pair_sum[4], 1'b0);
    assign rows_3[5] = digit(pair_sum[4], 1'b1);

    // 40769
    assign rows_4[0] = digit(pair_sum[5], 1'b0);
    assign rows_4[1] = digit(pair_sum[5], 1'b0);
    assign rows_4[2] = digit(pair_sum[5], 1'b1);
    assign rows_4[3] = digit(pair_sum[5], 1'b0);
    assign rows_4[4] = digit(pair_sum[5], 1'b0);

    // Group trees
    carry_save_add #(
      .WIDTH     (SUM_WIDTH),
      .COUNT     (5),
      .ROW_WIDTH (19),
      .SHIFTS    ({8'd9, 8'd5, 8'd3, 8'd6, 8'd3}),
      .CONSTANT  (CONSTANT_0)
    ) reduce_0 (
      .operands (rows_0),
      .sum      (group_sum[0]),
      .carry    (group_carry[0])
    );

    carry_save_add #(
      .WIDTH     (SUM_WIDTH),
      .COUNT     (6),
      .ROW_WIDTH (19),
      .SHIFTS    ({8'd16, 8'd11, 8'd8, 8'd6, 8'd3, 8'd0}),
      .CONSTANT  (CONSTANT_1)
    ) reduce_1 (
      .operands (rows_1),
      .sum      (group_sum[1]),
      .carry    (group_carry[1])
    );

    carry_save_add #(
      .WIDTH     (SUM_WIDTH),
      .COUNT     (4),
      .ROW_WIDTH (19),
      .SHIFTS    ({8'd12, 8'd9, 8'd2, 8'd0}),
      .CONSTANT  (CONSTANT_2)
    ) reduce_2 (
      .operands (rows_2),
      .sum      (group_sum[2]),
      .carry    (group_carry[2])
    );

    carry_save_add #(
      .WIDTH     (SUM_WIDTH),
      .COUNT     (6),
      .ROW_WIDTH (19),
      .SHIFTS    ({8'd14, 8'd12, 8'd10, 8'd5, 8'd2, 8'd0}),
      .CONSTANT  (CONSTANT_3)
    ) reduce_3 (
      .operands (rows_3),
      .sum      (group_sum[3]),
      .carry    (group_carry[3])
    );

    carry_save_add #(
      .WIDTH     (SUM_WIDTH),
      .COUNT     (5),
      .ROW_WIDTH (19),
      .SHIFTS    ({8'd15, 8'd13, 8'd8, 8'd6, 8'd0}),
      .CONSTANT  (CONSTANT_4)
    ) reduce_4 (
      .operands (rows_4),
      .sum      (group_sum[4]),
      .carry    (group_carry[4])
    );

    always_ff @(posedge clk) begin
      for (int g = 0; g < 5; g++) begin
        group[g] <= group_sum[g] + group_carry[g];
      end
    end

    // Final sum
    for (genvar g = 0; g < 5; g++) begin : final_rows
      assign group_rows[g] = group[g];
    end

    carry_save_add #(
      .WIDTH (SUM_WIDTH),
      .COUNT (5)
    ) reduce_total (
      .operands (group_rows),
      .sum      (total_sum),
      .carry    (total_carry)
    );

    assign total = total_sum + total_carry;

    always_ff @(posedge clk) begin
      filtered[c] <= 16'(total >>> 19);
    end
  end

  // ==========================================================================
  // Valid
  // ==========================================================================

  logic valid_delay [LATENCY];

  always_ff @(posedge clk) begin
    if (rst_leaf) begin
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
