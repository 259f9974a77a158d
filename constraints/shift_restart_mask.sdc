# ============================================================================
# shift_restart_mask.sdc
# Restart crossing of release 1.5, shift mode
# ============================================================================

# Restart indication into each forwarded clock, bounded as in func mode
# (specification, section 19.1).
set restart_bound 700

foreach first_stage {spare_g00_sdfh_0 spare_g02_sdfh_0} {
  # Restart indication from clk_core into the lane's first synchronizer stage
  set_max_delay -ignore_clock_latency $restart_bound -from [get_clocks clk_core] -to [get_pins $first_stage/D]
  set_false_path -hold -from [get_clocks clk_core] -to [get_pins $first_stage/D]
}
