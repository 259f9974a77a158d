# ============================================================================
# vt_share.tcl
# SLVT share of cells and utilization of the final database
# ============================================================================

read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Cells are counted without taps, fill and decaps, as placed cells are.
set cells      0
set slvt       0
set cell_area  0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    set fixed_area [expr {$fixed_area + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "vt_share: FAIL, no cells in $::env(DB)"
  exit 1
}

set core        [$block getCoreArea]
set core_area   [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set share       [expr {100.0 * $slvt / $cells}]
set utilization [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]
set limit       $::env(SLVT_LIMIT_PCT)

puts [format "cells           %d" $cells]
puts [format "slvt cells      %d" $slvt]
puts [format "slvt share      %.1f %%   limit %.1f %%" $share $limit]
puts [format "utilization     %.1f %%" $utilization]
if {$share > $limit} {
  puts "vt_share: FAIL"
  exit 1
}
puts "vt_share: PASS"
