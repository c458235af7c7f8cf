# Holds the placed design and the flow's settings to the floorplan and scan
# targets. Utilization is judged on the floorplan after scan replacement.
set root [file normalize [file dirname [info script]]/..]
source $root/flow/design_query.tcl

set failures 0

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Strict overlap of two rectangles given as corner lists
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc verdict {ok message} {
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

# FLOW SETTINGS
set config [dict create]
set file [open [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "$root/flow/config.mk"}]]
foreach line [split [read $file] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set config $name $value
  }
}
close $file

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
verdict [expr {[dict get $config MAX_ROUTING_LAYER] eq "Metal5"}] \
  "top signal layer [dict get $config MAX_ROUTING_LAYER] (Metal5)"
verdict [expr {[dict get $config MIN_ROUTING_LAYER] in $signal_layers}] \
  "bottom signal layer [dict get $config MIN_ROUTING_LAYER] (Metal1 to Metal5)"
verdict [expr {[dict get $config SCAN_CHAINS] == 4}] "scan chains set to [dict get $config SCAN_CHAINS] (4)"
set halo [dict get $config MACRO_HALO]

# UTILIZATION AT THE FLOORPLAN
# Standard cells without taps and fill, and SRAMs, over the core.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_ODB)
set block [[$floorplan getChip] getBlock]
set area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} continue
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
verdict [expr {$scan_flops > 0 && abs($utilization - 54.0) <= 1.0}] \
  [format "utilization %.2f%% after scan replacement of %d flops (54 +- 1)" $utilization $scan_flops]
set needed [expr {$area / 0.54 / [$block getDbUnitsPerMicron] ** 2}]
puts [format "      a core of %.0f x %.0f um would give 54%%" [expr {sqrt(2.0 * $needed)}] [expr {sqrt($needed / 2.0)}]]
odb::dbDatabase_destroy $floorplan

# PLACED DESIGN
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {[$die dx] / double([$die dy])}]
verdict [expr {abs($aspect - 2.0) <= 0.1}] \
  [format "outline %.2f x %.2f um, %.2f to 1 (about 2)" [microns [$die dx]] [microns [$die dy]] $aspect]

# MACROS
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == 8}] "[llength $macros] SRAMs (8)"
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  set legal [expr {[$inst getPlacementStatus] in {FIRM LOCKED}
    && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]
    && $x % $grid == 0 && $y % $grid == 0}]
  foreach other $macros {
    if {$other ne $inst && [overlap [corners $box] [corners [$other getBBox]]]} {
      set legal 0
    }
  }
  verdict $legal "[plain_name $inst] fixed, inside the core, on grid, overlapping no SRAM"
  verdict [expr {[$inst getOrient] in {R0 MX}}] "[plain_name $inst] orientation [$inst getOrient] (R0 or MX)"
}

# Rows, columns and the accumulator pair
set columns {
  {g_bank\[2\]\.u_sample_bank} {g_bank\[0\]\.u_sample_bank}
  {g_bank\[3\]\.u_sample_bank} {g_bank\[1\]\.u_sample_bank}
  {g_delay\[0\]\.u_delay_ram}  {g_delay\[1\]\.u_delay_ram}
}
set previous ""
foreach {north south} $columns {
  set top [sram_instance $north]
  set bottom [sram_instance $south]
  verdict [expr {[$top getOrient] eq "R0" && [[$top getBBox] yMax] == [$core yMax]}] \
    "[plain_name $top] on the north edge, R0, pins facing south"
  verdict [expr {[$bottom getOrient] eq "MX" && [[$bottom getBBox] yMin] == [$core yMin]}] \
    "[plain_name $bottom] on the south edge, MX, pins facing north"
  verdict [expr {[[$top getBBox] xMin] == [[$bottom getBBox] xMin]}] "[plain_name $top] and [plain_name $bottom] in one column"
  if {$previous eq ""} {
    verdict [expr {[microns [expr {[[$top getBBox] xMin] - [$core xMin]}]] < 1.0}] "[plain_name $top] at the west edge"
  } else {
    set gap [microns [expr {[[$top getBBox] xMin] - [[$previous getBBox] xMax]}]]
    verdict [expr {abs($gap - 40.0) <= 1.0}] [format "%.2f um between [plain_name $previous] and [plain_name $top] (40)" $gap]
  }
  set previous $top
}
set coherent [sram_instance {u_acc_coherent}]
set phase [sram_instance {u_acc_phase}]
set channel [microns [expr {[[$coherent getBBox] yMin] - [[$phase getBBox] yMax]}]]
verdict [expr {[$coherent getOrient] eq "R0" && [$phase getOrient] eq "MX"}] "u_acc_coherent R0 above u_acc_phase MX, pins facing"
verdict [expr {abs($channel - 160.0) <= 10.0}] [format "accumulator channel %.2f um (about 160)" $channel]
verdict [expr {[[$coherent getBBox] xMin] == [[$phase getBBox] xMin]
  && [[$coherent getBBox] xMin] > [[[sram_instance {g_delay\[0\]\.u_delay_ram}] getBBox] xMin]}] \
  "accumulator pair at the east end of the middle band"

# KEEP-OUTS
# No row within the halo of an SRAM, and the channels between row neighbours
# blocked for cells. Cells are judged too once they are legalised on rows.
set margin [ord::microns_to_dbu $halo]
set row_heights [dict create]
foreach row [$block getRows] {
  dict set row_heights [lindex [$row getOrigin] 1] 1
}
set legalised 1
foreach cell [$block getInsts] {
  if {![[$cell getMaster] isBlock] && ![dict exists $row_heights [[$cell getBBox] yMin]]} {
    set legalised 0
    break
  }
}
if {!$legalised} {
  puts "note  cells are not legalised yet, so only rows are judged against the keep-outs"
}
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  set intruders 0
  foreach row [$block getRows] {
    if {[overlap [corners [$row getBBox]] $keepout]} {
      incr intruders
    }
  }
  foreach cell [expr {$legalised ? [$block getInsts] : {}}] {
    if {![[$cell getMaster] isBlock] && [overlap [corners [$cell getBBox]] $keepout]} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] "[plain_name $inst] keep-out of $halo um holds $intruders rows or cells (0)"
}
foreach {first second} {0 1 1 2} {
  foreach side {0 1} {
    set left [sram_instance [lindex $columns [expr {2 * $first + $side}]]]
    set right [sram_instance [lindex $columns [expr {2 * $second + $side}]]]
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] <= [[$left getBBox] xMax] && [$box xMax] >= [[$right getBBox] xMin]
          && [$box yMin] <= [[$left getBBox] yMin] && [$box yMax] >= [[$left getBBox] yMax]} {
        set covered 1
      }
    }
    verdict $covered "channel between [plain_name $left] and [plain_name $right] blocked"
  }
}

# PINS
proc side_of {bterm die} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
set sides {
  west  {s_axis_* clk_core rst_core_n}
  east  {m_axis_*}
  north {ahb_* irq scan_* test_mode clk_fabric rst_fabric_n}
}
set register_bus_left [[[sram_instance {g_delay\[0\]\.u_delay_ram}] getBBox] xMax]
set misplaced {}
set off_layer {}
set south 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          lappend off_layer $name
        }
      }
    }
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set side [side_of $bterm $die]
  if {$side eq "south"} {
    incr south
  }
  foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
    if {[[$box getTechLayer] getName] ni $signal_layers} {
      lappend off_layer $name
    }
  }
  set expected ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {$side ne $expected} {
    lappend misplaced "$name on $side ($expected)"
  } elseif {$side eq "north" && [[[lindex [$bterm getBPins] 0] getBBox] xMin] < $register_bus_left} {
    lappend misplaced "$name west of u_delay_ram\[0\]"
  }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}])"
verdict [expr {$south == 0}] "$south pins on the south edge (0)"
verdict [expr {[llength $off_layer] == 0}] \
  "signal pins on Metal1 to Metal5, supply pins on TopMetal1 ([llength $off_layer] off layer)"

# POWER GRID
set top_metal2 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
verdict [expr {$top_metal2 == 0}] "$top_metal2 supply shapes on TopMetal2 (0)"
set open_supplies {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [$pin getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supplies "[plain_name $inst]/[[$pin getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $open_supplies] == 0}] \
  "supply pins on their nets ([llength $open_supplies] open[expr {[llength $open_supplies] ? ": [lrange $open_supplies 0 4]" : ""}])"
foreach net {VDD VSS} {
  verdict [expr {![catch {check_power_grid -net $net -floorplanning} message]}] "grid of $net connected $message"
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through scan data pins to its
# scan_out port, through any buffers that repair added on the way.
proc next_in_chain {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set name [[$pin getMTerm] getName]
    if {$name eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[$inst findITerm SCD] eq "NULL" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[next_in_chain [$output getNet]]
      }
    }
  }
  return $found
}

# Spare flops are scan flops with their pins tied, so they are counted apart
# and must be on no chain.
set pairs [synchroniser_pairs]
set all_scan 0
set spare_flops 0
set unswapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst findITerm SCD] ne "NULL"} {
    if {[string match spare_* [plain_name $inst]]} {
      incr spare_flops
    } else {
      incr all_scan
    }
  } elseif {[regexp {^sg13g2_df} $master]} {
    incr unswapped
  }
}
verdict [expr {$unswapped == 0}] "$unswapped flops left without scan"

set chained 0
set chained_spares {}
set expected_clock {clk_core clk_core clk_core clk_fabric}
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  set fault ""
  while {$fault eq ""} {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      set fault "[llength $next] successors after [expr {$last eq "" ? "scan_in" : [plain_name $last]}]"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        set fault "ends on $item"
      }
      break
    }
    incr length
    if {[string match spare_* [plain_name $item]]} {
      lappend chained_spares [plain_name $item]
    }
    set clock [clock_port [$item findITerm CLK]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set last $item
    set net [[$item findITerm Q] getNet]
    if {$net eq "NULL"} {
      set fault "[plain_name $item] has no output"
    }
  }
  incr chained $length
  verdict [expr {$fault eq "" && $length > 0}] "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\] $fault"
  verdict [expr {$clocks eq [list [lindex $expected_clock $chain]]}] "chain $chain clocked by $clocks ([lindex $expected_clock $chain])"
  verdict [expr {$last ne "" && ![dict exists $pairs $last]}] \
    "chain $chain does not end on a synchroniser's first stage"
}
set chained [expr {$chained - [llength $chained_spares]}]
verdict [expr {$chained == $all_scan}] "$chained of $all_scan scan flops in the chains"
verdict [expr {[llength $chained_spares] == 0}] "$spare_flops spare flops (spare_*) counted apart,\
  [llength $chained_spares] of them in a chain (0)[expr {[llength $chained_spares] ? ": [join [lrange $chained_spares 0 2] {, }]" : ""}]"
set loose 0
dict for {first second} $pairs {
  foreach load [[[$first findITerm Q] getNet] getITerms] {
    if {[$load isInputSignal] && [$load getInst] ne $second} {
      incr loose
    }
  }
}
verdict [expr {$loose == 0}] "[dict size $pairs] synchroniser first stages drive only their second stage ($loose other loads)"

if {$failures} {
  puts "check_floorplan: FAILED with $failures findings"
  exit 1
}
puts "check_floorplan: passed"
