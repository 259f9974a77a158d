# ============================================================================
# route.tcl
# Global route, repair, detailed route and fill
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

# ---------------------------------------------------------------- global route
set_global_routing_layer_adjustment M2-M7 $route_adjustment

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

# ---------------------------------------------------------------- detailed route
# ASAP7's technology LEF has no antenna rules, so check_antennas only
# confirms that nothing is reported.

detailed_route \
  -output_drc $::env(STAGE_REPORT).drc.rpt \
  -droute_end_iter $route_end_iteration \
  -or_seed 1 \
  -verbose 1

check_antennas -report_file $::env(STAGE_REPORT).antenna.rpt

# ---------------------------------------------------------------- fill

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

puts $report [format "router violations       %d" [detailed_route_num_drvs]]
close $report

write_db $::env(STAGE_OUT)
