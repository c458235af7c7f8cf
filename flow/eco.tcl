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

# The extracted wires of the routed block give the repair its starting point.
# Nets that the repair changes are estimated from their global routes.
proc extract_and_report {stage} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_eco_$stage.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_$stage.spef
  }
  set report [open $::env(REPORTS_DIR)/6_0_eco_$stage.rpt w]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts $report [format "%-6s %-5s setup %8.3f ns  tns %9.3f ns  hold %8.3f ns" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  close $report
  puts [exec cat $::env(REPORTS_DIR)/6_0_eco_$stage.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
}
extract_and_report before

# STATE BEFORE THE REPAIR
set block [ord::get_db_block]
set cells [dict create]
set connections [dict create]
foreach inst [$block getInsts] {
  dict set cells $inst [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set connections $pin [$net getName]
    }
  }
}

# REPAIR
# A full global route first gives the router the state that the incremental
# one needs. The routed wires stay as they are.
remove_fillers
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
global_route -start_incremental
repair_design_helper
repair_timing_helper

# Cells the repair did not touch stay where they are, and only new and
# resized cells are legalised.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells $inst] && [lindex [dict get $cells $inst] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed or moved are taken up, so that the
# detailed router connects them afresh.
set touched [dict create]
foreach inst [$block getInsts] {
  set changed [expr {![dict exists $cells $inst] || [dict get $cells $inst] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {$changed || ![dict exists $connections $pin] || [dict get $connections $pin] ne [$net getName]} {
      dict set touched [$net getName] 1
      if {[dict exists $connections $pin]} {
        dict set touched [dict get $connections $pin] 1
      }
    }
  }
}

# The router reads its own off-grid stubs at SRAM and port pins back as
# non-orthogonal wires and stops (DRT-1010), so those nets are routed afresh too.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set edge [llength [$net getBTerms]]
  foreach pin [$net getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} {
      set edge 1
    }
  }
  if {$edge} {
    dict set touched [$net getName] 1
  }
}

set rewired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "ECO: [llength [$block getInsts]] cells, [dict size $touched] nets touched, $rewired wires taken up"

# The incremental router can stop on the detours round the accumulator pair
# (GRT-0116), where the full router clears them. Nets that kept their wires
# are not routed again by the detailed router.
if {[catch {global_route -end_incremental} message]} {
  puts "ECO: incremental global route stopped ($message), routing in full"
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
}

# The database keeps a guide for every net, and the detailed router routes
# every net that has one. Only the touched nets keep theirs.
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    $net clearGuides
  }
}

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
extract_and_report after
