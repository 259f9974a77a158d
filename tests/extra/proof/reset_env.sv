// Core reset port of the specification: every low run that ends lasts at
// least 16 clk_core cycles. armed rises once the port has been low for 16
// cycles in a row, the first reset of the minimum length.
module reset_env (
  input  logic clk,
  input  logic rst_core_n,
  output logic armed
);
  logic [4:0] low_run = '0;
  logic       armed_q = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_core_n) low_run <= '0;
    else if (low_run != 5'd31) low_run <= low_run + 5'd1;
    if (!rst_core_n && low_run >= 5'd15) armed_q <= 1'b1;
  end

  always_comb begin
    if (rst_core_n && low_run != 5'd0) assume (low_run >= 5'd16);
  end

  assign armed = armed_q;
endmodule
