source $::env(FLOW_SCRIPTS)/timing_repair.tcl
# REPAIR ON GLOBAL ROUTES
# The accumulator SRAMs block Metal1 to Metal4 and so every vertical track,
# and the output stage sits on both sides of them. Its nets detour round the
# pair, which the full router resolves in its extra iterations but the
# incremental one, after the repair, does not (GRT-0116). The flow's own
# repair is therefore skipped, and the design is routed again in full here.
estimate_parasitics -global_routing
repair_design_helper
::repair_timing_without_chains -placement {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
}
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/sram_input_hold.tcl
detailed_placement
check_placement -verbose
global_connect
source $::env(FLOW_SCRIPTS)/sram_input_diodes.tcl

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ANTENNAS
# Diodes go in after the last change to the placement, so that every net
# they protect has its final route.
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

write_guides $::env(RESULTS_DIR)/route.guide
source $::env(FLOW_SCRIPTS)/congestion.tcl
