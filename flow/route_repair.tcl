source $::env(FLOW_SCRIPTS)/timing_repair.tcl
# REPAIR ON GLOBAL ROUTES
# The accumulator SRAMs block Metal1 to Metal4 and so every vertical track,
# and the output stage sits on both sides of them. Its nets detour round the
# pair, which the full router resolves in its extra iterations but the
# incremental one, after the repair, does not (GRT-0116). The flow's own
# repair is therefore skipped, and the design is routed again in full here.

# SKEW TRIM ON GLOBAL ROUTES
# Routed, the register tree spread from 0.204 ns at the tree step to 0.315 ns
# (release 1.3), almost all of it on a few nets above the leaves that detour
# round the accumulator pair at twice their estimated length. The global
# routes see those detours, so each leaf whose registers all arrive more than
# GRT_SKEW_TARGET ahead of the latest register gets a trim buffer here, and the
# design is routed again before the repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -global_routing
set block [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]
lassign [::clock_arrival::measure clk_core] name pins means
set leaf_arrival [dict create]
set leaf_sinks [dict create]
set latest 0.0
set earliest 1e9
dict for {pin corners} $pins {
  set time [expr {[dict get $corners $corner] * 1e9}]
  set latest [expr {max($latest, $time)}]
  set earliest [expr {min($earliest, $time)}]
  set sink [sta::sta_to_db_pin $pin]
  set net [$sink getNet]
  if {![dict exists $leaf_arrival $net] || [dict get $leaf_arrival $net] < $time} {
    dict set leaf_arrival $net $time
  }
  dict lappend leaf_sinks $net $sink
}
set floor [expr {$latest - $::env(GRT_SKEW_TARGET)}]
set trimmed 0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $leaf_arrival]] {
  set time [dict get $leaf_arrival $net]
  if {$time >= $floor || $time + 0.2 > $latest || [$net getFirstOutput] eq "NULL"} continue
  set sinks [dict get $leaf_sinks $net]
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex [$sink getAvgXY] 1}]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex [$sink getAvgXY] 2}]] / [llength $sinks]}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_TRIM_BUFFER)] grt_trim_$trimmed]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block grt_trim_net_$trimmed]
  $leaf setSigType CLOCK
  foreach sink $sinks {
    $sink disconnect
    $sink connect $leaf
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  incr trimmed
}
puts [format "Register skew on global routes: %.3f ns at %s, %d leaves trimmed" [expr {$latest - $earliest}] $corner $trimmed]
if {$trimmed > 0} {
  detailed_placement
  global_connect
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
}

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
source $::env(FLOW_SCRIPTS)/port_diodes.tcl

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
