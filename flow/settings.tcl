# ============================================================================
# settings.tcl
# Floorplan, grid and scan targets shared by stages
# ============================================================================

# ---------------------------------------------------------------- outline
# The core margin is a common multiple of the row height (0.27), the site
# (0.054) and the M4 and M5 track pitches (0.048), so the core origin sits on
# every grid.

set core_utilization   0.53
set core_aspect        1.5
set frozen_core_width  219.564
set frozen_core_height 146.61
set core_margin        2.16
set site_name          asap7sc7p5t

# ---------------------------------------------------------------- macros

set coef_master       fakeram_256x128
set snap_master       fakeram_256x64
set macro_halo        2.0
set coef_channel      24.0
set coef_pair_gap     12.0
set snap_channel      12.0
set mouth_depth       6.0

# ---------------------------------------------------------------- lane fences

set lane_fence_width   12.0
set lane_fence_height  25.0
set lane_fence_margin  1.08

# ---------------------------------------------------------------- pins

set pin_pitch_m4      0.384
set pin_pitch_m5      0.384

# ---------------------------------------------------------------- grid

set tap_distance      25
set top_layer         M7

# ---------------------------------------------------------------- placement
# M1 carries cell pins only, and clocks start on M4. At a density of 0.60 the
# placer packed the coefficient channels and left the west empty, and
# detailed routing did not converge there (record R06); at 0.50 the logic
# spreads evenly. Each cell outside the lane fences keeps one free site on
# either side in legalization, for pin access on M1 and M2, where most of
# R06's router violations stood. Fence members have none, since the fences
# are sized for 60% fill.

set port_buffer_master BUFx2_ASAP7_75t_R
set signal_layers     M2-M7
set clock_layers      M4-M7
set place_density     0.50
set padding_sites     1

# ---------------------------------------------------------------- scan
# Chains per clock port, numbered from scan_in[0] in this order.

set scan_chains {
  clk_core  12
  clk_cfg   2
  fclk_a    1
  fclk_b    1
}
# No chain ends on a synchronizer's first stage, a reset chain's included:
# in run R09 chain 15 ended on u_reset_chain_fclk_b's first stage, which
# sign-off's crossings check fails.
set sync_module_pattern  {sync_2ff* reset_chain*}

# ---------------------------------------------------------------- clock trees
# SLVT buffers keep the clk_core tree inside the east bank's 80 ps window.

set clock_wire_layer       M5
set clock_buffers          {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer      BUFx16f_ASAP7_75t_SL
# The leaves take BUFx12f. At a leaf's 40 to 50 fF it is as fast as
# BUFx16f, with 27% less internal energy a transition at TT and 18% less
# area, and the leaf buffers drew 3.0 of the 5.9 mW of the clock trees in
# run R22.
set clock_leaf_buffer      BUFx12f_ASAP7_75t_SL
set clock_cluster_size     30
set clock_cluster_diameter 60
set bank_pattern           u_east_port/*
# Each lane's capture column hangs on a buffer of its own (see cts.tcl).
# The cap is the specification's (section 10.4), the margin covers the
# change from the placement estimate to sign-off's parasitics, and the
# window keeps the column near the rest of its lane's tree.
set column_pattern         u_lane_capture_*/capture_word*
set column_buffer_master   BUFx8_ASAP7_75t_SL
set column_buffer_ps       20
set column_cap_ps          150
set column_margin_ps       15
set column_window_ps       40
set bank_buffer_master     BUFx12f_ASAP7_75t_SL
# Weaker bank buffers broke sign-off's 60 ps clock slew limit at TT: BUFx6f
# 62.6 ps (run R11), BUFx10 68.6 ps (run R12), while the placement estimate
# passed both. The bank keeps BUFx12f, whose slew passed in run R09.
set bank_buffer_steps      {}
set cfg_balance_ps         20
set cfg_delay_buffer       BUFx4f_ASAP7_75t_SL
set hold_margin_ps         10
# The ECO repairs on the route's own extracted parasitics, so its margin
# covers only the change of the nets routed again. With the 10 ps margin
# the ECO of run R13 added 102 hold buffers where the worst routed hold
# slack was -2.3 ps.
set eco_hold_margin_ps     5
# The ECO sizes drivers to this slew (ps), below sign-off's 320 ps.
set eco_slew_limit_ps      300
set clock_port_buffer      BUFx24_ASAP7_75t_SL
set scan_buffer_master     BUFx16f_ASAP7_75t_L
# The scan enable's own tree (see cts.tcl): at most 16 SE pins a leaf and
# 4 loads a branch.
set slew_buffer_master     BUFx4_ASAP7_75t_R
set scan_leaf_fanout       16
set scan_branch_fanout     4
set scan_leaf_buffer       BUFx4_ASAP7_75t_R
set scan_branch_buffer     BUFx8_ASAP7_75t_R
set macro_buffer_master    BUFx16f_ASAP7_75t_SL
set bank_window_ps         60
set clock_library        asap7sc7p5t_INVBUF_SLVT_SS_nldm_211120
set bank_buffer_ps        30
set bank_output_margin_ps  10
# SDFHx4's clock to QN at the output inverter's load is about 20 ps shorter
# than SDFHx1's (67.6 ps on the worst east output path of run R12 at SS,
# SS Liberty tables), so the bank can be clocked that much later.
set bank_output_flop       SDFHx4_ASAP7_75t_SL
set bank_output_inverter   INVx4_ASAP7_75t_SL
# Bank flops further than this from the bank buffer hang on a buffer of
# their own (see cts.tcl).
set bank_far_um            40
set bank_far_buffer        BUFx6f_ASAP7_75t_SL

# ---------------------------------------------------------------- routing

# Global route adjustments per layer. With 0.45 on M2 and 0.35 on M3 the
# router detoured nets in the lane fences by up to 200 um to clear overflow
# there, and setup fell to -383 ps (record R07), so every layer keeps 0.25.
set route_adjustment       {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_end_iteration    64
set bank_delay_buffer      BUFx2_ASAP7_75t_SL
set bank_delay_step_ps     8
set slvt_recovery_slack_ps 80
# An LVT flop whose launched and captured paths both keep this margin (ps)
# becomes RVT in the clock tree stage. RVT costs about 20 ps of clock to
# output and 11 ps of setup at SS.
set flop_rvt_slack_ps      60
