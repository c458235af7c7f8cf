# SPARE CELLS
# Sites are laid over the placed logic on a grid of SPARE_PITCH squares, one
# at the median of each square that holds at least SPARE_MIN_CELLS logic
# cells, and more where a logic cell is still over SPARE_REACH from every
# site. Each site takes two clusters in neighbouring rows, each with one tie
# cell of each polarity. The clusters are locked in the rows here, so that
# detailed placement moves the logic off them.
set block [ord::get_db_block]
set db [ord::get_db]
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set reach [ord::microns_to_dbu $::env(SPARE_REACH)]
set min_cells $::env(SPARE_MIN_CELLS)

# Cluster contents: role, cell, and the tie of each input pin
set clusters {
  a {
    flop sg13g2_sdfrbpq_1 {CLK lo SCE lo RESET_B lo D hi SCD hi}
    mux sg13g2_mux2_1 {A0 lo A1 hi S lo}
    xor sg13g2_xor2_1 {A lo B hi}
    xnor sg13g2_xnor2_1 {A lo B hi}
    nand sg13g2_nand2_1 {A hi B hi}
    buf sg13g2_buf_4 {A lo}
    inv sg13g2_inv_4 {A hi}
  }
  b {
    flop sg13g2_sdfrbpq_1 {CLK lo SCE lo RESET_B lo D hi SCD hi}
    mux sg13g2_mux2_1 {A0 lo A1 hi S lo}
    aoi sg13g2_a21oi_1 {A1 lo A2 hi B1 lo}
    oai sg13g2_o21ai_1 {A1 hi A2 hi B1 lo}
    nor sg13g2_nor2_1 {A hi B hi}
  }
}

# Regions of the floorplan, by the leading name of an instance
set regions {
  {^g_lane\[0\]} lane0
  {^g_lane\[1\]} lane1
  {^g_lane\[2\]} lane2
  {^u_sum_tree} lanes
  {^(u_crossbar|u_issue|g_bank|g_delay)} issue
  {^(u_accumulate|u_acc_)} accumulators
  {^u_output_stage} output
  {^u_stream_in} stream
  {^(u_ahb_regs|u_cdc|u_core_ctrl|u_reset|g_sync|u_irq)} bus
}

proc region_of {name regions} {
  foreach {pattern region} $regions {
    if {[regexp -- $pattern $name]} {
      return $region
    }
  }
  return other
}

# LOGIC CELLS
set cells {}
array unset tie_net
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[string match sg13g2_tie* [$master getName]]} continue
  set box [$inst getBBox]
  set name [string map {\\ {}} [$inst getName]]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [region_of $name $regions]]
}

# SRAM signal pins, beside which the read buffers and diodes go after
# placement
set cover $cells
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend cover [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] other]
  }
}

# SITES
set squares [dict create]
foreach cell $cells {
  lassign $cell x y
  dict lappend squares "[expr {$x / $pitch}] [expr {$y / $pitch}]" $cell
}
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc majority {members} {
  set counts [dict create]
  foreach member $members {
    if {[lindex $member 2] ne "other"} {
      dict incr counts [lindex $member 2]
    }
  }
  set best ""
  set most 0
  foreach region [lsort [dict keys $counts]] {
    if {[dict get $counts $region] > $most} {
      set best $region
      set most [dict get $counts $region]
    }
  }
  if {$best eq ""} {
    return other
  }
  return $best
}

# Sites stay clear of the band along the west and north edges that the input
# ports' buffers and diodes take (see ROW SEGMENTS below), with room for half
# a cluster.
set core [$block getCoreArea]
set inset [ord::microns_to_dbu [expr {$::env(PORT_BUFFER_SEARCH) + 25}]]
proc clamp {site core inset} {
  lassign $site x y region
  set x [expr {max([$core xMin] + $inset, $x)}]
  set y [expr {min([$core yMax] - $inset, $y)}]
  return [list $x $y $region]
}

set sites {}
foreach key [lsort -dictionary [dict keys $squares]] {
  set members [dict get $squares $key]
  if {[llength $members] < $min_cells} continue
  set xs {}
  set ys {}
  foreach member $members {
    lappend xs [lindex $member 0]
    lappend ys [lindex $member 1]
  }
  lappend sites [clamp [list [median $xs] [median $ys] [majority $members]] $core $inset]
}

# Cover the logic cells that are still too far
proc farthest {cells sites} {
  set worst -1
  set where {}
  foreach cell $cells {
    lassign $cell x y
    set nearest ""
    foreach site $sites {
      set distance [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set where $cell
    }
  }
  return [list $worst $where]
}
# A cell that its own clamped site leaves out of reach, at a corner of the
# band, is covered as well as it can be and leaves the list.
while 1 {
  lassign [farthest $cover $sites] worst cell
  if {$worst <= $reach} break
  set site [clamp $cell $core $inset]
  if {[lsearch -exact $sites $site] >= 0} {
    set cover [lreplace $cover [lsearch -exact $cover $cell] [lsearch -exact $cover $cell]]
    continue
  }
  lappend sites $site
}

# ROW SEGMENTS
# Free intervals of each row: fixed and locked cells and placement blockages
# are taken out.
set rows {}
foreach row [$block getRows] {
  lappend rows $row
}
set taken [dict create]
proc take {taken_name row x0 x1} {
  upvar $taken_name taken
  dict lappend taken $row [list $x0 $x1]
}
set rows_at [dict create]
foreach row $rows {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
proc overlapping_rows {rows_at box} {
  set found {}
  dict for {y pieces} $rows_at {
    foreach row $pieces {
      set rbox [$row getBBox]
      if {[$box yMin] >= [$rbox yMax] || [$box yMax] <= [$rbox yMin]} break
      if {[$box xMin] >= [$rbox xMax] || [$box xMax] <= [$rbox xMin]} continue
      lappend found $row
    }
  }
  return $found
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  foreach row [overlapping_rows $rows_at $box] {
    take taken $row [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [overlapping_rows $rows_at $box] {
    take taken $row [$box xMin] [$box xMax]
  }
}

# The input ports' buffers and diodes take the free sites nearest each pin,
# on the west and north edges, so no spare goes within PORT_BUFFER_SEARCH of
# those edges. A spare site among the stream inputs' buffers pushed two diodes
# off, and their stubs routed at 10.6 and 11.2 fF against 10 (trial x9).
set edge [ord::microns_to_dbu $::env(PORT_BUFFER_SEARCH)]
foreach row $rows {
  set box [$row getBBox]
  if {[$box yMax] > [$core yMax] - $edge} {
    take taken $row [$box xMin] [$box xMax]
    continue
  }
  take taken $row [$core xMin] [expr {[$core xMin] + $edge}]
}

proc segment_free {taken row x0 x1} {
  set box [$row getBBox]
  if {$x0 < [$box xMin] || $x1 > [$box xMax]} {
    return 0
  }
  if {[dict exists $taken $row]} {
    foreach interval [dict get $taken $row] {
      if {$x0 < [lindex $interval 1] && $x1 > [lindex $interval 0]} {
        return 0
      }
    }
  }
  return 1
}

# Nearest free place for a pair of segments of the given widths, one above
# the other from the same x, as the two rows and x
proc row_above {rows_at row x0 x1} {
  set top [[$row getBBox] yMax]
  if {![dict exists $rows_at $top]} {
    return ""
  }
  foreach piece [dict get $rows_at $top] {
    set box [$piece getBBox]
    if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} {
      return $piece
    }
  }
  return ""
}
proc find_pair {taken rows_at rows x y widths} {
  lassign $widths lower upper
  set wide [expr {max($lower, $upper)}]
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    set dy [expr {abs([$box yMax] - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set start [expr {$origin + (($x - $wide / 2 - $origin) / $site) * $site}]
    for {set step 0} {$step < 4000} {incr step} {
      foreach x0 [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        set cost [expr {$dy + abs($x0 + $wide / 2 - $x)}]
        if {$best ne "" && $cost >= [lindex $best 0]} continue
        if {![segment_free $taken $row $x0 [expr {$x0 + $lower}]]} continue
        set above [row_above $rows_at $row $x0 [expr {$x0 + $upper}]]
        if {$above eq "" || ![segment_free $taken $above $x0 [expr {$x0 + $upper}]]} continue
        set best [list $cost $row $above $x0]
      }
      if {$best ne "" && $dy + $step * $site >= [lindex $best 0]} break
    }
  }
  if {$best eq ""} {
    error "no free row segments for spare cells near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  }
  return [lrange $best 1 3]
}

# PLACEMENT
set index 0
set created 0
set spares {}
set spare_nets {}
foreach site $sites {
  lassign $site x y region
  set widths {}
  set contents_of {}
  foreach {variant contents} $clusters {
    set width 0
    foreach {role cell pins} $contents {
      incr width [[$db findMaster $cell] getWidth]
    }
    foreach tie {sg13g2_tielo sg13g2_tiehi} {
      incr width [[$db findMaster $tie] getWidth]
    }
    lappend widths $width
  }
  lassign [find_pair $taken $rows_at $rows $x $y $widths] lower upper x0
  set places [list $lower $upper]

  foreach {variant contents} $clusters row $places width $widths {
    take taken $row $x0 [expr {$x0 + $width}]
    set cluster [format "spare_%s_%03d%s" $region $index $variant]
    set origin [[$row getBBox] yMin]
    set orient [$row getOrient]
    set left $x0

    # Tie cells and their nets
    foreach {polarity tie pin} {lo sg13g2_tielo L_LO hi sg13g2_tiehi L_HI} {
      set inst [odb::dbInst_create $block [$db findMaster $tie] ${cluster}_tie$polarity]
      set tie_net($polarity) [odb::dbNet_create $block ${cluster}_$polarity]
      [$inst findITerm $pin] connect $tie_net($polarity)
      $inst setOrient $orient
      $inst setLocation $left $origin
      $inst setPlacementStatus LOCKED
      lappend spares $inst
      lappend spare_nets $tie_net($polarity)
      incr left [[$inst getMaster] getWidth]
      incr created
    }

    foreach {role cell pins} $contents {
      set master [$db findMaster $cell]
      set inst [odb::dbInst_create $block $master ${cluster}_$role]
      foreach {pin polarity} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          error "$cell has no pin $pin"
        }
        $iterm connect $tie_net($polarity)
      }
      $inst setOrient $orient
      $inst setLocation $left $origin
      $inst setPlacementStatus LOCKED
      if {$role ne "flop"} {
        lappend spares $inst
      }
      incr left [$master getWidth]
      incr created
    }
  }
  incr index
}

# Supplies first, since global_connect skips dont-touch cells
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
puts "Spare sites: [llength $sites], cells: $created"
