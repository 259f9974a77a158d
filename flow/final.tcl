# ============================================================================
# final.tcl
# Final database, DEF and netlist
# ============================================================================

read_db $::env(STAGE_IN)

# global_connect passes over cells kept from repair, so those are released
# for it. In run R11 the 42 lane input buffers had no supply connections.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "final: [llength $kept] kept cells connected to the supplies"

write_db      $::env(FINAL_ODB)
write_def     $::env(FINAL_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FINAL_NETLIST)
