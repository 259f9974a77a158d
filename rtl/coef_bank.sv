// ============================================================================
// coef_bank.sv
// Coefficient sets, set swap and firmware access
// ============================================================================

module coef_bank #(
  parameter  int N_TAPS = 8,
  localparam int CW     = (128 / N_TAPS < 16) ? 128 / N_TAPS : 16,
  localparam int WORD   = CW * N_TAPS
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [7:0]        phase_addr,
  input  logic              swap_at_strobe,
  input  logic              frame_strobe_q,

  input  logic              req_valid,
  input  logic [3:0]        req_op,
  input  logic [7:0]        req_phase,
  input  logic              req_set,
  input  logic              req_lane,
  input  logic [127:0]      req_wdata,

  output logic [WORD-1:0]   coef_e,
  output logic [WORD-1:0]   coef_o,

  output logic              coef_resp_err,
  output logic [127:0]      coef_rdata,
  output logic              active_set,
  output logic              swap_pending
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [3:0] OP_WRITE = 4'd0;
  localparam logic [3:0] OP_READ  = 4'd1;
  localparam logic [3:0] OP_SWAP  = 4'd2;

  // ==========================================================================
  // Reset leaf
  // ==========================================================================

  logic rst_leaf;

  always_ff @(posedge clk) begin
    rst_leaf <= rst;
  end

  // ==========================================================================
  // Requests
  // ==========================================================================
  // An access is judged against the set that is active in its request cycle.
  // A swap commits only when no access is in that cycle or waits for read
  // data, so it never falls between a read's address and its data.

  logic coef_request;
  logic access_error;
  logic write_ok;
  logic read_ok;
  logic swap_request;
  logic swap_error;
  logic swap_ready;
  logic read_waiting;
  logic read_set;
  logic read_lane;
  logic swap_commit;

  assign coef_request = req_valid && (req_op == OP_WRITE || req_op == OP_READ);
  assign access_error = req_set == active_set;
  assign write_ok = coef_request && req_op == OP_WRITE && !access_error && !rst_leaf;
  assign read_ok = coef_request && req_op == OP_READ && !access_error;
  assign swap_request = req_valid && req_op == OP_SWAP;
  assign swap_error = swap_pending;
  assign swap_commit = swap_pending && swap_ready && !coef_request && !read_waiting;

  // set swap
  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      active_set <= 1'b0;
      swap_pending <= 1'b0;
      swap_ready <= 1'b0;
    end else if (swap_commit) begin
      active_set <= ~active_set;
      swap_pending <= 1'b0;
      swap_ready <= 1'b0;
    end else if (swap_request && !swap_error) begin
      swap_pending <= 1'b1;
      swap_ready <= ~swap_at_strobe;
    end else if (swap_pending && frame_strobe_q) begin
      swap_ready <= 1'b1;
    end
  end

  // read in flight
  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      read_waiting <= 1'b0;
      read_set <= 1'b0;
      read_lane <= 1'b0;
    end else begin
      read_waiting <= read_ok;
      read_set <= req_set;
      read_lane <= req_lane;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================
  // The active set's macros take the loop's phase address straight from the
  // delay accumulator, and the inactive set's macros the firmware address.

  logic [127:0] read_data [4];

  for (genvar m = 0; m < 4; m++) begin : macros
    localparam logic SET  = m[1];
    localparam logic LANE = m[0];

    logic [7:0] addr;
    logic       we;

    assign addr = (active_set == SET) ? phase_addr : req_phase;
    assign we = write_ok && req_set == SET && req_lane == LANE;

    coef_ram ram (
      .clk   (clk),
      .addr  (addr),
      .we    (we),
      .wdata (req_wdata),
      .rdata (read_data[m])
    );
  end

  // ==========================================================================
  // Coefficient registers
  // ==========================================================================
  // Macro output to coefficient register is one cycle and must stay so. The
  // select is the active set of the cycle in which the macros sampled the
  // address.

  logic filter_set;

  // The coefficient registers keep their reset. Zero coefficients through
  // a core reset are what flush the fractional-delay filter, whose window
  // and products have none.
  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      filter_set <= 1'b0;
      coef_e <= '0;
      coef_o <= '0;
    end else begin
      filter_set <= active_set;
      coef_e <= filter_set ? read_data[2][WORD-1:0] : read_data[0][WORD-1:0];
      coef_o <= filter_set ? read_data[3][WORD-1:0] : read_data[1][WORD-1:0];
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_leaf) begin
      coef_resp_err <= 1'b0;
    end else if (coef_request) begin
      coef_resp_err <= access_error;
    end else if (swap_request) begin
      coef_resp_err <= swap_error;
    end
  end

  // Read data is taken by the register file only after a read, so it has no
  // reset and its gate opens for the data cycle alone.
  logic read_data_clock;

  clock_gate u_gate_read_data (
    .clk         (clk),
    .enable      (rst_leaf | read_waiting),
    .test_enable (scan_en),
    .gclk        (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    coef_rdata <= read_data[{read_set, read_lane}];
  end

endmodule
