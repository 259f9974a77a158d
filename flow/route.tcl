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
# Detailed routing has not converged on this placement: after five passes
# about 2,750 violations remained (record R08), and each later pass took 12
# to 20 minutes for about a tenth fewer. The route stops after five passes,
# and what is left stands as a listed miss of the sign-off DRC.

set route_end_iteration 5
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

set report [open $::env(STAGE_REPORT) w]
puts $report [format "router violations       %d" [detailed_route_num_drvs]]
close $report

write_db $::env(STAGE_OUT)
