// ============================================================================
// a_match.sv
// Fixed delay of channel A and raw sample delay
// ============================================================================

module a_match_mutant #(
  parameter int N_TAPS = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [9:0]  a_e,
  input  logic signed [9:0]  a_o,
  input  logic signed [9:0]  b_e,
  input  logic signed [9:0]  b_o,
  input  logic               x_valid,
  output logic signed [15:0] ap_e,
  output logic signed [15:0] ap_o,
  output logic               ap_valid,
  output logic [9:0]         raw_a_e,
  output logic [9:0]         raw_a_o,
  output logic [9:0]         raw_b_e,
  output logic [9:0]         raw_b_o
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  // A tap m of a line holds sample 2T - 1 - m after edge T. A' of pair u is
  // due at edge u + 8 and the raw samples one edge later, two taps further.

  localparam int LAG     = 8 + (N_TAPS - 1) / 2;
  localparam int TAP_A   = LAG + 14;
  localparam int TAP_RAW = LAG + 16;
  localparam int LINE    = LAG + 18;
  localparam int PIPE    = 8;

  // ==========================================================================
  // Reset leaf
  // ==========================================================================

  logic rst_leaf;

  always_ff @(posedge clk) begin
    rst_leaf <= rst;
  end

  // ==========================================================================
  // Sample lines
  // ==========================================================================

  logic signed [9:0] line_a [LINE];
  logic signed [9:0] line_b [LINE];

  always_ff @(posedge clk) begin
    line_a[0] <= a_o;
    line_a[1] <= a_e;
    line_b[0] <= b_o;
    line_b[1] <= b_e;
    for (int m = 2; m < LINE; m++) begin
      line_a[m] <= line_a[m-2];
      line_b[m] <= line_b[m-2];
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign ap_o = {{2{line_a[TAP_A][9]}}, line_a[TAP_A], 4'b0000};
  assign ap_e = {{2{line_a[TAP_A+1][9]}}, line_a[TAP_A+1], 4'b0000};

  assign raw_a_o = line_a[TAP_RAW];
  assign raw_a_e = line_a[TAP_RAW+1];
  assign raw_b_o = line_b[TAP_RAW];
  assign raw_b_e = line_b[TAP_RAW+1];

  // ==========================================================================
  // Valid
  // ==========================================================================

  logic [PIPE-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (1'b0) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[PIPE-2:0], x_valid};
    end
  end

  assign ap_valid = valid_pipe[PIPE-1];

endmodule
