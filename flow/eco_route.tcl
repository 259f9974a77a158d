# ============================================================================
# eco_route.tcl
# Detailed route of the repaired design, fill and ECO timing
# ============================================================================
# Runs in a process of its own on the database that eco.tcl wrote, whose
# repaired nets have no wires and whose guides come from the incremental
# global route. With ECO_WHOLE=1 every signal wire is destroyed first and
# the design is routed whole on the same guides.

source flow/settings.tcl
source flow/common.tcl

read_db $::env(STAGE_IN)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set repair_report [file join [file dirname $::env(STAGE_REPORT)] 8_eco_repair.txt]
set file [open $repair_report r]
set repair_lines [split [string trimright [read $file] "\n"] "\n"]
close $file

set report [open $::env(STAGE_REPORT) w]
foreach line $repair_lines {
  puts $report $line
}
if {[lsearch -exact $repair_lines "no repair needed"] >= 0} {
  close $report
  write_db $::env(STAGE_OUT)
  exit 0
}

proc destroy_signal_wires {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

set whole [expr {[info exists ::env(ECO_WHOLE)] && $::env(ECO_WHOLE) eq "1"}]
if {$whole} {
  if {[file exists $::env(STAGE_IN).txt]} {
    set file [open $::env(STAGE_IN).txt r]
    puts -nonewline $report [read $file]
    close $file
  }
  puts $report [format "whole route, wires      %d destroyed" [destroy_signal_wires $block]]
}

# An untouched pin can lose its access in the incremental route (DRT-1231,
# runs R12 and R13). The database is then written with every signal wire
# destroyed, and the make rule routes it whole in a new process.
if {[catch {
  detailed_route \
    -output_drc $::env(STAGE_REPORT).drc.rpt \
    -droute_end_iter $route_end_iteration \
    -or_seed 1 \
    -verbose 1
} message]} {
  if {$whole} {
    close $report
    error "eco_route: whole route stopped: $message"
  }
  close $report
  set file [open $::env(STAGE_OUT).whole.txt w]
  puts $file "incremental route       stopped ($message)"
  close $file
  destroy_signal_wires $block
  write_db $::env(STAGE_OUT).whole
  puts "eco_route: incremental route stopped ($message); whole route follows"
  exit 3
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set violations [detailed_route_num_drvs]
write_db $::env(STAGE_OUT)

extract_routed $::env(STAGE_REPORT).spef
puts $report [format "eco setup wns           %.1f ps" [sta::worst_slack -max]]
puts $report [format "eco setup tns           %.1f ps" [sta::total_negative_slack -max]]
puts $report [format "eco hold wns            %.1f ps" [sta::worst_slack -min]]
puts $report [format "eco shift hold wns      %.1f ps" [shift_hold_slack]]
puts $report [format "eco slew misses         %d" [sta::max_slew_violation_count]]
puts $report [format "router violations       %d" $violations]
report_check_types -max_slew -violators > $::env(STAGE_REPORT).slew.rpt
close $report
