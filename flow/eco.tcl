source $::env(SCRIPTS_DIR)/load.tcl

# ROUTED DATABASE
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_SCRIPTS)/wire_rc.tcl
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(FLOW_SCRIPTS)/timing_repair.tcl
source $::env(FLOW_SCRIPTS)/signoff_parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set pass $::env(ECO_PASS)
set report_file $::env(REPORTS_DIR)/6_0_eco.rpt
remove_fillers

# PARASITICS
# The first pass starts from sign-off's own extraction of the database, and
# each later pass from the extraction that the pass before it made of its
# result: the kit's rules, with sign-off's capacitance scale for each corner.
# Nets that the repair changes get placement estimates. Each pass is a session
# of its own, since a global route left in the session made the next repair
# build trees from routes that untouched nets don't have (RSZ-0074) or crash.
# Extraction drops the router's patch wires from the session (r10: 33,815
# Metal2 minimum-area errors), so it runs only after the database is written.
set spef [file rootname $::env(ECO_OUTPUT)].spef
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  estimate_parasitics -placement
  read_signoff_parasitics $::env(ECO_PARASITICS) $::env(CORNERS)
} else {
  estimate_parasitics -placement
  read_scaled_spef [file rootname $::env(ECO_INPUT)].spef $::env(CORNERS)
}

proc report_eco {stage} {
  set report [open $::env(REPORTS_DIR)/6_0_eco.rpt a]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts $report [format "pass %s %-8s %-5s setup %8.3f ns  tns %9.3f ns  hold %8.3f ns" $::env(ECO_PASS) $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  close $report
}
if {$pass == 1} {
  file delete $report_file
}
report_eco start
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

# A pass repairs only a block that misses: negative slack at some corner, or
# a slew, capacitance or fanout limit broken. The margins below then apply to
# what it repairs, and a block that meets every limit is left as it is.
# Antenna diodes don't count towards the fanout limit, as at sign-off: a long
# clock net carried four diodes and five buffers on trial t1, and the pass
# then repaired a block that met every limit.
set fanout_misses 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [[[$pin getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  if {$loads > 8} {
    puts "ECO pass $pass: [$net getName] drives $loads loads"
    incr fanout_misses
  }
}
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + $fanout_misses}]
# Setup below ECO_SETUP_FLOOR and hold below ECO_HOLD_FLOOR count as misses
# too, so that the block keeps the margins of the release before it.
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  if {[sta::worst_slack_scene $scene max] * 1e9 < $::env(ECO_SETUP_FLOOR)} {
    incr misses
  }
  if {[sta::worst_slack_scene $scene min] * 1e9 < $::env(ECO_HOLD_FLOOR)} {
    incr misses
  }
}
puts "ECO pass $pass: $misses limits missed"

# REGISTER SKEW
# The trim before routing works on estimated wires, and the routed tree can
# spread further. Each leaf whose registers all arrive more than
# ECO_SKEW_TARGET ahead of the latest register at the slow corner, on the
# extracted wires, gets a trim buffer amid its registers, unless the buffer
# would take it past the latest register.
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
set skew_trims {}
if {$latest - $earliest > $::env(ECO_SKEW_TARGET)} {
  set floor [expr {$latest - $::env(ECO_SKEW_TARGET)}]
  dict for {net time} $leaf_arrival {
    if {$time >= $floor || $time + 0.2 > $latest || [$net getFirstOutput] eq "NULL"} continue
    lappend skew_trims [list [$net getName] $net]
  }
  set skew_trims [lmap entry [lsort -index 0 $skew_trims] {lindex $entry 1}]
}
puts [format "ECO pass %d: register skew %.3f ns at %s, %d leaves to trim" $pass [expr {$latest - $earliest}] $corner [llength $skew_trims]]
incr misses [llength $skew_trims]

# SETUP TRIMS
# Where a register endpoint stays below ECO_SETUP_FLOOR because its launch
# leaf routed late against its capture leaf, no cell change recovers it: the
# lane's rotate path to phasor_q had 6.86 ns from clock to data and 0.30 ns of
# skew against it (r34's base, -0.159 ns), and its launch leaf was one that
# the tree step had trimmed on estimated wires. Two clock changes are made
# for such a path, each within the skew target and each only where the
# registers of the leaf keep ECO_SETUP_FLOOR plus the 0.2 ns that a trim
# buffer can move them.
# - The capture leaf gets a trim buffer, if it stays below the latest
#   register.
# - A launch leaf that the tree step trimmed loses that trim buffer, if its
#   earliest register stays within ECO_SKEW_TARGET of the latest one, or
#   else has the trim buffer upsized to sg13g2_buf_8, which takes about
#   0.08 ns off it, if the earliest register stays within the target after
#   0.1 ns.
# Hold repair follows in the same pass. The paths are listed first, since
# reading a pin's slack releases the paths found.
proc leaf_slack {sinks direction} {
  set worst 1e9
  foreach sink $sinks {
    foreach pin [[$sink getInst] getITerms] {
      if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] eq "CLOCK"} continue
      if {$direction eq "launch" ? ![$pin isOutputSignal] : ![$pin isInputSignal]} continue
      set slack [get_property [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]] slack_max]
      if {$slack ne "INF"} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}
proc leaf_of {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return NULL
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  set clock_pin [[$iterm getInst] findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return NULL
  }
  return [$clock_pin getNet]
}
set leaf_earliest [dict create]
dict for {pin corners} $pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set time [expr {[dict get $corners $corner] * 1e9}]
  if {![dict exists $leaf_earliest $net] || [dict get $leaf_earliest $net] > $time} {
    dict set leaf_earliest $net $time
  }
}
set ends {}
foreach end [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_FLOOR) -group_path_count 200 -endpoint_path_count 1] {
  lappend ends [list [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
}
set taken [dict create]
foreach net $skew_trims {
  dict set taken [$net getName] 1
}
set setup_trims {}
set untrims {}
set trim_upsizes {}
foreach end [lsort -unique $ends] {
  lassign $end capture launch
  set net [leaf_of $capture]
  if {$net ne "NULL" && [dict exists $leaf_arrival $net] && ![dict exists $taken [$net getName]]
      && [dict get $leaf_arrival $net] + 0.2 <= $latest && [$net getFirstOutput] ne "NULL"
      && [leaf_slack [dict get $leaf_sinks $net] launch] >= $::env(ECO_SETUP_FLOOR) + 0.2} {
    dict set taken [$net getName] 1
    lappend setup_trims [list [$net getName] $net]
  }
  set net [leaf_of $launch]
  if {$net eq "NULL" || ![dict exists $leaf_arrival $net] || [dict exists $taken [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clk_core_trim_* [[$driver getInst] getName]]} continue
  if {[dict exists $taken [[[[$driver getInst] findITerm A] getNet] getName]]} continue
  set earliest_after [expr {$latest - $::env(ECO_SKEW_TARGET)}]
  set capture_slack [leaf_slack [dict get $leaf_sinks $net] capture]
  set cell [[[$driver getInst] getMaster] getName]
  if {[dict get $leaf_earliest $net] - 0.2 >= $earliest_after && $capture_slack >= $::env(ECO_SETUP_FLOOR) + 0.2} {
    dict set taken [$net getName] 1
    lappend untrims [list [$net getName] $net]
  } elseif {$cell ni {sg13g2_buf_8 sg13g2_buf_16} && [dict get $leaf_earliest $net] - 0.1 >= $earliest_after
      && $capture_slack >= $::env(ECO_SETUP_FLOOR) + 0.1} {
    dict set taken [$net getName] 1
    lappend trim_upsizes [list [[$driver getInst] getName] sg13g2_buf_8]
  }
}
set setup_trims [lmap entry [lsort -index 0 $setup_trims] {lindex $entry 1}]
set untrims [lmap entry [lsort -index 0 $untrims] {lindex $entry 1}]
set trim_upsizes [lsort -index 0 $trim_upsizes]
puts "ECO pass $pass: for setup, [llength $setup_trims] capture leaves to trim, [llength $untrims] launch leaves to untrim and [llength $trim_upsizes] launch trims to upsize"
incr misses [expr {[llength $setup_trims] + [llength $untrims] + [llength $trim_upsizes]}]
lappend skew_trims {*}$setup_trims

# CLOCK NET DRIVE
# The specification sizes every clock net for 150 ps at the slow corner. Nets
# that detour round the accumulator pair route at up to twice the length that
# the tree step estimated (release 1.3), so a tree buffer whose net reaches a
# sink at more than ECO_CLOCK_SLEW on the extracted wires is upsized one step.
set drive_steps {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_upsizes {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getPlacementStatus] ne "PLACED"} continue
  set step [lsearch $drive_steps [[[$driver getInst] getMaster] getName]]
  if {$step < 0 || $step == [llength $drive_steps] - 1} continue
  set worst 0.0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set slew [get_property [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]] slew_max]
    if {$slew ne "INF" && $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst > $::env(ECO_CLOCK_SLEW)} {
    lappend clock_upsizes [list [[$driver getInst] getName] [lindex $drive_steps [expr {$step + 1}]] [expr {$worst * 1e3}]]
  }
}
set clock_upsizes [lsort -index 0 $clock_upsizes]
foreach entry $clock_upsizes {
  puts [format "ECO pass %d: clock buffer %s to %s, sink slew %.1f ps" $pass {*}$entry]
}
incr misses [llength $clock_upsizes]

# STATE BEFORE THE REPAIR
# Each net's pins with their cells' masters and places, so that only the nets
# that the repair touched lose their wires.
proc net_state {net} {
  set pins {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    lappend pins [list [$inst getName] [[$pin getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_state $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

set changed 0
set freed 0
if {$misses > 0} {
  # HOLD AT SINGLE PINS
  # repair_timing -hold can leave an endpoint while buffering its neighbours,
  # whose new estimates then hide it (an SRAM data pin driven straight from its
  # register, -0.018 ns before and +0.088 ns after on r08's base, -0.021 ns
  # routed). So every pin below the margin first gets a delay cell of its own,
  # while the timing still rests on extracted wires, where its setup slack pays
  # for it.
  # The endpoints are listed first, since an insertion invalidates the paths
  # found.
  # They are taken in the order of their names, since an order of the timer's
  # objects follows memory addresses, and r24 and r25 then built different
  # databases from the same input.
  set names {}
  foreach end [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 200 -endpoint_path_count 1] {
    lappend names [get_full_name [$end pin]]
  }
  set added 0
  foreach name [lsort -unique $names] {
    set pin [sta::find_pin $name]
    set setup [get_property $pin slack_max]
    if {$setup eq "INF" || $setup < 1.0} continue
    set label [string map {\\ {} . _ [ _ ] _ / _ $ _} [get_full_name $pin]]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
      -buffer_name eco_hold_${pass}_$label -net_name eco_hold_net_${pass}_$label
    incr added
  }
  puts "ECO pass $pass: hold delay cells at single pins: $added"

  # CLOCK DRIVE
  foreach entry [concat $clock_upsizes $trim_upsizes] {
    lassign $entry name cell
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $cell]
  }

  # SKEW TRIM
  set trimmed 0
  foreach net $skew_trims {
    set sinks [dict get $leaf_sinks $net]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex [$sink getAvgXY] 1}]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex [$sink getAvgXY] 2}]] / [llength $sinks]}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_TRIM_BUFFER)] eco_trim_${pass}_$trimmed]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block eco_trim_net_${pass}_$trimmed]
    $leaf setSigType CLOCK
    foreach sink $sinks {
      $sink disconnect
      $sink connect $leaf
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    incr trimmed
  }
  puts "ECO pass $pass: trim buffers added for skew and setup: $trimmed"

  # UNTRIM
  foreach net $untrims {
    set buffer [[$net getFirstOutput] getInst]
    set source [[$buffer findITerm A] getNet]
    foreach sink [$net getITerms] {
      if {[$sink getInst] eq $buffer} continue
      $sink disconnect
      $sink connect $source
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  puts "ECO pass $pass: tree-step trims removed for setup: [llength $untrims]"

  # REPAIR
  set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
  set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
  set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
  set ::env(CAP_MARGIN) $::env(ECO_CAP_MARGIN)
  # No pin swaps: on a routed database a swap disconnects pins while the
  # router tracks changed nets, and OpenROAD crashed there (signal 11 in
  # GlobalRouter::addDirtyNet under SwapPinsMove, pass 2 of run r13).
  set ::env(SKIP_PIN_SWAP) 1
  repair_design_helper
  ::repair_timing_without_chains
  report_eco repaired

  # LEGALISATION
  # Cells that the repair did not touch stay where they are.
  set locked {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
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

  # ROUTING OF CHANGED NETS
  # Only nets whose pins changed or moved lose their wires. The global router
  # routes only nets without wires, and the detailed router routes them next to
  # the kept wires.
  set freed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_state $net]} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
}

set summary "pass $pass: $changed cells added or resized, wires removed from $freed nets"
puts "ECO $summary"
set report [open $report_file a]
puts $report $summary
close $report

# The detailed router can't read back some of its own stubs at port and SRAM
# pins (DRT-1010, a non-orthogonal wire). The net that it names loses its
# wires too and is routed again, and every other wire stays.
proc route_freed_nets {pass} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_${pass}_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  set log $::env(REPORTS_DIR)/6_0_eco_${pass}_route.log
  for {set attempt 0} {$attempt < 10} {incr attempt} {
    global_route -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_${pass}_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
    if {![catch {tee -file $log [list detailed_route {*}$route_args]} message]} {
      return
    }
    set names {}
    foreach {line name} [regexp -all -inline {DRT-1010\] Unsupported non-orthogonal wire [^\n]* on net (\S+)} [exec cat $log]] {
      lappend names $name
    }
    set freed 0
    foreach name [lsort -unique $names] {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
      puts "ECO pass $pass: wires removed from $name, which the router could not read back"
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
    if {$freed == 0} {
      error "detailed route stopped: $message"
    }
  }
  error "detailed route stopped $attempt times on wires it could not read back"
}

# A pass that changed nothing leaves its input as it is.
set status [open [file rootname $::env(ECO_OUTPUT)].status w]
puts $status "changed [expr {$changed + $freed}]"
close $status
if {$changed == 0 && $freed == 0} {
  puts [exec cat $report_file]
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  file copy -force [file rootname $::env(ECO_INPUT)].sdc [file rootname $::env(ECO_OUTPUT)].sdc
  if {[file exists [file rootname $::env(ECO_INPUT)].spef]} {
    file copy -force [file rootname $::env(ECO_INPUT)].spef $spef
  }
  exit
}

# DECOUPLING CAPACITANCE
# The pass took out every filler and decap cell to make room for the repair.
# Decap goes back into the gaps before the changed nets are routed, as in
# the flow.
source $::env(FLOW_SCRIPTS)/decap.tcl

route_freed_nets $pass
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_${pass}_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_${pass}_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc

# ROUTED SLACK
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
estimate_parasitics -placement
read_scaled_spef $spef $::env(CORNERS)
report_eco routed
report_checks -path_delay max -fields {cap slew fanout} -digits 3
report_checks -path_delay min -fields {cap slew fanout} -digits 3
puts [exec cat $report_file]
