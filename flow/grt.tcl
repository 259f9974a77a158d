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

estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_passes 6 -max_utilization 72
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization 72
read_sdc constraints/shift.sdc
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization 72
read_sdc $::env(FLOW_SDC)

# The incremental router stopped on congestion after the hold repair
# (GRT-0116) where a full route of the same database finds no overflow, so
# the repaired design is routed again whole.
detailed_placement
global_connect
global_route \
  -resistance_aware \
  -congestion_iterations 50 \
  -congestion_report_file $::env(STAGE_REPORT).congestion.rpt \
  -verbose

estimate_parasitics -global_routing
set report [open $::env(STAGE_REPORT) w]
puts $report [format "global route setup wns  %.1f ps" [sta::worst_slack -max]]
puts $report [format "global route setup tns  %.1f ps" [sta::total_negative_slack -max]]
puts $report [format "global route hold wns   %.1f ps" [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $::env(STAGE_REPORT).paths
close $report

name_port_nets
write_db $::env(STAGE_OUT)
