source $::env(FLOW_SCRIPTS)/timing_repair.tcl
source $::env(FLOW_SCRIPTS)/design_query.tcl

# PORT BUDGETS ON THE BUILT TREE
# Budgets count from the registers' mean clock arrival, which exists only now,
# so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Clock arrival of a pin at one corner, in ns
proc arrival {pin corner} {
  set sta_pin [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise]
  return [expr {[dict get $found clk_core $corner] * 1e9}]
}

proc place_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# CLOCK FANOUT
# The tree builder can leave more than Liberty's eight loads on a clock net
# (the clk_fabric root drove 16). Such loads are split by position into
# groups of at most eight, each behind a buffer of its own.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads [list [lindex [$pin getAvgXY] 1] [lindex [$pin getAvgXY] 2] $pin]
    }
  }
  if {[llength $loads] <= 8} continue
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set buffer [place_cell sg13g2_buf_8 clk_split_$split $x $y]
    set branch [clock_net clk_split_net_$split]
    foreach load $group {
      [lindex $load 2] disconnect
      [lindex $load 2] connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    incr split
  }
}
puts "Clock fanout split buffers: $split"

# LEAF PLACE, SPAN AND DRIVE
# A leaf is sized in the specification (Clock trees) for eight registers and
# about 100 um of wire. The tree builder also leaves leaf buffers at a branch
# point up to 400 um from their registers, and leaves whose registers lie far
# apart (five registers of the output stage over 550 um, 140 ps of slew at
# typical on release 1.3). Each leaf buffer farther than half CLOCK_LEAF_SPAN
# from the middle of its registers is moved there, with the dummy loads that
# the tree builder hung on its net. Registers of a leaf wider than
# CLOCK_LEAF_SPAN are then cut in halves along the longer side until each
# part fits.
proc register_sinks {net} {
  set sinks {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal] || [string match clkload* [[$pin getInst] getName]]} continue
    if {[[$pin getMTerm] getName] ne "CLK" || [[$pin getInst] findITerm SCD] eq "NULL"} {
      return {}
    }
    lappend sinks [list [lindex [$pin getAvgXY] 1] [lindex [$pin getAvgXY] 2] $pin]
  }
  return $sinks
}
proc dummy_loads {net} {
  set dummies {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [string match clkload* [[$pin getInst] getName]]} {
      lappend dummies $pin
    }
  }
  return $dummies
}
proc half_perimeter {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc middle {points} {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  return [list $x $y]
}
proc cut_by_span {points span} {
  if {[llength $points] < 2 || [half_perimeter $points] <= $span} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cut_by_span [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [cut_by_span [lrange $sorted $half end] $span]]
}
proc move_leaf {driver net x y} {
  $driver setLocation $x $y
  foreach pin [dummy_loads $net] {
    [$pin getInst] setLocation $x $y
  }
}

set leaf_span [ord::microns_to_dbu $::env(CLOCK_LEAF_SPAN)]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set driver [[$net getFirstOutput] getInst]
  if {[$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} continue
  set sinks [register_sinks $net]
  if {[llength $sinks] > 0} {
    lappend leaves [list $net $driver $sinks]
  }
}

set leaf_moved 0
foreach leaf $leaves {
  lassign $leaf net driver sinks
  lassign [middle $sinks] x y
  lassign [$driver getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $leaf_span / 2} continue
  move_leaf $driver $net $x $y
  incr leaf_moved
}
puts "Clock leaf buffers moved amid their registers: $leaf_moved"

# The leaf buffer is cloned for each further part, so that the registers
# keep their depth, where its input net has room under the fanout limit.
# A buffer below the leaf would make its registers the latest of the block
# and the trim then delays most of the others (506 trims on trial x4
# against 153).
set leaf_cut 0
set leaf_parts 0
set leaf_left 0
foreach leaf $leaves {
  lassign $leaf net driver sinks
  if {[llength $sinks] < 2 || [half_perimeter $sinks] <= $leaf_span} continue
  set parts [cut_by_span $sinks $leaf_span]
  set input [[$driver findITerm A] getNet]
  set parent_loads 0
  foreach pin [$input getITerms] {
    if {[$pin isInputSignal]} {
      incr parent_loads
    }
  }
  if {$parent_loads + [llength $parts] - 1 > 8} {
    incr leaf_left
    continue
  }
  set first 1
  foreach part $parts {
    lassign [middle $part] x y
    if {$first} {
      move_leaf $driver $net $x $y
      set first 0
      continue
    }
    set buffer [place_cell [[$driver getMaster] getName] clk_leaf_part_$leaf_parts $x $y]
    [$buffer findITerm A] connect $input
    set branch [clock_net clk_leaf_part_net_$leaf_parts]
    foreach sink $part {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $branch
    }
    [$buffer findITerm X] connect $branch
    incr leaf_parts
  }
  incr leaf_cut
}
puts "Clock leaves cut by span: $leaf_cut, with $leaf_parts cloned buffers; $leaf_left left whole for want of fanout above"

# CLOCK DRIVE
# Every buffer of the tree drives its loads' pins at the slow corner's
# Liberty capacitance and its wire at 0.19 fF/um over 1.2 times the half
# perimeter of the net. Where that exceeds what CLOCK_DRIVE_LOADS gives the
# buffer, it is upsized to the smallest that carries it. Moved clock gates
# and leaf buffers leave such nets behind: a leaf buffer drove 134 fF to
# three clock gates at 468 ps on trial t1.
proc pin_capacitance {pin} {
  set values {}
  foreach lib_pin [get_lib_pins */[[[$pin getInst] getMaster] getName]/[[$pin getMTerm] getName]] {
    lappend values [get_property $lib_pin capacitance]
  }
  return [expr {1000.0 * [tcl::mathfunc::max {*}$values]}]
}
# Smallest buffer of CLOCK_DRIVE_LOADS that carries these input pins and
# their wire from a driver at the point given
proc drive_for {pins point} {
  set points [list $point]
  set load 0.0
  foreach pin $pins {
    lappend points [lrange [$pin getAvgXY] 1 2]
    set load [expr {$load + [pin_capacitance $pin]}]
  }
  set load [expr {$load + 0.19 * 1.2 * [ord::dbu_to_microns [half_perimeter $points]]}]
  dict for {cell capacity} $::env(CLOCK_DRIVE_LOADS) {
    if {$load <= $capacity} {
      return $cell
    }
  }
  return [lindex [dict keys $::env(CLOCK_DRIVE_LOADS)] end]
}

set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![dict exists $::env(CLOCK_DRIVE_LOADS) [[[$driver getInst] getMaster] getName]]} continue
  if {[[$driver getInst] getPlacementStatus] ne "PLACED"} continue
  set points [list [lrange [$driver getAvgXY] 1 2]]
  set load 0.0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    lappend points [lrange [$pin getAvgXY] 1 2]
    set load [expr {$load + [pin_capacitance $pin]}]
  }
  if {[llength $points] < 2} continue
  set load [expr {$load + 0.19 * 1.2 * [ord::dbu_to_microns [half_perimeter $points]]}]
  set current [[[$driver getInst] getMaster] getName]
  set chosen ""
  dict for {cell capacity} $::env(CLOCK_DRIVE_LOADS) {
    if {$chosen eq "" && $load <= $capacity} {
      set chosen $cell
    }
  }
  if {$chosen eq ""} {
    set chosen [lindex [dict keys $::env(CLOCK_DRIVE_LOADS)] end]
  }
  set order [dict keys $::env(CLOCK_DRIVE_LOADS)]
  if {[lsearch $order $chosen] <= [lsearch $order $current]} continue
  [$driver getInst] swapMaster [[ord::get_db] findMaster $chosen]
  incr upsized
}
puts "Clock buffers upsized for their load: $upsized"
estimate_parasitics -placement

# SRAM CLOCK BRANCH
# A root buffer beside the clk_core port's buffer feeds a trunk along the
# middle of the core, with one buffer at each SRAM column, and each SRAM gets
# a leaf buffer of its own just outside its keep-out, on the side its pins
# face.
set port_net [port_buffer_net clk_core]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set columns [dict create]
foreach inst $srams {
  set box [[$inst findITerm A_CLK] getBBox]
  dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $inst
}

set root_x [expr {max([$core xMin], min([$core xMax], [$port_box xMin]))}]
set root_y [expr {max([$core yMin], min([$core yMax], [$port_box yMin]))}]
set root [place_cell sg13g2_buf_16 clk_core_sram_root $root_x $root_y]
[$root findITerm A] connect $port_net
set feed [clock_net clk_core_sram_trunk_net_0]
[$root findITerm X] connect $feed

set leaves [dict create]
set column_index 0
foreach x [lsort -integer [dict keys $columns]] {
  incr column_index
  set trunk [place_cell sg13g2_buf_16 clk_core_sram_trunk_$column_index $x $middle]
  [$trunk findITerm A] connect $feed
  set feed [clock_net clk_core_sram_trunk_net_$column_index]
  [$trunk findITerm X] connect $feed
  foreach inst [dict get $columns $x] {
    set box [[$inst findITerm A_CLK] getBBox]
    set outline [$inst getBBox]
    if {[$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax]} {
      set y [expr {[$outline yMin] - $halo - 2 * $row_height}]
    } else {
      set y [expr {[$outline yMax] + $halo + $row_height}]
    }
    set name [string map {\\ {} . _ [ _ ] _} [plain_name $inst]]
    set leaf [place_cell sg13g2_buf_8 clk_core_sram_leaf_$name $x $y]
    [$leaf findITerm A] connect $feed
    set net [clock_net clk_core_sram_$name]
    [$leaf findITerm X] connect $net
    [$inst findITerm A_CLK] connect $net
    dict set leaves $inst $leaf
  }
}
estimate_parasitics -placement

# SUBTREE TRIM
# A cell of the tree whose registers arrive more than CLOCK_SKEW_TARGET ahead
# of the latest register is delayed as a whole, by a delay cell in front of
# its clock input, so that one cell does the work of a trim buffer at each of
# the leaves below it. The highest such cell on each path is taken, clock
# gates and the tree builder's buffers alike, and the shift never takes the
# latest register below it past the latest of the block. Done for clock
# gates alone, 918 of the 993 ungated registers kept a trim buffer of their
# own at the full clock rate, which made 2.85 of the clock network's 10.49 mW
# (run r31).
proc clock_cells_above {sink} {
  set cells {}
  set net [$sink getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match port_buffer_* [$inst getName]]} break
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    lappend cells $inst
    set net [$input getNet]
  }
  return $cells
}

set subtree_delays [dict create sg13g2_dlygate4sd3_1 0.70 sg13g2_dlygate4sd1_1 0.35 sg13g2_buf_2 0.12]
set subtree_shifted 0
set gate_shifted 0
for {set pass 0} {$pass < 6} {incr pass} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set latest 0.0
  set spans [dict create]
  set above [dict create]
  dict for {pin corners} $pins {
    set time [expr {[dict get $corners $corner] * 1e9}]
    set latest [expr {max($latest, $time)}]
    set cells [clock_cells_above [sta::sta_to_db_pin $pin]]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
      set cell [lindex $cells $index]
      if {![dict exists $spans $cell]} {
        dict set spans $cell [list $time $time]
        dict set above $cell [lrange $cells [expr {$index + 1}] end]
      }
      lassign [dict get $spans $cell] low high
      dict set spans $cell [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
    }
  }
  set floor [expr {$latest - $::env(CLOCK_SKEW_TARGET)}]
  set order [lsort -integer -index 1 [lmap cell [dict keys $spans] {list $cell [llength [dict get $above $cell]]}]]
  set delayed [dict create]
  set added 0
  foreach entry $order {
    set cell [lindex $entry 0]
    set blocked 0
    foreach higher [dict get $above $cell] {
      if {[dict exists $delayed $higher]} {
        set blocked 1
        break
      }
    }
    if {$blocked} continue
    lassign [dict get $spans $cell] low high
    if {$low >= $floor} continue
    set room [expr {min($floor - $low + 0.03, $latest - $high)}]
    set master ""
    dict for {candidate delay} $subtree_delays {
      if {$master eq "" && $delay <= $room} {
        set master $candidate
      }
    }
    if {$master eq ""} continue
    set clock_pin [$cell findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$cell findITerm A]
    } else {
      incr gate_shifted
    }
    lassign [$cell getLocation] x y
    set delay [place_cell $master clk_core_subtree_delay_$subtree_shifted $x $y]
    set net [clock_net clk_core_subtree_delay_net_$subtree_shifted]
    [$delay findITerm A] connect [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    [$delay findITerm X] connect $net
    dict set delayed $cell 1
    incr subtree_shifted
    incr added
  }
  estimate_parasitics -placement
  puts [format "Subtree trim pass %d: latest %.3f ns, %d subtrees delayed" $pass $latest $added]
  if {$added == 0} break
}
puts "Subtrees delayed for skew: $subtree_shifted, $gate_shifted of them at a clock gate"

# REGISTER SKEW TRIM
# The tree builder leaves the registers of the output stage, which sit on
# both sides of the accumulator pair, and the ungated registers spread over
# about 0.37 ns at the slow corner. Each leaf net whose registers all arrive
# more than CLOCK_SKEW_TARGET ahead of the latest register gets a buffer in
# front of those registers, the smallest that carries them (drive_for), and
# the pass repeats on the new arrivals. A leaf
# that the buffer would take past the latest register is left alone, since
# otherwise each pass moves the latest arrival and the trim runs away (1,234
# trims and 0.256 ns on the first placement of the gated RTL). The buffer's
# delay starts from a guess and is then the mean of what it gave.
set trim_delay 0.20
set trims [dict create]
set trimmed 0
for {set pass 0} {$pass < 4} {incr pass} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set leaf_arrival [dict create]
  set leaf_sinks [dict create]
  set latest 0.0
  dict for {pin corners} $pins {
    set time [expr {[dict get $corners $corner] * 1e9}]
    set latest [expr {max($latest, $time)}]
    set sink [sta::sta_to_db_pin $pin]
    set net [$sink getNet]
    if {![dict exists $leaf_arrival $net] || [dict get $leaf_arrival $net] < $time} {
      dict set leaf_arrival $net $time
    }
    dict lappend leaf_sinks $net $sink
  }
  set gains {}
  dict for {net before} $trims {
    lappend gains [expr {[dict get $leaf_arrival $net] - $before}]
  }
  if {[llength $gains] > 0} {
    set trim_delay [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
  }
  set trims [dict create]
  set floor [expr {$latest - $::env(CLOCK_SKEW_TARGET)}]
  set added 0
  dict for {net time} $leaf_arrival {
    if {$time >= $floor || $time + $trim_delay > $latest || [$net getFirstOutput] eq "NULL"} continue
    # The buffer goes to the middle of its registers, since a leaf net can
    # run a long way from its driver (one ran 300 um on r06). A leaf wider
    # than CLOCK_LEAF_SPAN that had no room to be cut gets a buffer for each
    # part instead.
    set points [lmap sink [dict get $leaf_sinks $net] {list {*}[lrange [$sink getAvgXY] 1 2] $sink}]
    foreach part [cut_by_span $points $leaf_span] {
      lassign [middle $part] x y
      set buffer [place_cell [drive_for [lmap point $part {lindex $point 2}] [list $x $y]] clk_core_trim_$trimmed $x $y]
      set leaf [clock_net clk_core_trim_net_$trimmed]
      foreach point $part {
        [lindex $point 2] disconnect
        [lindex $point 2] connect $leaf
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf
      dict set trims $leaf $time
      incr trimmed
    }
    incr added
  }
  estimate_parasitics -placement
  puts [format "Skew trim pass %d: latest %.3f ns, trim delay %.3f ns, %d leaves delayed" $pass $latest $trim_delay $added]
  if {$added == 0} break
}
puts "Clock leaves delayed for skew: $trimmed"

# SRAM CLOCK ADVANCE
# Each SRAM is brought to the same arrival, SRAM_CLOCK_ADVANCE ahead of the
# registers' mean at the slow corner, by delay cells in front of its leaf
# buffer. The guesses of each cell's delay are replaced by what it gave.
lassign [::clock_arrival::measure clk_core] name pins means
set target [expr {[dict get $means $corner] * 1e9 - $::env(SRAM_CLOCK_ADVANCE)}]
set delays [dict create sg13g2_dlygate4sd3_1 0.70 sg13g2_dlygate4sd1_1 0.35 sg13g2_buf_2 0.12]
set added 0
foreach inst $srams {
  set pin [$inst findITerm A_CLK]
  set leaf [dict get $leaves $inst]
  lassign [$leaf getLocation] x y
  for {set step 0} {$step < 16} {incr step} {
    set before [arrival $pin $corner]
    set late [expr {$target - $before}]
    set cell ""
    dict for {candidate delay} $delays {
      if {$cell eq "" && $delay <= $late + 0.03} {
        set cell $candidate
      }
    }
    if {$cell eq ""} break
    set delay [place_cell $cell clk_core_sram_delay_$added $x $y]
    set net [clock_net clk_core_sram_delay_net_$added]
    [$delay findITerm A] connect [[$leaf findITerm A] getNet]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $net
    [$delay findITerm X] connect $net
    estimate_parasitics -placement
    dict set delays $cell [expr {[arrival $pin $corner] - $before}]
    incr added
  }
}
puts "SRAM clock delay cells: $added"

# CLOCK ARRIVAL REPORT
set report [open $::env(REPORTS_DIR)/4_clock_arrival.rpt w]
foreach clock {clk_core clk_fabric} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times [dict create]
  dict for {pin corners} $pins {
    dict for {at time} $corners {
      dict lappend times $at [expr {$time * 1e9}]
    }
  }
  dict for {at values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $report [format "%-10s %-5s %4d registers  insertion min %.3f mean %.3f max %.3f ns  skew %.3f ns" \
      $clock $at [llength $values] $low [expr {[dict get $means $at] * 1e9}] $high [expr {$high - $low}]]
  }
}
lassign [::clock_arrival::measure clk_core] name pins means
foreach inst $srams {
  set line [format "%-40s" [plain_name $inst]/A_CLK]
  dict for {at mean} $means {
    set time [arrival [$inst findITerm A_CLK] $at]
    append line [format "  %s %.3f ns (%.3f before the registers)" $at $time [expr {$mean * 1e9 - $time}]]
  }
  puts $report $line
}

# Clock cells by type, the tree builder's dummy loads included
set clock_cells [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clkload* [$inst getName]]} {
    dict incr clock_cells "$master (dummy load)"
    continue
  }
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
      dict incr clock_cells $master
      break
    }
  }
}
foreach master [lsort [dict keys $clock_cells]] {
  puts $report [format "clock cells  %-36s %5d" $master [dict get $clock_cells $master]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/4_clock_arrival.rpt]

# TIMING REPAIR
::repair_timing_without_chains
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
