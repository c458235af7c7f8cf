source $::env(SCRIPTS_DIR)/load.tcl

# ROUTED DATABASE
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# The repair times the block with sign-off's own extraction of the database it
# starts from, one SPEF a corner, and so starts from sign-off's slack. A global
# route gives the nets that the repair changes their estimates.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
}
remove_fillers
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef

proc report_eco {stage} {
  set report [open $::env(REPORTS_DIR)/6_0_eco.rpt a]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts $report [format "%-6s %-5s setup %8.3f ns  tns %9.3f ns  hold %8.3f ns" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  close $report
}
file delete $::env(REPORTS_DIR)/6_0_eco.rpt
report_eco before
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

# REPAIR
# Sign-off's slack needs only a margin for the routing that follows, which
# moved setup by up to 0.36 ns and SRAM read data by up to 18 fF on r07.
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(ECO_CAP_MARGIN)
repair_design_helper
repair_timing_helper
report_eco after
puts [exec cat $::env(REPORTS_DIR)/6_0_eco.rpt]

# Cells the repair did not touch stay where they are, and only new and
# resized cells are legalised.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  if {[dict exists $masters $inst] && [dict get $masters $inst] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO: $changed cells added or resized"

# ROUTE AGAIN
# The signal wiring is routed afresh. Kept wires stopped the detailed router
# twice: it reads its own off-grid stubs at SRAM and port pins back as
# non-orthogonal wires (DRT-1010), and with only the changed nets free it
# stalled at about 240 markers next to the fixed wires. The incremental global
# route stopped the repair (RSZ-0074), so the global route is a full one.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# DETAILED ROUTE AND ANTENNAS
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
