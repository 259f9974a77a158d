# ============================================================================
# grt.tcl
# Global route and repair on routed parasitics
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

read_db $::env(STAGE_IN)
source flow/corners.tcl
set_cell_padding
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- global route
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Long nets of critical paths are promoted to the upper layers, whose
# resistance is a fraction of M2 and M3's.
pin_access
global_route \
  -resistance_aware \
  -congestion_iterations 50 \
  -congestion_report_file $::env(STAGE_REPORT).congestion.rpt \
  -verbose

# ---------------------------------------------------------------- repair on routed parasitics
# Each repair runs inside an incremental route, so that only the nets that
# it touched are routed again and the final guides are the ones repaired
# on. A full second route had detoured nets that the repair had already
# left, and setup fell from -15 ps to -223 ps (record R07). Where the
# incremental route stops on congestion (GRT-0116), the design is routed
# whole and the last round repairs setup on that route.

proc repair_round {body} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  uplevel 1 $body
  detailed_placement
  if {[catch {global_route -end_incremental -resistance_aware} message]} {
    puts "grt: incremental route failed ($message), routing again whole"
    global_route -resistance_aware -congestion_iterations 50 -verbose
  }
}

repair_round {
  repair_design
}
repair_round {
  repair_timing -setup -repair_tns 100 -max_passes 6 -max_utilization 72
}
repair_round {
  repair_timing -hold -hold_margin $hold_margin_ps -max_utilization 72
  # read_sdc adds to the loaded constraints, so the functional case
  # analysis on scan_en is taken off before the shift constraints.
  unset_case_analysis [get_ports scan_en]
  read_sdc constraints/shift.sdc
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $hold_margin_ps -max_utilization 72
  read_sdc $::env(FLOW_SDC)
}
repair_round {
  repair_timing -setup -repair_tns 100 -max_passes 6 -max_utilization 72
}
global_connect

estimate_parasitics -global_routing
set report [open $::env(STAGE_REPORT) w]
puts $report [format "global route setup wns  %.1f ps" [sta::worst_slack -max]]
puts $report [format "global route setup tns  %.1f ps" [sta::total_negative_slack -max]]
puts $report [format "global route hold wns   %.1f ps" [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $::env(STAGE_REPORT).paths
close $report

name_port_nets
write_db $::env(STAGE_OUT)
