// ============================================================================
// carry_save_multiply.sv
// Signed multiply reduced to a sum and carry word
// ============================================================================

module carry_save_multiply #(
  parameter  int A_WIDTH = 16,
  parameter  int B_WIDTH = 16,
  localparam int WIDTH   = A_WIDTH + B_WIDTH
) (
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic [WIDTH-1:0]          sum,
  output logic [WIDTH-1:0]          carry
);

  // ==========================================================================
  // Reduction schedule
  // ==========================================================================

  localparam int ROWS = B_WIDTH + 1;

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count(int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // ==========================================================================
  // Partial product rows
  // ==========================================================================
  // Baugh-Wooley form: the partial products that carry a sign weight are
  // inverted, and the constant row makes up for the inversion modulo
  // 2^WIDTH, so the sum of all rows equals a x b exactly.

  localparam logic [WIDTH-1:0] CORRECTION = (WIDTH'(1) << (WIDTH - 1)) + (WIDTH'(1) << (A_WIDTH - 1)) + (WIDTH'(1) << (B_WIDTH - 1));

  logic [WIDTH-1:0] products [ROWS];

  for (genvar j = 0; j < B_WIDTH; j++) begin : rows
    logic [A_WIDTH-1:0] bits;

    for (genvar i = 0; i < A_WIDTH; i++) begin : columns
      if ((i == A_WIDTH - 1) != (j == B_WIDTH - 1)) begin : inverted
        assign bits[i] = !(a[i] && b[j]);
      end else begin : plain
        assign bits[i] = a[i] && b[j];
      end
    end

    assign products[j] = WIDTH'(bits) << j;
  end

  assign products[B_WIDTH] = CORRECTION;

  // ==========================================================================
  // Full adder levels
  // ==========================================================================

  for (genvar l = 0; l < LEVELS; l++) begin : levels
    localparam int IN     = rows_after(ROWS, l);
    localparam int GROUPS = IN / 3;
    localparam int OUT    = rows_after(ROWS, l + 1);

    logic [WIDTH-1:0] in  [IN];
    logic [WIDTH-1:0] out [OUT];

    if (l == 0) begin : first
      assign in = products;
    end else begin : later
      assign in = levels[l-1].out;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : adders
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = in[3*g];
      assign y = in[3*g+1];
      assign z = in[3*g+2];
      assign out[2*g] = x ^ y ^ z;
      assign out[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 2 * GROUPS; r < OUT; r++) begin : passed
      assign out[r] = in[r + GROUPS];
    end
  end

  assign sum = levels[LEVELS-1].out[0];
  assign carry = levels[LEVELS-1].out[1];

endmodule
