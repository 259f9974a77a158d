module proof_a_match_free (
  input  logic               align_next_free,
  input  logic               clk,
  input  logic               rst_core_n,
  input  logic               rst_fclk_a_n,
  input  logic               rst_fclk_b_n,
  input  logic [4:0]         wr_gray_a,
  input  logic [4:0]         wr_gray_b,
  input  logic               wr_idle_a,
  input  logic               wr_idle_b,
  input  logic               overflow_a,
  input  logic               overflow_b,
  input  logic [20:0]        rd_data_a,
  input  logic [20:0]        rd_data_b,
  input  logic               req_valid,
  input  logic [3:0]         req_op,
  input  logic [4:0]         req_wdata,
  input  logic signed [15:0] bp_e,
  input  logic signed [15:0] bp_o
);
  logic armed;
  logic core_rst_first, core_rst, lane_rst_state;
  logic [9:0] x_a_e, x_a_o, x_b_e, x_b_o;
  logic x_valid;

  reset_env env (.clk(clk), .rst_core_n(rst_core_n), .armed(armed));

  reset_chain #(.STAGES(4)) chain (.clk(clk), .rst_n(rst_core_n), .rst_first(core_rst_first), .rst_last(core_rst));

  // x_valid as lane_align gives it: a register that its leaf clears
  logic align_leaf;
  logic aligned_free;
  always_ff @(posedge clk) begin
    align_leaf <= core_rst;
    aligned_free <= align_leaf ? 1'b0 : align_next_free;
  end
  assign x_valid = aligned_free;
  assign x_a_e = rd_data_a[9:0];
  assign x_a_o = rd_data_a[19:10];
  assign x_b_e = rd_data_b[9:0];
  assign x_b_o = rd_data_b[19:10];

  logic signed [15:0] ap_e, ap_o, ap_e_m, ap_o_m;
  logic ap_valid, ap_valid_m;

  a_match #(.N_TAPS(6)) original (
    .clk(clk), .rst(core_rst), .a_e(x_a_e), .a_o(x_a_o), .b_e(x_b_e), .b_o(x_b_o), .x_valid(x_valid),
    .ap_e(ap_e), .ap_o(ap_o), .ap_valid(ap_valid), .raw_a_e(), .raw_a_o(), .raw_b_e(), .raw_b_o()
  );

  a_match_mutant #(.N_TAPS(6)) mutant (
    .clk(clk), .rst(core_rst), .a_e(x_a_e), .a_o(x_a_o), .b_e(x_b_e), .b_o(x_b_o), .x_valid(x_valid),
    .ap_e(ap_e_m), .ap_o(ap_o_m), .ap_valid(ap_valid_m), .raw_a_e(), .raw_a_o(), .raw_b_e(), .raw_b_o()
  );

  // The sample lines read neither rst_leaf nor the valid pipe, so both
  // balance copies take the original's samples and differ only in ap_valid.
  logic r_valid, r_valid_m;

  balance balance_original (
    .clk(clk), .rst(core_rst), .ap_e(ap_e), .ap_o(ap_o), .bp_e(bp_e), .bp_o(bp_o), .ap_valid(ap_valid),
    .r_e(), .r_o(), .rp(), .sp(), .r_valid(r_valid)
  );

  balance balance_mutant (
    .clk(clk), .rst(core_rst), .ap_e(ap_e), .ap_o(ap_o), .bp_e(bp_e), .bp_o(bp_o), .ap_valid(ap_valid_m),
    .r_e(), .r_o(), .rp(), .sp(), .r_valid(r_valid_m)
  );

  // core_rst is the leaves' input, so the leaves are asserted after the
  // edges at which core_rst_q is high.
  logic core_rst_q;
  always_ff @(posedge clk) core_rst_q <= core_rst;

  always_comb begin
    if (armed) begin
      assert (r_valid == r_valid_m);
      if (!core_rst_q) assert (ap_valid == ap_valid_m);
    end
  end
endmodule
