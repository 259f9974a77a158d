# ============================================================================
# func_restart_mask.sdc
# Restart crossing of release 1.5, func mode
# ============================================================================

# Restart indication into each forwarded clock. The write side's mask holds
# only while the restart arrives less than one core period, less the clock
# skew at both ends, after the fastest read pointer bit, so the bound is
# tighter than the other crossings' (specification, section 19.1). The
# register is spare_g29_sdfh_0 and the first stages are spare_g00_sdfh_0
# (lane A) and spare_g02_sdfh_0 (lane B).
set restart_bound 700

foreach first_stage {spare_g00_sdfh_0 spare_g02_sdfh_0} {
  # Restart indication from clk_core into the lane's first synchronizer stage
  set_max_delay -ignore_clock_latency $restart_bound -from [get_clocks clk_core] -to [get_cells $first_stage]
  set_false_path -hold -from [get_clocks clk_core] -to [get_cells $first_stage]
}
