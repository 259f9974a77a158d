# ============================================================================
# eco.tcl
# Timing ECO on the routed design
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

read_db $::env(STAGE_IN)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_cell_padding

set block [ord::get_db_block]

# ---------------------------------------------------------------- extraction

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(STAGE_REPORT).spef
  read_spef -corner slow $::env(STAGE_REPORT).spef
  read_spef -corner fast $::env(STAGE_REPORT).spef
}

proc shift_hold_slack {} {
  # read_sdc adds to the loaded constraints, so the functional case
  # analysis on scan_en is taken off before the shift constraints.
  unset_case_analysis [get_ports scan_en]
  read_sdc constraints/shift.sdc
  set slack [sta::worst_slack -min]
  read_sdc $::env(FLOW_SDC)
  return $slack
}

extract
set report [open $::env(STAGE_REPORT) w]
set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
set shift_before [shift_hold_slack]
puts $report [format "routed setup wns        %.1f ps" $setup_before]
puts $report [format "routed setup tns        %.1f ps" [sta::total_negative_slack -max]]
puts $report [format "routed hold wns         %.1f ps" $hold_before]
puts $report [format "routed shift hold wns   %.1f ps" $shift_before]

# A timing ECO reroutes the nets that it touches, which on a route with
# violations left would rerun the router over all of them: the database then
# passes through unchanged, with the route's violation count in the report.
set route_report [file join [file dirname $::env(STAGE_REPORT)] 7_route.txt]
set route_violations ""
set route_file [open $route_report r]
foreach line [split [read $route_file] "\n"] {
  regexp {^router violations\s+(\d+)$} $line -> route_violations
}
close $route_file
if {$route_violations eq ""} {
  error "eco: no router violation count in $route_report"
}
puts $report [format "route violations        %d" $route_violations]
if {$route_violations > 0} {
  puts $report "no repair on a route with violations left"
  close $report
  write_db $::env(STAGE_OUT)
  exit 0
}

if {$setup_before >= 0 && $hold_before >= 0 && $shift_before >= 0} {
  puts $report "no repair needed"
  close $report
  write_db $::env(STAGE_OUT)
  exit 0
}

# ---------------------------------------------------------------- repair
# Cells that the repair adds, resizes or moves lose their nets' wires, and
# only those nets are routed again.

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100 -max_passes 6 -max_utilization 72
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization 72
unset_case_analysis [get_ports scan_en]
read_sdc constraints/shift.sdc
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization 72
read_sdc $::env(FLOW_SDC)
detailed_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report [format "repaired cells touch    %d nets" [dict size $touched]]

global_route -end_incremental -resistance_aware
detailed_route \
  -output_drc $::env(STAGE_REPORT).drc.rpt \
  -droute_end_iter $route_end_iteration \
  -or_seed 1 \
  -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract
puts $report [format "eco setup wns           %.1f ps" [sta::worst_slack -max]]
puts $report [format "eco setup tns           %.1f ps" [sta::total_negative_slack -max]]
puts $report [format "eco hold wns            %.1f ps" [sta::worst_slack -min]]
puts $report [format "eco shift hold wns      %.1f ps" [shift_hold_slack]]
puts $report [format "router violations       %d" [detailed_route_num_drvs]]
close $report

write_db $::env(STAGE_OUT)
