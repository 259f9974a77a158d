// ============================================================================
// nco.sv
// Two-phase oscillator with quarter-wave sine table
// ============================================================================

module nco (
  input  logic               clk,
  input  logic               rst,
  input  logic [31:0]        nco_fcw,
  input  logic               nco_sync_en,
  input  logic               frame_strobe_q,
  input  logic               r_valid,
  output logic signed [15:0] cos_e,
  output logic signed [15:0] cos_o,
  output logic signed [15:0] minus_sin_e,
  output logic signed [15:0] minus_sin_o
);

  // ==========================================================================
  // Sine table
  // ==========================================================================
  // Entry i is round(32767 x sin(pi (2i + 1) / 1024)). It is built at
  // elaboration from a Taylor series in 64-bit fixed point with 30 fraction
  // bits, which stays within 1e-5 of the exact value, while the closest entry
  // lies 0.004 from a rounding boundary.

  localparam longint PI_SCALED = 64'sd3454217652358;  // pi x 2^40

  function automatic logic [14:0] sine_entry(input int i);
    longint angle;
    longint angle_squared;
    longint term;
    longint sum;
    longint divisor;
    angle = ((2 * i + 1) * PI_SCALED + (64'sd1 <<< 19)) >>> 20;
    angle_squared = (angle * angle + (64'sd1 <<< 29)) >>> 30;
    term = angle;
    sum = angle;
    for (int n = 1; n < 10; n++) begin
      divisor = 2 * n * (2 * n + 1);
      term = -((term * angle_squared) >>> 30) / divisor;
      sum = sum + term;
    end
    return 15'((32767 * sum + (64'sd1 <<< 29)) >>> 30);
  endfunction

  // Each entry is an elaboration constant of its own and the divisor above is
  // a longint, because Icarus rejects a packed array parameter and folds a
  // negative longint divided by an int as unsigned.
  logic [14:0] sine_table [256];

  for (genvar i = 0; i < 256; i++) begin : table_entry
    localparam logic [14:0] VALUE = sine_entry(i);
    assign sine_table[i] = VALUE;
  end

  // ==========================================================================
  // Reset leaf
  // ==========================================================================

  logic rst_leaf;

  always_ff @(posedge clk) begin
    rst_leaf <= rst;
  end

  // ==========================================================================
  // Phase accumulator
  // ==========================================================================
  // phase holds the even phase of the pair that was at the mixer input one
  // cycle earlier. A pair gets phase zero when alignment rises with it, or
  // when the frame strobe register was high in the cycle before it.

  logic        valid_last;
  logic        strobe_last;
  logic        restart;
  logic [31:0] phase;

  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      valid_last <= 1'b0;
      strobe_last <= 1'b0;
    end else begin
      valid_last <= r_valid;
      strobe_last <= frame_strobe_q;
    end
  end

  assign restart = (r_valid && !valid_last) || (nco_sync_en && strobe_last);

  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      phase <= '0;
    end else if (restart) begin
      phase <= '0;
    end else begin
      phase <= phase + {nco_fcw[30:0], 1'b0};
    end
  end

  // ==========================================================================
  // Even and odd phases
  // ==========================================================================
  // Only the quadrant and table index are kept, [9:8] and [7:0].

  logic [9:0] phase_top [2];

  always_ff @(posedge clk) begin
    phase_top[0] <= phase[31:22];
    phase_top[1] <= 10'((phase + nco_fcw) >> 22);
  end

  // ==========================================================================
  // Table lookup and quadrant sign
  // ==========================================================================
  // The mixer takes -sin rather than sin, which lets it round Q like I.

  logic signed [15:0] cosine [2];
  logic signed [15:0] minus_sine [2];

  for (genvar s = 0; s < 2; s++) begin : sample
    logic [1:0]  quadrant;
    logic [7:0]  index;
    logic [15:0] cos_magnitude;
    logic [15:0] sin_magnitude;
    logic        cos_negative;
    logic        minus_sin_negative;

    assign quadrant = phase_top[s][9:8];
    assign index = phase_top[s][7:0];

    // sin uses T[i] in quadrants 0 and 2, cos uses T[255 - i] there
    assign sin_magnitude = {1'b0, sine_table[index ^ {8{quadrant[0]}}]};
    assign cos_magnitude = {1'b0, sine_table[index ^ {8{~quadrant[0]}}]};
    assign minus_sin_negative = ~quadrant[1];
    assign cos_negative = quadrant[1] ^ quadrant[0];

    always_ff @(posedge clk) begin
      cosine[s] <= cos_negative ? -cos_magnitude : cos_magnitude;
      minus_sine[s] <= minus_sin_negative ? -sin_magnitude : sin_magnitude;
    end
  end

  assign cos_e = cosine[0];
  assign cos_o = cosine[1];
  assign minus_sin_e = minus_sine[0];
  assign minus_sin_o = minus_sine[1];

endmodule
