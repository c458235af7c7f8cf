source $::env(SCRIPTS_DIR)/load.tcl

# ROUTED DATABASE
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(FLOW_SCRIPTS)/timing_repair.tcl
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# The repair starts from the routed block's extracted wires, written by the
# flow's final report. Nets the repair changes get estimates.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/6_0_eco.rpt w]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts $report [format "%-5s setup %8.3f ns  tns %9.3f ns  hold %8.3f ns" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/6_0_eco.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

# REPAIR
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
}
remove_fillers

# SRAM read data
# The SRAM outputs allow 64 fF, and read data that travels more than
# SRAM_OUTPUT_REACH from its pin gets a buffer beside the pin, just outside
# the keep-out, that drives the rest of the net.
set reach [ord::microns_to_dbu $::env(SRAM_OUTPUT_REACH)]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isOutputSignal] || $net eq "NULL"} continue
    lassign [$pin getAvgXY] found x y
    set far 0
    foreach load [$net getITerms] {
      lassign [$load getAvgXY] found load_x load_y
      set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {$far <= $reach} continue
    set y [expr {$y > $middle ? $y - $halo - 2 * $row_height : $y + $halo + $row_height}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] sram_read_buffer_$buffered]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block sram_read_net_$buffered]
    foreach load [$net getITerms] {
      if {$load ne $pin} {
        $load disconnect
        $load connect $branch
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    incr buffered
  }
}
puts "ECO: $buffered SRAM outputs buffered at the pin"

# The sign-off corners read the wires up to 11% above the extraction that the
# repair starts from, so slew, capacitance and hold get margins of their own.
set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(ECO_CAP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
repair_design_helper
::repair_timing_without_chains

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
# stalled at about 240 markers next to the fixed wires.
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
