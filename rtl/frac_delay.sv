// ============================================================================
// frac_delay.sv
// Integer window select and polyphase fractional delay
// ============================================================================

module frac_delay #(
  parameter  int N_TAPS = 8,
  localparam int CW     = (128 / N_TAPS < 16) ? 128 / N_TAPS : 16,
  localparam int WORD   = CW * N_TAPS
) (
  input  logic               clk,
  input  logic signed [15:0] bg_e,
  input  logic signed [15:0] bg_o,
  input  logic [4:0]         dint,
  input  logic [WORD-1:0]    coef_e,
  input  logic [WORD-1:0]    coef_o,
  output logic signed [15:0] bp_e,
  output logic signed [15:0] bp_o
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int CF         = CW - 2;
  localparam int INT_MAX    = 16;
  localparam int LINE       = INT_MAX + N_TAPS + 1;
  localparam int PRODUCT    = CW + 16;
  localparam int SUM        = PRODUCT + 4;
  localparam int SHIFTED    = SUM - CF;

  localparam logic signed [SUM-1:0] ROUNDING = SUM'(1) <<< (CF - 1);

  // ==========================================================================
  // Tapped delay line
  // ==========================================================================
  // Nothing in this unit is reset. The line flushes in 14 cycles of a core
  // reset, and the coefficient registers of the bank are cleared by it, so an
  // old window is multiplied by zero until the line has flushed.

  logic signed [15:0] line [LINE];

  always_ff @(posedge clk) begin
    line[0] <= bg_o;
    line[1] <= bg_e;
    for (int m = 2; m < LINE; m++) begin
      line[m] <= line[m-2];
    end
  end

  // ==========================================================================
  // Window and integer select
  // ==========================================================================
  // The whole window is taken from the line by the integer register in the
  // same cycle that the coefficient register takes the new phase.

  logic signed [15:0] window_next [N_TAPS+1];
  logic signed [15:0] window      [N_TAPS+1];

  always_comb begin
    for (int i = 0; i <= N_TAPS; i++) begin
      window_next[i] = '0;
      for (int k = 0; k <= INT_MAX; k++) begin
        if (dint == 5'(k)) begin
          window_next[i] = window_next[i] | line[k+i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i <= N_TAPS; i++) begin
      window[i] <= window_next[i];
    end
  end

  // ==========================================================================
  // Multiplier compression
  // ==========================================================================
  // Each product is held as a sum and carry word for one cycle, so the
  // compression and the final add sit in separate cycles.

  logic signed [CW-1:0]   tap_e         [N_TAPS];
  logic signed [CW-1:0]   tap_o         [N_TAPS];
  logic [PRODUCT-1:0]     partial_sum_e [N_TAPS];
  logic [PRODUCT-1:0]     partial_sum_o [N_TAPS];
  logic [PRODUCT-1:0]     partial_cy_e  [N_TAPS];
  logic [PRODUCT-1:0]     partial_cy_o  [N_TAPS];

  for (genvar j = 0; j < N_TAPS; j++) begin : taps
    logic [PRODUCT-1:0] sum_e;
    logic [PRODUCT-1:0] sum_o;
    logic [PRODUCT-1:0] carry_e;
    logic [PRODUCT-1:0] carry_o;

    assign tap_e[j] = coef_e[CW*j +: CW];
    assign tap_o[j] = coef_o[CW*j +: CW];

    carry_save_multiply #(
      .A_WIDTH (CW),
      .B_WIDTH (16)
    ) multiply_e (
      .a     (tap_e[j]),
      .b     (window[j+1]),
      .sum   (sum_e),
      .carry (carry_e)
    );

    carry_save_multiply #(
      .A_WIDTH (CW),
      .B_WIDTH (16)
    ) multiply_o (
      .a     (tap_o[j]),
      .b     (window[j]),
      .sum   (sum_o),
      .carry (carry_o)
    );

    always_ff @(posedge clk) begin
      partial_sum_e[j] <= sum_e;
      partial_sum_o[j] <= sum_o;
      partial_cy_e[j] <= carry_e;
      partial_cy_o[j] <= carry_o;
    end
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  logic signed [PRODUCT-1:0] product_e [N_TAPS];
  logic signed [PRODUCT-1:0] product_o [N_TAPS];

  always_ff @(posedge clk) begin
    for (int j = 0; j < N_TAPS; j++) begin
      product_e[j] <= partial_sum_e[j] + partial_cy_e[j];
      product_o[j] <= partial_sum_o[j] + partial_cy_o[j];
    end
  end

  // ==========================================================================
  // Carry-save sums
  // ==========================================================================
  // The products and the rounding constant are reduced to a sum and a carry
  // word by full adders. Only the carry out of the CF low bits is kept, since
  // the low bits are shifted out by the rounding.

  logic signed [SUM-1:0] save_sum_e   [N_TAPS+1];
  logic signed [SUM-1:0] save_sum_o   [N_TAPS+1];
  logic signed [SUM-1:0] save_carry_e [N_TAPS+1];
  logic signed [SUM-1:0] save_carry_o [N_TAPS+1];
  logic [CF:0]           low_sum_e;
  logic [CF:0]           low_sum_o;

  always_comb begin
    save_sum_e[0] = ROUNDING;
    save_sum_o[0] = ROUNDING;
    save_carry_e[0] = '0;
    save_carry_o[0] = '0;
    for (int j = 0; j < N_TAPS; j++) begin
      save_sum_e[j+1] = save_sum_e[j] ^ save_carry_e[j] ^ SUM'(product_e[j]);
      save_sum_o[j+1] = save_sum_o[j] ^ save_carry_o[j] ^ SUM'(product_o[j]);
      save_carry_e[j+1] = ((save_sum_e[j] & save_carry_e[j]) | (save_sum_e[j] & SUM'(product_e[j])) | (save_carry_e[j] & SUM'(product_e[j]))) <<< 1;
      save_carry_o[j+1] = ((save_sum_o[j] & save_carry_o[j]) | (save_sum_o[j] & SUM'(product_o[j])) | (save_carry_o[j] & SUM'(product_o[j]))) <<< 1;
    end
  end

  assign low_sum_e = (CF+1)'(save_sum_e[N_TAPS][CF-1:0]) + (CF+1)'(save_carry_e[N_TAPS][CF-1:0]);
  assign low_sum_o = (CF+1)'(save_sum_o[N_TAPS][CF-1:0]) + (CF+1)'(save_carry_o[N_TAPS][CF-1:0]);

  logic [SHIFTED-1:0] high_sum_e;
  logic [SHIFTED-1:0] high_sum_o;
  logic [SHIFTED-1:0] high_carry_e;
  logic [SHIFTED-1:0] high_carry_o;
  logic               low_carry_e;
  logic               low_carry_o;

  always_ff @(posedge clk) begin
    high_sum_e <= save_sum_e[N_TAPS][SUM-1:CF];
    high_sum_o <= save_sum_o[N_TAPS][SUM-1:CF];
    high_carry_e <= save_carry_e[N_TAPS][SUM-1:CF];
    high_carry_o <= save_carry_o[N_TAPS][SUM-1:CF];
    low_carry_e <= low_sum_e[CF];
    low_carry_o <= low_sum_o[CF];
  end

  // ==========================================================================
  // Final sum and saturate
  // ==========================================================================
  // The shifted sum fits 16 bits when its bits above bit 15 all equal the
  // sign, which is checked bitwise rather than by a compare.

  logic [SHIFTED-1:0] shifted_e;
  logic [SHIFTED-1:0] shifted_o;
  logic               above_e;
  logic               above_o;
  logic               below_e;
  logic               below_o;

  assign shifted_e = high_sum_e + high_carry_e + SHIFTED'(low_carry_e);
  assign shifted_o = high_sum_o + high_carry_o + SHIFTED'(low_carry_o);

  assign above_e = !shifted_e[SHIFTED-1] && shifted_e[SHIFTED-2:15] != '0;
  assign above_o = !shifted_o[SHIFTED-1] && shifted_o[SHIFTED-2:15] != '0;
  assign below_e = shifted_e[SHIFTED-1] && shifted_e[SHIFTED-2:15] != '1;
  assign below_o = shifted_o[SHIFTED-1] && shifted_o[SHIFTED-2:15] != '1;

  always_ff @(posedge clk) begin
    if (above_e) begin
      bp_e <= 16'sd32767;
    end else if (below_e) begin
      bp_e <= -16'sd32768;
    end else begin
      bp_e <= shifted_e[15:0];
    end

    if (above_o) begin
      bp_o <= 16'sd32767;
    end else if (below_o) begin
      bp_o <= -16'sd32768;
    end else begin
      bp_o <= shifted_o[15:0];
    end
  end

endmodule
