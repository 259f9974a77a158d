// ============================================================================
// gain_b.sv
// Channel B gain correction
// ============================================================================

module gain_b (
  input  logic               clk,
  input  logic [15:0]        gain,
  input  logic signed [9:0]  b_e,
  input  logic signed [9:0]  b_o,
  output logic signed [15:0] bg_e,
  output logic signed [15:0] bg_o
);

  // ==========================================================================
  // Partial products
  // ==========================================================================
  // The 10 x 16 multiply is split on the gain bytes, so each cycle holds one
  // half of it.

  logic signed [18:0] low_e;
  logic signed [18:0] low_o;
  logic signed [18:0] high_e;
  logic signed [18:0] high_o;
  logic signed [9:0]  sample [4];
  logic [7:0]         factor [4];
  logic signed [18:0] partial [4];

  assign sample[0] = b_e;
  assign sample[1] = b_o;
  assign sample[2] = b_e;
  assign sample[3] = b_o;
  assign factor[0] = gain[7:0];
  assign factor[1] = gain[7:0];
  assign factor[2] = gain[15:8];
  assign factor[3] = gain[15:8];

  for (genvar k = 0; k < 4; k++) begin : products
    logic [18:0] sum;
    logic [18:0] carry;

    carry_save_multiply_unsigned #(
      .A_WIDTH (10),
      .B_WIDTH (8)
    ) multiply (
      .a     (sample[k]),
      .b     (factor[k]),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge clk) begin
      partial[k] <= sum + carry;
    end
  end

  assign low_e = partial[0];
  assign low_o = partial[1];
  assign high_e = partial[2];
  assign high_o = partial[3];

  // ==========================================================================
  // Final add and shift
  // ==========================================================================
  // B x g lies within -512 x 65535 and 511 x 65535, so the product shifted
  // by 10 always fits 16 bits and sat_16 never acts.

  logic signed [15:0] shifted_e;
  logic signed [15:0] shifted_o;

  assign shifted_e = 16'(((26'(high_e) <<< 8) + 26'(low_e)) >>> 10);
  assign shifted_o = 16'(((26'(high_o) <<< 8) + 26'(low_o)) >>> 10);

  always_ff @(posedge clk) begin
    bg_e <= shifted_e;
    bg_o <= shifted_o;
  end

endmodule
