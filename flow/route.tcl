# ============================================================================
# route.tcl
# Detailed route, antenna check and fill on the globally routed design
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

read_db $::env(STAGE_IN)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- detailed route

detailed_route \
  -output_drc $::env(STAGE_REPORT).drc.rpt \
  -droute_end_iter $route_end_iteration \
  -or_seed 1 \
  -verbose 1

# ASAP7's technology LEF has no antenna rules, so check_antennas only
# confirms that nothing is reported.
check_antennas -report_file $::env(STAGE_REPORT).antenna.rpt

# ---------------------------------------------------------------- fill

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set violations [detailed_route_num_drvs]
write_db $::env(STAGE_OUT)

# ---------------------------------------------------------------- routed timing

extract_routed $::env(STAGE_REPORT).spef
set report [open $::env(STAGE_REPORT) w]
puts $report [format "router violations       %d" $violations]
puts $report [format "routed setup wns        %.1f ps" [sta::worst_slack -max]]
puts $report [format "routed setup tns        %.1f ps" [sta::total_negative_slack -max]]
puts $report [format "routed hold wns         %.1f ps" [sta::worst_slack -min]]
puts $report [format "routed shift hold wns   %.1f ps" [shift_hold_slack]]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $::env(STAGE_REPORT).paths
close $report
