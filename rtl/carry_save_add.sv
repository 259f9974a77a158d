// ============================================================================
// carry_save_add.sv
// Operand rows reduced to a sum and carry word
// ============================================================================

module carry_save_add #(
  parameter  int                    WIDTH     = 16,
  parameter  int                    COUNT     = 3,
  parameter  int                    ROW_WIDTH = WIDTH,
  parameter  logic [COUNT-1:0][7:0] SHIFTS    = '0,
  parameter  logic [WIDTH-1:0]      CONSTANT  = '0,
  localparam int                    ROWS      = COUNT + (CONSTANT != '0)
) (
  input  logic [COUNT-1:0][ROW_WIDTH-1:0] operands,
  output logic [WIDTH-1:0]                sum,
  output logic [WIDTH-1:0]                carry
);

  // ==========================================================================
  // Reduction schedule
  // ==========================================================================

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
  // Rows
  // ==========================================================================
  // Shifts and the constant row are parameters, because constants do not
  // cross the kept hierarchy into the tree.

  logic [WIDTH-1:0] rows [ROWS];

  for (genvar r = 0; r < COUNT; r++) begin : shifted
    assign rows[r] = WIDTH'(operands[r]) << SHIFTS[r];
  end

  if (ROWS > COUNT) begin : constant_row
    assign rows[COUNT] = CONSTANT;
  end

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
      assign in = rows;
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

  if (LEVELS == 0) begin : direct
    assign sum = rows[0];
    assign carry = ROWS > 1 ? rows[ROWS-1] : '0;
  end else begin : reduced
    assign sum = levels[LEVELS-1].out[0];
    assign carry = levels[LEVELS-1].out[1];
  end

endmodule
