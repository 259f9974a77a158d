// ============================================================================
// alvinella_lnc.sv
// LO-noise and imbalance canceller top level
// ============================================================================

module alvinella_lnc #(
    parameter int N_TAPS = 6
) (
    input  logic        clk_core,
    input  logic        clk_cfg,
    input  logic        rst_core_n,
    input  logic        rst_cfg_n,

    input  logic        fclk_a,
    input  logic [19:0] adc_a_data,
    input  logic        adc_a_frame,
    input  logic        rst_fclk_a_n,
    input  logic        fclk_b,
    input  logic [19:0] adc_b_data,
    input  logic        adc_b_frame,
    input  logic        rst_fclk_b_n,

    output logic [31:0] east_iq,
    output logic        east_iq_valid,
    input  logic        east_frame_strobe,
    input  logic        east_lms_freeze,

    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] s_axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]  s_axi_wstrb,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0] scan_out
);

    localparam int CW   = (128 / N_TAPS < 16) ? 128 / N_TAPS : 16;
    localparam int WORD = CW * N_TAPS;

    // ------------------------------------------------------------------------
    // Reset chains
    // ------------------------------------------------------------------------

    logic core_rst_first;
    logic core_rst;
    /* verilator lint_off UNUSEDSIGNAL */
    logic cfg_rst_first;
    /* verilator lint_on UNUSEDSIGNAL */
    logic cfg_rst;
    /* verilator lint_off UNUSEDSIGNAL */
    logic fclk_a_rst_first;
    /* verilator lint_on UNUSEDSIGNAL */
    logic fclk_a_rst;
    /* verilator lint_off UNUSEDSIGNAL */
    logic fclk_b_rst_first;
    /* verilator lint_on UNUSEDSIGNAL */
    logic fclk_b_rst;

    // Units register the last stage once more as their leaf, so the core
    // chain is five stages and the others three.
    reset_chain #(
        .STAGES (4)
    ) u_reset_chain_core (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .rst_first (core_rst_first),
        .rst_last  (core_rst)
    );

    reset_chain #(
        .STAGES (2)
    ) u_reset_chain_cfg (
        .clk       (clk_cfg),
        .rst_n     (rst_cfg_n),
        .rst_first (cfg_rst_first),
        .rst_last  (cfg_rst)
    );

    reset_chain #(
        .STAGES (2)
    ) u_reset_chain_fclk_a (
        .clk       (fclk_a),
        .rst_n     (rst_fclk_a_n),
        .rst_first (fclk_a_rst_first),
        .rst_last  (fclk_a_rst)
    );

    reset_chain #(
        .STAGES (2)
    ) u_reset_chain_fclk_b (
        .clk       (fclk_b),
        .rst_n     (rst_fclk_b_n),
        .rst_first (fclk_b_rst_first),
        .rst_last  (fclk_b_rst)
    );

    // ------------------------------------------------------------------------
    // Configuration and core requests
    // ------------------------------------------------------------------------

    logic         freeze;
    logic         nco_sync_en;
    logic         swap_at_strobe;
    logic         snap_at_strobe;
    logic [3:0]   lp_k;
    logic [4:0]   mu_g;
    logic [4:0]   mu_d;
    logic [31:0]  nco_fcw;
    logic [1:0]   pat_mode_a;
    logic [1:0]   pat_mode_b;
    logic [19:0]  pat_fixed;

    logic         req_valid;
    logic [3:0]   req_op;
    logic         coef_req_valid;
    logic [3:0]   coef_req_op;
    logic         snap_req_valid;
    logic [3:0]   snap_req_op;
    logic         clear_a_valid;
    logic         clear_b_valid;
    logic [7:0]   req_phase;
    logic         req_set;
    logic         req_lane;
    logic [8:0]   req_index;
    logic [127:0] req_wdata;

    logic         coef_resp_err;
    logic [127:0] coef_rdata;
    logic         snap_resp_err;
    logic [63:0]  snap_rdata;

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic        lane_rst_state;

    logic [4:0]  wr_gray_a;
    logic        wr_idle_a;
    logic        overflow_a;
    logic [20:0] rd_data_a;
    logic [3:0]  rd_addr_a;
    logic [4:0]  rd_gray_a;

    logic [4:0]  wr_gray_b;
    logic        wr_idle_b;
    logic        overflow_b;
    logic [20:0] rd_data_b;
    logic [3:0]  rd_addr_b;
    logic [4:0]  rd_gray_b;

    logic [9:0]  x_a_e;
    logic [9:0]  x_a_o;
    logic [9:0]  x_b_e;
    logic [9:0]  x_b_o;
    logic        x_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        x_first;
    /* verilator lint_on UNUSEDSIGNAL */

    logic        lock_a;
    logic        lock_b;
    logic        aligned;
    logic [2:0]  skew;
    logic [4:0]  sticky;

    logic [19:0] pw_word_a;
    logic        pw_frame_a;
    logic        pw_valid_a;
    logic        pw_locked_a;
    logic [2:0]  pw_frame_pos_a;
    logic [19:0] pw_word_b;
    logic        pw_frame_b;
    logic        pw_valid_b;
    logic        pw_locked_b;
    logic [2:0]  pw_frame_pos_b;

    logic [335:0] errors_a;
    logic [335:0] errors_b;

    lane_capture u_lane_capture_a (
        .fclk      (fclk_a),
        .rst       (fclk_a_rst),
        .core_rst  (lane_rst_state),
        .scan_en   (scan_en),
        .adc_data  (adc_a_data),
        .adc_frame (adc_a_frame),
        .rd_gray   (rd_gray_a),
        .rd_addr   (rd_addr_a),
        .wr_gray   (wr_gray_a),
        .wr_idle   (wr_idle_a),
        .overflow  (overflow_a),
        .rd_data   (rd_data_a)
    );

    lane_capture u_lane_capture_b (
        .fclk      (fclk_b),
        .rst       (fclk_b_rst),
        .core_rst  (lane_rst_state),
        .scan_en   (scan_en),
        .adc_data  (adc_b_data),
        .adc_frame (adc_b_frame),
        .rd_gray   (rd_gray_b),
        .rd_addr   (rd_addr_b),
        .wr_gray   (wr_gray_b),
        .wr_idle   (wr_idle_b),
        .overflow  (overflow_b),
        .rd_data   (rd_data_b)
    );

    lane_align u_lane_align (
        .clk            (clk_core),
        .rst            (core_rst),
        .rst_state      (lane_rst_state),

        .rst_fclk_a_n   (rst_fclk_a_n),
        .wr_gray_a      (wr_gray_a),
        .wr_idle_a      (wr_idle_a),
        .overflow_a     (overflow_a),
        .rd_data_a      (rd_data_a),
        .rd_addr_a      (rd_addr_a),
        .rd_gray_a      (rd_gray_a),

        .rst_fclk_b_n   (rst_fclk_b_n),
        .wr_gray_b      (wr_gray_b),
        .wr_idle_b      (wr_idle_b),
        .overflow_b     (overflow_b),
        .rd_data_b      (rd_data_b),
        .rd_addr_b      (rd_addr_b),
        .rd_gray_b      (rd_gray_b),

        .req_valid      (req_valid),
        .req_op         (req_op),
        .req_wdata      (req_wdata[4:0]),

        .x_a_e          (x_a_e),
        .x_a_o          (x_a_o),
        .x_b_e          (x_b_e),
        .x_b_o          (x_b_o),
        .x_valid        (x_valid),
        .x_first        (x_first),

        .lock_a         (lock_a),
        .lock_b         (lock_b),
        .aligned        (aligned),
        .skew           (skew),
        .sticky         (sticky),

        .pw_word_a      (pw_word_a),
        .pw_frame_a     (pw_frame_a),
        .pw_valid_a     (pw_valid_a),
        .pw_locked_a    (pw_locked_a),
        .pw_frame_pos_a (pw_frame_pos_a),

        .pw_word_b      (pw_word_b),
        .pw_frame_b     (pw_frame_b),
        .pw_valid_b     (pw_valid_b),
        .pw_locked_b    (pw_locked_b),
        .pw_frame_pos_b (pw_frame_pos_b)
    );

    pattern_check #(
        .CLEAR_OP (4'd4)
    ) u_pattern_check_a (
        .clk          (clk_core),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .req_valid    (clear_a_valid),
        .req_op       (4'd4),
        .pat_mode     (pat_mode_a),
        .pat_fixed    (pat_fixed),
        .pw_word      (pw_word_a),
        .pw_frame     (pw_frame_a),
        .pw_valid     (pw_valid_a),
        .pw_locked    (pw_locked_a),
        .pw_frame_pos (pw_frame_pos_a),
        .counters     (errors_a)
    );

    pattern_check #(
        .CLEAR_OP (4'd5)
    ) u_pattern_check_b (
        .clk          (clk_core),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .req_valid    (clear_b_valid),
        .req_op       (4'd5),
        .pat_mode     (pat_mode_b),
        .pat_fixed    (pat_fixed),
        .pw_word      (pw_word_b),
        .pw_frame     (pw_frame_b),
        .pw_valid     (pw_valid_b),
        .pw_locked    (pw_locked_b),
        .pw_frame_pos (pw_frame_pos_b),
        .counters     (errors_b)
    );

    // ------------------------------------------------------------------------
    // Imbalance correction and LMS loop
    // ------------------------------------------------------------------------

    logic [15:0]       gain;
    logic [7:0]        phase_addr;
    logic [4:0]        dint;
    logic [23:0]       gain_acc;
    logic [23:0]       delay_acc;
    logic              adapting;

    logic signed [15:0] bg_e;
    logic signed [15:0] bg_o;
    logic [WORD-1:0]    coef_e;
    logic [WORD-1:0]    coef_o;
    logic               active_set;
    logic               swap_pending;
    logic signed [15:0] bp_e;
    logic signed [15:0] bp_o;

    logic signed [15:0] ap_e;
    logic signed [15:0] ap_o;
    logic               ap_valid;
    logic [9:0]         raw_a_e;
    logic [9:0]         raw_a_o;
    logic [9:0]         raw_b_e;
    logic [9:0]         raw_b_o;

    logic signed [16:0] r_e;
    logic signed [16:0] r_o;
    logic signed [17:0] rp;
    logic signed [17:0] sp;
    logic               r_valid;

    logic               frame_strobe_q;
    logic               lms_freeze_q;

    gain_b u_gain_b (
        .clk  (clk_core),
        .gain (gain),
        .b_e  (x_b_e),
        .b_o  (x_b_o),
        .bg_e (bg_e),
        .bg_o (bg_o)
    );

    frac_delay #(
        .N_TAPS (N_TAPS)
    ) u_frac_delay (
        .clk    (clk_core),
        .bg_e   (bg_e),
        .bg_o   (bg_o),
        .dint   (dint),
        .coef_e (coef_e),
        .coef_o (coef_o),
        .bp_e   (bp_e),
        .bp_o   (bp_o)
    );

    coef_bank #(
        .N_TAPS (N_TAPS)
    ) u_coef_bank (
        .clk            (clk_core),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .phase_addr     (phase_addr),
        .swap_at_strobe (swap_at_strobe),
        .frame_strobe_q (frame_strobe_q),
        .req_valid      (coef_req_valid),
        .req_op         (coef_req_op),
        .req_phase      (req_phase),
        .req_set        (req_set),
        .req_lane       (req_lane),
        .req_wdata      (req_wdata),
        .coef_e         (coef_e),
        .coef_o         (coef_o),
        .coef_resp_err  (coef_resp_err),
        .coef_rdata     (coef_rdata),
        .active_set     (active_set),
        .swap_pending   (swap_pending)
    );

    a_match #(
        .N_TAPS (N_TAPS)
    ) u_a_match (
        .clk      (clk_core),
        .rst      (core_rst),
        .a_e      (x_a_e),
        .a_o      (x_a_o),
        .b_e      (x_b_e),
        .b_o      (x_b_o),
        .x_valid  (x_valid),
        .ap_e     (ap_e),
        .ap_o     (ap_o),
        .ap_valid (ap_valid),
        .raw_a_e  (raw_a_e),
        .raw_a_o  (raw_a_o),
        .raw_b_e  (raw_b_e),
        .raw_b_o  (raw_b_o)
    );

    balance u_balance (
        .clk      (clk_core),
        .rst      (core_rst),
        .ap_e     (ap_e),
        .ap_o     (ap_o),
        .bp_e     (bp_e),
        .bp_o     (bp_o),
        .ap_valid (ap_valid),
        .r_e      (r_e),
        .r_o      (r_o),
        .rp       (rp),
        .sp       (sp),
        .r_valid  (r_valid)
    );

    lms u_lms (
        .clk          (clk_core),
        .rst          (core_rst),
        .rp           (rp),
        .sp           (sp),
        .x_valid      (x_valid),
        .freeze       (freeze),
        .lms_freeze_q (lms_freeze_q),
        .lp_k         (lp_k),
        .mu_g         (mu_g),
        .mu_d         (mu_d),
        .req_valid    (req_valid),
        .req_op       (req_op),
        .req_wdata    (req_wdata[23:0]),
        .gain         (gain),
        .phase_addr   (phase_addr),
        .dint         (dint),
        .gain_acc     (gain_acc),
        .delay_acc    (delay_acc),
        .adapting     (adapting)
    );

    // ------------------------------------------------------------------------
    // Downconversion and east port
    // ------------------------------------------------------------------------

    logic signed [15:0] cos_e;
    logic signed [15:0] cos_o;
    logic signed [15:0] minus_sin_e;
    logic signed [15:0] minus_sin_o;
    logic signed [17:0] i_e;
    logic signed [17:0] i_o;
    logic signed [17:0] q_e;
    logic signed [17:0] q_o;
    logic               iq_valid;
    logic signed [15:0] hb_i;
    logic signed [15:0] hb_q;
    logic               hb_valid;

    nco u_nco (
        .clk            (clk_core),
        .rst            (core_rst),
        .nco_fcw        (nco_fcw),
        .nco_sync_en    (nco_sync_en),
        .frame_strobe_q (frame_strobe_q),
        .r_valid        (r_valid),
        .cos_e          (cos_e),
        .cos_o          (cos_o),
        .minus_sin_e    (minus_sin_e),
        .minus_sin_o    (minus_sin_o)
    );

    mixer u_mixer (
        .clk         (clk_core),
        .rst         (core_rst),
        .r_e         (r_e),
        .r_o         (r_o),
        .r_valid     (r_valid),
        .cos_e       (cos_e),
        .cos_o       (cos_o),
        .minus_sin_e (minus_sin_e),
        .minus_sin_o (minus_sin_o),
        .i_e         (i_e),
        .i_o         (i_o),
        .q_e         (q_e),
        .q_o         (q_o),
        .iq_valid    (iq_valid)
    );

    halfband u_halfband (
        .clk      (clk_core),
        .rst      (core_rst),
        .i_e      (i_e),
        .i_o      (i_o),
        .q_e      (q_e),
        .q_o      (q_o),
        .iq_valid (iq_valid),
        .hb_i     (hb_i),
        .hb_q     (hb_q),
        .hb_valid (hb_valid)
    );

    east_port u_east_port (
        .clk               (clk_core),
        .rst               (core_rst),
        .hb_i              (hb_i),
        .hb_q              (hb_q),
        .hb_valid          (hb_valid),
        .east_frame_strobe (east_frame_strobe),
        .east_lms_freeze   (east_lms_freeze),
        .east_iq           (east_iq),
        .east_iq_valid     (east_iq_valid),
        .frame_strobe_q    (frame_strobe_q),
        .lms_freeze_q      (lms_freeze_q)
    );

    // ------------------------------------------------------------------------
    // Snapshot
    // ------------------------------------------------------------------------

    logic snap_armed;
    logic snap_capturing;
    logic snap_complete;

    snapshot u_snapshot (
        .clk            (clk_core),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .r_e            (r_e),
        .r_o            (r_o),
        .raw_a_e        (raw_a_e),
        .raw_a_o        (raw_a_o),
        .raw_b_e        (raw_b_e),
        .raw_b_o        (raw_b_o),
        .frame_strobe_q (frame_strobe_q),
        .snap_at_strobe (snap_at_strobe),
        .req_valid      (snap_req_valid),
        .req_op         (snap_req_op),
        .req_index      (req_index),
        .snap_armed     (snap_armed),
        .snap_capturing (snap_capturing),
        .snap_complete  (snap_complete),
        .snap_resp_err  (snap_resp_err),
        .snap_rdata     (snap_rdata)
    );

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    cfg #(
        .N_TAPS (N_TAPS)
    ) u_cfg (
        .clk_cfg        (clk_cfg),
        .clk_core       (clk_core),
        .rst_cfg        (cfg_rst),
        .rst_core       (core_rst),
        .core_rst_first (core_rst_first),
        .scan_en        (scan_en),

        .s_axi_awaddr   (s_axi_awaddr[11:2]),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_araddr   (s_axi_araddr[11:2]),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),

        .freeze         (freeze),
        .nco_sync_en    (nco_sync_en),
        .swap_at_strobe (swap_at_strobe),
        .snap_at_strobe (snap_at_strobe),
        .lp_k           (lp_k),
        .mu_g           (mu_g),
        .mu_d           (mu_d),
        .nco_fcw        (nco_fcw),
        .pat_mode_a     (pat_mode_a),
        .pat_mode_b     (pat_mode_b),
        .pat_fixed      (pat_fixed),

        .req_valid      (req_valid),
        .req_op         (req_op),
        .coef_req_valid (coef_req_valid),
        .coef_req_op    (coef_req_op),
        .snap_req_valid (snap_req_valid),
        .snap_req_op    (snap_req_op),
        .clear_a_valid  (clear_a_valid),
        .clear_b_valid  (clear_b_valid),
        .req_phase      (req_phase),
        .req_set        (req_set),
        .req_lane       (req_lane),
        .req_index      (req_index),
        .req_wdata      (req_wdata),

        .coef_resp_err  (coef_resp_err),
        .coef_rdata     (coef_rdata),
        .snap_resp_err  (snap_resp_err),
        .snap_rdata     (snap_rdata),

        .lock_a         (lock_a),
        .lock_b         (lock_b),
        .aligned        (aligned),
        .skew           (skew),
        .adapting       (adapting),
        .active_set     (active_set),
        .swap_pending   (swap_pending),
        .snap_armed     (snap_armed),
        .snap_capturing (snap_capturing),
        .snap_complete  (snap_complete),
        .sticky         (sticky),
        .gain_acc       (gain_acc),
        .delay_acc      (delay_acc),
        .errors_a       (errors_a),
        .errors_b       (errors_b)
    );

    // Scan chains are stitched after placement.
    assign scan_out = '0;

endmodule
