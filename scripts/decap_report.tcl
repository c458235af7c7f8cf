proc fail {message} {
  puts stderr "decap_report: $message"
  exit 1
}

foreach variable {ODB CAPACITANCE REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
file delete $::env(REPORT)
if {![file readable $::env(CAPACITANCE)]} {
  fail "$::env(CAPACITANCE) does not exist (make decap-capacitance)"
}
if {![file readable $::env(ODB)]} {
  fail "$::env(ODB) does not exist"
}

# CAPACITANCE PER CELL
# Typical corner rows only: cell, corner, supply, temperature, fF, area, fF/um2
set file [open $::env(CAPACITANCE)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [llength $line] != 7 || [lindex $line 1] ne "typical"} continue
  lassign $line cell corner supply temperature femto
  if {![string is double -strict $femto] || $femto <= 0} {
    fail "$::env(CAPACITANCE): unreadable capacitance '$femto' for $cell"
  }
  set capacitance($cell) $femto
  set typical_supply $supply
  set typical_temperature $temperature
}
close $file
if {[array size capacitance] == 0} {
  fail "$::env(CAPACITANCE) has no typical-corner rows"
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set middle_x [expr {($core_x0 + $core_x1) / 2}]
set middle_y [expr {($core_y0 + $core_y1) / 2}]

# Lane cells and cell area are gathered on bins of this size, and decap
# counts as near the clock tree within the same distance of a driver.
set reach 50.0

proc quarter {x y} {
  return [expr {$y < $::middle_y ? "south" : "north"}]-[expr {$x < $::middle_x ? "west" : "east"}]
}

proc bin {x y} {
  return [list [expr {int(($x - $::core_x0) / $::reach)}] [expr {int(($y - $::core_y0) / $::reach)}]]
}

# INSTANCES
set macro_area 0.0
set cell_area 0.0
set fill_area 0.0
set spare_area 0.0
set spare_count 0
set decaps {}
set lanes {}
set clock_drivers {}
array set decap_count {}
array set decap_area {}
array set quarter_cells {}
array set bin_cells {}
array set bin_lane_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set width [expr {[$master getWidth] / $dbu}]
  set height [expr {[$master getHeight] / $dbu}]
  set area [expr {$width * $height}]
  lassign [$inst getLocation] x y
  set x [expr {$x / $dbu + $width / 2}]
  set y [expr {$y / $dbu + $height / 2}]

  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match sg13g2_decap_* $master_name]} {
    if {![info exists capacitance($master_name)]} {
      fail "$master_name has no typical capacitance in $::env(CAPACITANCE)"
    }
    incr decap_count($master_name)
    set decap_area($master_name) [expr {[info exists decap_area($master_name)] ? $decap_area($master_name) + $area : $area}]
    lappend decaps [list $x $y $capacitance($master_name)]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + $area}]
    continue
  }

  # Spare cells and their ties are idle, so they are counted apart from the
  # logic that the decap serves.
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
    continue
  }

  set cell_area [expr {$cell_area + $area}]
  set where [quarter $x $y]
  set quarter_cells($where) [expr {[info exists quarter_cells($where)] ? $quarter_cells($where) + $area : $area}]
  set key [bin $x $y]
  set bin_cells($key) [expr {[info exists bin_cells($key)] ? $bin_cells($key) + $area : $area}]
  if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_norm_lane[./]} [$inst getName] -> lane]} {
    if {$lane ni $lanes} {
      lappend lanes $lane
    }
    set bin_lane_cells($key) [expr {[info exists bin_lane_cells($key)] ? $bin_lane_cells($key) + $area : $area}]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      lappend clock_drivers [list $x $y $master_name]
      break
    }
  }
}

if {[llength $decaps] == 0} {
  fail "no sg13g2_decap_* cells in $::env(ODB)\
    ([format %.0f $fill_area] um2 of fill cells, [format %.0f $cell_area] um2 of other cells)"
}
if {[llength $lanes] == 0} {
  fail "no lane cells (g_lane\[N\].u_norm_lane) in $::env(ODB)"
}
if {[llength $clock_drivers] == 0} {
  fail "no instance drives a net of signal type CLOCK in $::env(ODB)"
}

# ROWS
set row_area 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_area [expr {$row_area + [$row getSiteCount] * [$site getWidth] * [$site getHeight] / $dbu / $dbu}]
}

# CLOCK DRIVERS BY BIN
array set driver_bins {}
array set driver_masters {}
foreach driver $clock_drivers {
  lassign $driver x y master_name
  lappend driver_bins([bin $x $y]) [list $x $y]
  incr driver_masters($master_name)
}

# LANE REGION
# Bins in which lane cells hold at least half of the cell area, clipped to
# the core
set lane_bins {}
set lane_region_area 0.0
foreach key [array names bin_lane_cells] {
  if {$bin_lane_cells($key) < 0.5 * $bin_cells($key)} continue
  lappend lane_bins $key
  set lane_bin($key) 1
  lassign $key i j
  set x0 [expr {$core_x0 + $i * $reach}]
  set y0 [expr {$core_y0 + $j * $reach}]
  set lane_region_area [expr {$lane_region_area + \
    (min($x0 + $reach, $core_x1) - $x0) * (min($y0 + $reach, $core_y1) - $y0)}]
}

# DECAP BY PLACE
set total 0.0
set near_clock(count) 0
set near_clock(femto) 0.0
set in_lanes(count) 0
set in_lanes(femto) 0.0
foreach where {south-west south-east north-west north-east} {
  set quarter_decap($where) 0
  set quarter_femto($where) 0.0
}
foreach decap $decaps {
  lassign $decap x y femto
  set total [expr {$total + $femto}]
  set where [quarter $x $y]
  incr quarter_decap($where)
  set quarter_femto($where) [expr {$quarter_femto($where) + $femto}]

  lassign [bin $x $y] i j
  if {[info exists lane_bin([list $i $j])]} {
    incr in_lanes(count)
    set in_lanes(femto) [expr {$in_lanes(femto) + $femto}]
  }

  set near 0
  foreach di {-1 0 1} {
    foreach dj {-1 0 1} {
      set key [list [expr {$i + $di}] [expr {$j + $dj}]]
      if {![info exists driver_bins($key)]} continue
      foreach point $driver_bins($key) {
        lassign $point px py
        if {hypot($x - $px, $y - $py) <= $reach} {
          set near 1
          break
        }
      }
      if {$near} break
    }
    if {$near} break
  }
  if {$near} {
    incr near_clock(count)
    set near_clock(femto) [expr {$near_clock(femto) + $femto}]
  }
}

# REPORT
set decap_total_area 0.0
foreach master_name [array names decap_area] {
  set decap_total_area [expr {$decap_total_area + $decap_area($master_name)}]
}
set free_area [expr {$core_area - $macro_area - $cell_area - $spare_area - $decap_total_area}]
set free_row_area [expr {$row_area - $cell_area - $spare_area - $decap_total_area}]
set lane_names {}
foreach lane [lsort -integer $lanes] {
  lappend lane_names "g_lane\[$lane\]"
}

set lines {}
lappend lines "Decap in $::env(ODB)"
lappend lines "Capacitance per cell at the typical corner ($typical_supply V, $typical_temperature C) from $::env(CAPACITANCE)"
lappend lines ""
lappend lines [format "%-18s %8s %12s %16s" Cell Count "Area (um2)" "Capacitance (pF)"]
foreach master_name [lsort [array names decap_count]] {
  lappend lines [format "%-18s %8d %12.1f %16.2f" $master_name $decap_count($master_name) $decap_area($master_name) \
    [expr {$decap_count($master_name) * $capacitance($master_name) / 1000}]]
}
lappend lines [format "%-18s %8d %12.1f %16.2f" total [llength $decaps] $decap_total_area [expr {$total / 1000}]]
lappend lines ""
lappend lines [format "%-52s %12s" Area um2]
lappend lines [format "%-52s %12.1f" "core" $core_area]
lappend lines [format "%-52s %12.1f" "macros" $macro_area]
lappend lines [format "%-52s %12.1f" "cells other than spares, decap and fill" $cell_area]
lappend lines [format "%-52s %12.1f" "spare cells and their ties ($spare_count, spare_*)" $spare_area]
lappend lines [format "%-52s %12.1f" "decap" $decap_total_area]
lappend lines [format "%-52s %12.1f" "fill" $fill_area]
lappend lines [format "%-52s %12.1f" "free core (core - macros - cells - spares - decap)" $free_area]
lappend lines [format "%-52s %12.1f" "rows" $row_area]
lappend lines [format "%-52s %12.1f" "free in rows (rows - cells - spares - decap)" $free_row_area]
lappend lines ""
set masters {}
foreach master_name [lsort [array names driver_masters]] {
  lappend masters "$master_name $driver_masters($master_name)"
}
lappend lines "Clock tree: [llength $clock_drivers] instances drive nets of signal type CLOCK ([join $masters {, }])."
lappend lines [format "Within %.0f um of one of them: %d decap cells, %.2f pF (%.1f%%)." $reach $near_clock(count) \
  [expr {$near_clock(femto) / 1000}] [expr {100 * $near_clock(femto) / $total}]]
lappend lines ""
lappend lines "Lanes: [join $lane_names {, }], cells named g_lane\[N\].u_norm_lane. The region is the [llength $lane_bins]\
  bins of [format %.0f $reach] um in which lane cells hold at least half of the cell area, [format %.0f $lane_region_area] um2."
lappend lines [format "Within the lane region: %d decap cells, %.2f pF (%.1f%%)." $in_lanes(count) \
  [expr {$in_lanes(femto) / 1000}] [expr {100 * $in_lanes(femto) / $total}]]
lappend lines ""
lappend lines [format "%-12s %16s %8s %17s %7s" Quarter "Cell area (um2)" Decap "Capacitance (pF)" Share]
foreach where {north-west north-east south-west south-east} {
  set cells_here [expr {[info exists quarter_cells($where)] ? $quarter_cells($where) : 0.0}]
  lappend lines [format "%-12s %16.1f %8d %17.2f %6.1f%%" $where $cells_here $quarter_decap($where) \
    [expr {$quarter_femto($where) / 1000}] [expr {100 * $quarter_femto($where) / $total}]]
}

file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
