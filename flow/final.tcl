# ============================================================================
# final.tcl
# Final database, DEF and netlist
# ============================================================================

read_db $::env(STAGE_IN)

write_db      $::env(FINAL_ODB)
write_def     $::env(FINAL_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FINAL_NETLIST)
