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
  logic signed [16:0] sum_e;
  logic signed [16:0] sum_o;

  assign diff_e = 17'(ap_e) - 17'(bp_e);
  assign diff_o = 17'(ap_o) - 17'(bp_o);
  assign sum_e = 17'(ap_e) + 17'(bp_e);
  assign sum_o = 17'(ap_o) + 17'(bp_o);

  always_ff @(posedge clk) begin
    r_e <= diff_e;
    r_o <= diff_o;
    rp <= 18'(diff_e) + 18'(diff_o);
    sp <= 18'(sum_e) + 18'(sum_o);
  end

  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= ap_valid;
    end
  end

endmodule
