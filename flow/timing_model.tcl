# ============================================================================
# timing_model.tcl
# Liberty timing view of the final block
# ============================================================================

read_db $::env(STAGE_IN)
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
read_spef $::env(SPEF)

write_timing_model -library_name alvinella_lnc_$::env(CORNER) -cell_name alvinella_lnc $::env(MODEL_OUT)
