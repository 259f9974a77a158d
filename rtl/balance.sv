// ============================================================================
// balance.sv
// Residual, common-mode sum and pair sums
// ============================================================================

module balance (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [15:0] ap_e,
  input  logic signed [15:0] ap_o,
  input  logic signed [15:0] bp_e,
  input  logic signed [15:0] bp_o,
  input  logic               ap_valid,
  output logic signed [16:0] r_e,
  output logic signed [16:0] r_o,
  output logic signed [17:0] rp,
  output logic signed [17:0] sp,
  output logic               r_valid
);

  // ==========================================================================
  // Reset leaf
  // ==========================================================================

  logic rst_leaf;

  always_ff @(posedge clk) begin
    rst_leaf <= rst;
  end

  // ==========================================================================
  // Differences and sums
  // ==========================================================================

  logic signed [16:0] diff_e;
  logic signed [16:0] diff_o;
  logic [3:0][15:0]   sum_rows;
  logic [17:0]        sum_sum;
  logic [17:0]        sum_carry;

  assign diff_e = 17'(ap_e) - 17'(bp_e);
  assign diff_o = 17'(ap_o) - 17'(bp_o);

  // The four inputs enter the tree with their sign bits inverted, and the
  // constant row takes the rest of the sign extension.
  assign sum_rows[0] = {!ap_e[15], ap_e[14:0]};
  assign sum_rows[1] = {!bp_e[15], bp_e[14:0]};
  assign sum_rows[2] = {!ap_o[15], ap_o[14:0]};
  assign sum_rows[3] = {!bp_o[15], bp_o[14:0]};

  carry_save_add #(
    .WIDTH     (18),
    .COUNT     (4),
    .ROW_WIDTH (16),
    .CONSTANT  (-(18'd4 << 15))
  ) reduce_sum (
    .operands (sum_rows),
    .sum      (sum_sum),
    .carry    (sum_carry)
  );

  always_ff @(posedge clk) begin
    r_e <= diff_e;
    r_o <= diff_o;
    rp <= 18'(diff_e) + 18'(diff_o);
    sp <= sum_sum + sum_carry;
  end

  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= ap_valid;
    end
  end

endmodule
