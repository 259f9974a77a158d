# ============================================================================
# corners.tcl
# Slow and fast corners for the stages after placement
# ============================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# ---------------------------------------------------------------- routed parasitics
# The extractor drops the router's patch wires from the loaded database
# (eight wires were missing from the GDS of run R09), so a stage extracts
# only after it has written its database.

proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# read_sdc adds to the loaded constraints, so the functional case analysis
# on scan_en is taken off before the shift constraints.
proc shift_hold_slack {} {
  unset_case_analysis [get_ports scan_en]
  read_sdc constraints/shift.sdc
  set slack [sta::worst_slack -min]
  read_sdc $::env(FLOW_SDC)
  return $slack
}
