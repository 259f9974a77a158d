// ============================================================================
// carry_save_multiply_unsigned.sv
// Signed by unsigned multiply reduced to a sum and carry word
// ============================================================================

module carry_save_multiply_unsigned #(
  parameter  int A_WIDTH = 16,
  parameter  int B_WIDTH = 8,
  localparam int WIDTH   = A_WIDTH + B_WIDTH + 1
) (
  input  logic signed [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0]        b,
  output logic [WIDTH-1:0]          sum,
  output logic [WIDTH-1:0]          carry
);

  // ==========================================================================
  // Partial product rows
  // ==========================================================================
  // The sign bit of every row is inverted, and the constant row makes up for
  // the inversion modulo 2^WIDTH. The result is one bit wider than the
  // product, so it reads as the signed product of a and {1'b0, b}.

  function automatic logic [B_WIDTH-1:0][7:0] row_shifts();
    logic [B_WIDTH-1:0][7:0] shifts;
    for (int j = 0; j < B_WIDTH; j++) begin
      shifts[j] = 8'(j);
    end
    return shifts;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = -(((WIDTH'(1) << B_WIDTH) - WIDTH'(1)) << (A_WIDTH - 1));

  logic [B_WIDTH-1:0][A_WIDTH-1:0] products;

  for (genvar j = 0; j < B_WIDTH; j++) begin : rows
    assign products[j] = {!(a[A_WIDTH-1] && b[j]), a[A_WIDTH-2:0] & {(A_WIDTH - 1){b[j]}}};
  end

  // ==========================================================================
  // Reduction
  // ==========================================================================

  carry_save_add #(
    .WIDTH     (WIDTH),
    .COUNT     (B_WIDTH),
    .ROW_WIDTH (A_WIDTH),
    .SHIFTS    (row_shifts()),
    .CONSTANT  (CORRECTION)
  ) reduce (
    .operands (products),
    .sum      (sum),
    .carry    (carry)
  );

endmodule
