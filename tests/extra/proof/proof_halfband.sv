module proof_halfband (
  input  logic               clk,
  input  logic               rst_core_n,
  input  logic signed [16:0] r_e,
  input  logic signed [16:0] r_o,
  input  logic               r_valid,
  input  logic signed [15:0] cos_e,
  input  logic signed [15:0] cos_o,
  input  logic signed [15:0] minus_sin_e,
  input  logic signed [15:0] minus_sin_o,
  input  logic signed [17:0] hb_in_i_e,
  input  logic signed [17:0] hb_in_i_o,
  input  logic signed [17:0] hb_in_q_e,
  input  logic signed [17:0] hb_in_q_o,
  input  logic signed [15:0] hb_free_i,
  input  logic signed [15:0] hb_free_q,
  input  logic               east_frame_strobe,
  input  logic               east_lms_freeze
);
  logic armed;
  logic core_rst_first, core_rst;
  logic signed [17:0] i_e, i_o, q_e, q_o;
  logic iq_valid;

  reset_env env (.clk(clk), .rst_core_n(rst_core_n), .armed(armed));

  reset_chain #(.STAGES(4)) chain (.clk(clk), .rst_n(rst_core_n), .rst_first(core_rst_first), .rst_last(core_rst));

  mixer mix (
    .clk(clk), .rst(core_rst), .r_e(r_e), .r_o(r_o), .r_valid(r_valid),
    .cos_e(cos_e), .cos_o(cos_o), .minus_sin_e(minus_sin_e), .minus_sin_o(minus_sin_o),
    .i_e(), .i_o(), .q_e(), .q_o(), .iq_valid(iq_valid)
  );

  // Only the mixer's valid path matters here, so the filter takes free
  // samples in place of the products.
  assign i_e = hb_in_i_e;
  assign i_o = hb_in_i_o;
  assign q_e = hb_in_q_e;
  assign q_o = hb_in_q_o;

  logic signed [15:0] hb_i, hb_q;
  logic hb_valid, hb_valid_m;

  halfband original (
    .clk(clk), .rst(core_rst), .i_e(i_e), .i_o(i_o), .q_e(q_e), .q_o(q_o), .iq_valid(iq_valid),
    .hb_i(), .hb_q(), .hb_valid(hb_valid)
  );

  halfband_mutant mutant (
    .clk(clk), .rst(core_rst), .i_e(i_e), .i_o(i_o), .q_e(q_e), .q_o(q_o), .iq_valid(iq_valid),
    .hb_i(), .hb_q(), .hb_valid(hb_valid_m)
  );

  // The filter reads neither rst_leaf nor the valid delay, so both east
  // banks take the same samples, here free ones, and differ only in
  // hb_valid.
  assign hb_i = hb_free_i;
  assign hb_q = hb_free_q;
  logic [31:0] east_iq, east_iq_m;
  logic east_iq_valid, east_iq_valid_m;
  logic frame_strobe_q, frame_strobe_q_m, lms_freeze_q, lms_freeze_q_m;

  east_port east_original (
    .clk(clk), .rst(core_rst), .hb_i(hb_i), .hb_q(hb_q), .hb_valid(hb_valid),
    .east_frame_strobe(east_frame_strobe), .east_lms_freeze(east_lms_freeze),
    .east_iq(east_iq), .east_iq_valid(east_iq_valid), .frame_strobe_q(frame_strobe_q), .lms_freeze_q(lms_freeze_q)
  );

  east_port east_mutant (
    .clk(clk), .rst(core_rst), .hb_i(hb_i), .hb_q(hb_q), .hb_valid(hb_valid_m),
    .east_frame_strobe(east_frame_strobe), .east_lms_freeze(east_lms_freeze),
    .east_iq(east_iq_m), .east_iq_valid(east_iq_valid_m), .frame_strobe_q(frame_strobe_q_m), .lms_freeze_q(lms_freeze_q_m)
  );

  logic core_rst_q;
  always_ff @(posedge clk) core_rst_q <= core_rst;

  always_comb begin
    if (armed) begin
      assert (east_iq_valid == east_iq_valid_m);
      assert (east_iq == east_iq_m);
      assert (frame_strobe_q == frame_strobe_q_m);
      assert (lms_freeze_q == lms_freeze_q_m);
      if (!core_rst_q) assert (hb_valid == hb_valid_m);
    end
  end
endmodule
