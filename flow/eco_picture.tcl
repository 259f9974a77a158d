# ============================================================================
# eco_picture.tcl
# Picture of the ECO cells in place
# ============================================================================
# ECO_CELLS lists the added instances, one name a line. The view covers
# them with a margin, and they are highlighted over the frozen layout.

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set file [open $::env(ECO_CELLS) r]
set names [split [string trim [read $file]] "\n"]
close $file

set x0 {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_picture: no cell $name"
  }
  set box [$inst getBBox]
  if {$x0 eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  }
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {5 * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
               [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]

proc draw_eco {names area out} {
  gui::set_display_controls {Layers/*} visible false
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Instances/StdCells/*} visible false
  gui::set_display_controls {Layers/M2} visible true
  gui::set_display_controls {Misc/Instances/Pins} visible false
  gui::set_display_controls {Misc/Instances/Names} visible false
  foreach name $names {
    gui::highlight_inst $name 1
  }
  save_image -width 520 -area $area $out
}

# The picture is drawn offscreen, so the view is set up inside gui::show.
gui::show [list draw_eco $names $area $::env(STAGE_REPORT)] false
