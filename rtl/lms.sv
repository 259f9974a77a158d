// ============================================================================
// lms.sv
// LMS low-pass, correlators and gain and delay accumulators
// ============================================================================

module lms (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [17:0] rp,
  input  logic signed [17:0] sp,
  input  logic               x_valid,
  input  logic               freeze,
  input  logic               lms_freeze_q,
  input  logic [3:0]         lp_k,
  input  logic [4:0]         mu_g,
  input  logic [4:0]         mu_d,

  input  logic               req_valid,
  input  logic [3:0]         req_op,
  input  logic [23:0]        req_wdata,

  output logic [15:0]        gain,
  output logic [7:0]         phase_addr,
  output logic [4:0]         dint,
  output logic [23:0]        gain_acc,
  output logic [23:0]        delay_acc,
  output logic               adapting
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [3:0]  OP_LOAD_GAIN  = 4'd6;
  localparam logic [3:0]  OP_LOAD_DELAY = 4'd7;
  localparam logic [4:0]  FLUSH_CYCLES  = 5'd24;
  localparam logic [23:0] ACC_RESET     = 24'h400000;
  localparam logic [23:0] DMAX          = 24'h87FFFF;
  localparam logic [3:0]  LP_SHIFT_RESET = 4'd4;
  localparam logic [4:0]  MU_RESET       = 5'd12;

  // ==========================================================================
  // Reset leaf
  // ==========================================================================

  logic rst_leaf;

  always_ff @(posedge clk) begin
    rst_leaf <= rst;
  end

  // ==========================================================================
  // Configuration copies
  // ==========================================================================
  // The shifts are registered here, so the cfg wires stay out of the low-pass
  // and correlator paths. A register write takes effect one cycle later.

  logic [3:0]  lp_shift;
  logic [4:0]  gain_shift;
  logic [4:0]  delay_shift;
  logic [34:0] gain_limit_mask;
  logic [34:0] delay_limit_mask;

  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      lp_shift <= LP_SHIFT_RESET;
      gain_shift <= MU_RESET;
      delay_shift <= MU_RESET;
      gain_limit_mask <= '1 << (24 + MU_RESET);
      delay_limit_mask <= '1 << (24 + MU_RESET);
    end else begin
      lp_shift <= lp_k;
      gain_shift <= mu_g;
      delay_shift <= mu_d;
      gain_limit_mask <= '1 << (24 + mu_g);
      delay_limit_mask <= '1 << (24 + mu_d);
    end
  end

  // ==========================================================================
  // Enables
  // ==========================================================================

  logic [4:0] flush;
  logic       lp_enable;
  logic       adapt;

  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      flush <= '0;
    end else if (!x_valid) begin
      flush <= '0;
    end else if (flush != FLUSH_CYCLES) begin
      flush <= flush + 5'd1;
    end
  end

  assign lp_enable = flush == FLUSH_CYCLES;
  assign adapt = lp_enable && !freeze && !lms_freeze_q;
  assign adapting = adapt;

  // ==========================================================================
  // Low-pass
  // ==========================================================================

  logic signed [23:0] lpr;
  logic signed [23:0] lps;
  logic signed [24:0] lpr_error;
  logic signed [24:0] lps_error;
  logic signed [23:0] lpr_step;
  logic signed [23:0] lps_step;

  // The new state lies between the old state and the input, so the step is
  // added modulo 2^24 without loss.
  assign lpr_error = (25'(rp) <<< 6) - 25'(lpr);
  assign lps_error = (25'(sp) <<< 6) - 25'(lps);
  assign lpr_step = 24'(lpr_error >>> lp_shift);
  assign lps_step = 24'(lps_error >>> lp_shift);

  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      lpr <= '0;
      lps <= '0;
    end else if (lp_enable) begin
      lpr <= lpr + lpr_step;
      lps <= lps + lps_step;
    end
  end

  // ==========================================================================
  // Difference of lps
  // ==========================================================================
  // Only the bits that the correlators use are kept of the lpr and lps
  // copies, which equal lpr >>> 6 and lps >>> 6. The difference is only used
  // as sat_18(lds), so the register holds it limited.

  logic signed [23:0] lps_history;
  logic signed [17:0] lpr_scaled;
  logic signed [17:0] lps_scaled;
  logic signed [24:0] lds_next;
  logic signed [17:0] lds_limited;
  logic               lds_high;
  logic               lds_low;

  assign lds_next = 25'(lps) - 25'(lps_history);
  assign lds_high = !lds_next[24] && lds_next[23:17] != 7'h00;
  assign lds_low = lds_next[24] && lds_next[23:17] != 7'h7F;

  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      lps_history <= '0;
      lpr_scaled <= '0;
      lps_scaled <= '0;
      lds_limited <= '0;
    end else begin
      if (lp_enable) begin
        lps_history <= lps;
      end
      lpr_scaled <= lpr[23:6];
      lps_scaled <= lps[23:6];
      if (lds_high) begin
        lds_limited <= 18'sh1FFFF;
      end else if (lds_low) begin
        lds_limited <= -18'sh20000;
      end else begin
        lds_limited <= lds_next[17:0];
      end
    end
  end

  // ==========================================================================
  // Correlator partial products
  // ==========================================================================
  // Each 18 x 18 multiply is split on the second operand into three 6-bit
  // parts, the two low parts unsigned. They are added and shifted by mu in
  // the next cycle.

  logic signed [24:0] gain_part  [3];
  logic signed [24:0] delay_part [3];

  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      for (int k = 0; k < 3; k++) begin
        gain_part[k] <= '0;
        delay_part[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 2; k++) begin
        gain_part[k] <= lpr_scaled * $signed({1'b0, lps_scaled[6*k +: 6]});
        delay_part[k] <= lpr_scaled * $signed({1'b0, lds_limited[6*k +: 6]});
      end
      gain_part[2] <= lpr_scaled * $signed(lps_scaled[17:12]);
      delay_part[2] <= lpr_scaled * $signed(lds_limited[17:12]);
    end
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  logic signed [35:0] gain_product;
  logic signed [35:0] delay_product;
  logic signed [24:0] gain_shifted;
  logic signed [24:0] delay_shifted;
  logic signed [24:0] step_g;
  logic signed [24:0] step_d;

  assign gain_product = (36'(gain_part[2]) <<< 12) + (36'(gain_part[1]) <<< 6) + 36'(gain_part[0]);
  assign delay_product = (36'(delay_part[2]) <<< 12) + (36'(delay_part[1]) <<< 6) + 36'(delay_part[0]);
  assign gain_shifted = 25'(gain_product >>> gain_shift);
  assign delay_shifted = 25'(delay_product >>> delay_shift);

  // The shifted product overflows 25 bits exactly when the product bits at
  // and above 24 + mu differ from the sign. The mask marks those bits, so the
  // check runs beside the shifter.
  function automatic logic signed [24:0] limit_25(
    input logic signed [35:0] product,
    input logic signed [24:0] shifted,
    input logic [34:0]        mask
  );
    if (!product[35] && (product[34:0] & mask) != '0) begin
      return 25'sh0FFFFFF;
    end else if (product[35] && (~product[34:0] & mask) != '0) begin
      return -25'sh1000000;
    end else begin
      return shifted;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      step_g <= '0;
      step_d <= '0;
    end else begin
      step_g <= limit_25(gain_product, gain_shifted, gain_limit_mask);
      step_d <= limit_25(delay_product, delay_shifted, delay_limit_mask);
    end
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================
  // A firmware load wins over an update. A delay load is limited to DMAX,
  // because the window select holds integer delays up to 16 only.

  logic               load_gain;
  logic               load_delay;
  logic [23:0]        delay_load;
  logic signed [25:0] gain_sum;
  logic signed [25:0] delay_sum;
  logic [23:0]        gain_next;
  logic [23:0]        delay_next;

  assign load_gain = req_valid && req_op == OP_LOAD_GAIN;
  assign load_delay = req_valid && req_op == OP_LOAD_DELAY;
  assign delay_load = delay_above({1'b0, req_wdata[23:19]}) ? DMAX : req_wdata;

  // DMAX is 2^23 + 2^19 - 1, so a value above it is found from its top bits
  // without a compare.
  function automatic logic delay_above(input logic [5:0] top);
    return top[5] || (top[4] && top[3:0] != 4'h0);
  endfunction

  assign gain_sum = $signed({2'b00, gain_acc}) + 26'(step_g);
  assign delay_sum = $signed({2'b00, delay_acc}) - 26'(step_d);

  always_comb begin
    if (gain_sum[25]) begin
      gain_next = 24'h000000;
    end else if (gain_sum[24]) begin
      gain_next = 24'hFFFFFF;
    end else begin
      gain_next = gain_sum[23:0];
    end
  end

  always_comb begin
    if (delay_sum[25]) begin
      delay_next = 24'h000000;
    end else if (delay_above(delay_sum[24:19])) begin
      delay_next = DMAX;
    end else begin
      delay_next = delay_sum[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      gain_acc <= ACC_RESET;
    end else if (load_gain) begin
      gain_acc <= req_wdata;
    end else if (adapt) begin
      gain_acc <= gain_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      delay_acc <= ACC_RESET;
    end else if (load_delay) begin
      delay_acc <= delay_load;
    end else if (adapt) begin
      delay_acc <= delay_next;
    end
  end

  // ==========================================================================
  // Integer register and phase address
  // ==========================================================================
  // The macros sample the phase address straight from the accumulator at the
  // edge that loads the integer register, so both act on one window.

  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      dint <= ACC_RESET[23:19];
    end else begin
      dint <= delay_acc[23:19];
    end
  end

  assign phase_addr = delay_acc[18:11];
  assign gain = gain_acc[23:8];

endmodule
