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

  logic signed [8:0]  gain_low;
  logic signed [8:0]  gain_high;
  logic signed [18:0] low_e;
  logic signed [18:0] low_o;
  logic signed [18:0] high_e;
  logic signed [18:0] high_o;

  assign gain_low = $signed({1'b0, gain[7:0]});
  assign gain_high = $signed({1'b0, gain[15:8]});

  always_ff @(posedge clk) begin
    low_e <= b_e * gain_low;
    low_o <= b_o * gain_low;
    high_e <= b_e * gain_high;
    high_o <= b_o * gain_high;
  end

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
