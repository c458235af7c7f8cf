set root [file normalize [file dirname [info script]]/..]
source $root/scripts/check_common.tcl

set corner $::env(CHECK_CORNER)
set allowance $::env(CHECK_SLEW_LIMIT)

if {![file exists $::env(CHECK_ODB)]} {
  item 0 "$corner: $::env(CHECK_ODB) does not exist"
  finish_items
}
read_db $::env(CHECK_ODB)
if {[llength $::env(CHECK_LIBS)] == 0} {
  error "no Liberty files given for the $corner corner"
}
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_sdc [required_file CHECK_SDC]

# Wire capacitance comes from an extraction only, since the limits are set
# for routed nets.
if {![info exists ::env(CHECK_SPEF)] || $::env(CHECK_SPEF) eq ""} {
  item 0 "$corner: no extraction given for [file tail $::env(CHECK_ODB)] (make final-parasitics)"
  finish_items
}
read_parasitics
if {[llength [get_cells -quiet clkbuf_*]] == 0} {
  item 0 "[file tail $::env(CHECK_ODB)] holds no clock tree"
  finish_items
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set scene [sta::cmd_scene]
set block [ord::get_db_block]
set micron [$block getDefUnits]

# TREE WALK
# Each net is listed with its level below the port, whose own net is level 0.
# Buffers, inverters and delay cells pass the clock on, and so does a clock
# gate from CLK to GCLK. Every other input pin is a sink. Antenna diodes are
# counted in the pin load but not as sinks.
proc passes_clock {pin} {
  set inst [$pin getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return ""
  }
  set cell [sta::find_liberty_cell [$master getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    error "no Liberty cell for [$master getName] ([$inst getName])"
  }
  if {[$cell is_buffer] || [$cell is_inverter]} {
    set output ""
    foreach item [$inst getITerms] {
      if {[$item isOutputSignal]} {
        set output $item
      }
    }
  } elseif {[$inst findITerm GCLK] ne "NULL" && [[$pin getMTerm] getName] eq "CLK"} {
    set output [$inst findITerm GCLK]
  } else {
    return ""
  }
  if {$output eq "" || [$output getNet] eq "NULL"} {
    return ""
  }
  return [$output getNet]
}

proc is_diode {pin} {
  string match sg13g2_antenna* [[[$pin getInst] getMaster] getName]
}

proc sta_pin {pin} {
  sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]
}

# Routed length by layer in um, from the segments of the net's wire
proc layer_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set previous [$path cget -point]
    while {[$paths getNextShape $shape]} {
      set point [$shape cget -point]
      if {![[$shape cget -shape] isVia]} {
        set step [expr {abs([$point getX] - [$previous getX]) + abs([$point getY] - [$previous getY])}]
        dict incr lengths [[$shape cget -layer] getName] $step
      }
      set previous $point
    }
  }
  dict for {layer length} $lengths {
    dict set lengths $layer [expr {double($length) / $::micron}]
  }
  return $lengths
}

set rows {}
foreach clock {clk_core clk_fabric} {
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] != 1} {
    item 0 "$corner $clock: [llength $sources] source ports"
    continue
  }
  set port [$block findBTerm [get_full_name [lindex $sources 0]]]
  set queue [list [list [$port getNet] 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net level
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1

    set driver [$net getFirstOutput]
    set points {}
    if {$driver eq "NULL"} {
      set driver_cell port
      set box [[lindex [$port getBPins] 0] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      set driver_cell [[[$driver getInst] getMaster] getName]
      lappend points [lrange [$driver getAvgXY] 1 2]
    }

    set sinks 0
    set endpoints 0
    set worst_slew 0.0
    set worst_pin ""
    set endpoint_slew 0.0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal] || [is_diode $pin]} continue
      incr sinks
      lappend points [lrange [$pin getAvgXY] 1 2]
      set slew [get_property [sta_pin $pin] slew_max]
      if {$slew eq "" || $slew eq "INF"} {
        error "no slew at [[$pin getInst] getName]/[[$pin getMTerm] getName]"
      }
      if {$slew * 1e3 > $worst_slew} {
        set worst_slew [expr {$slew * 1e3}]
        set worst_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]
      }
      set next [passes_clock $pin]
      if {$next ne ""} {
        lappend queue [list $next [expr {$level + 1}]]
      } else {
        incr endpoints
        set endpoint_slew [expr {max($endpoint_slew, $slew * 1e3)}]
      }
    }
    if {$sinks == 0} continue

    set sta_net [sta::find_net [$net getName]]
    set wire [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
    set pins [expr {[$sta_net pin_capacitance $scene max] * 1e15}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set half_perimeter [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron}]
    set lengths [layer_lengths $net]
    set routed [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    lappend rows [list $clock $level [$net getName] $driver_cell $sinks $endpoints $wire $pins $worst_slew $worst_pin $endpoint_slew \
      $half_perimeter $routed $lengths]
  }
}
if {[llength $rows] == 0} {
  item 0 "$corner: no clock nets found"
  finish_items
}

# NETS
set table [open [file join $::env(CHECK_DIR) clock_nets.tsv] w]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
puts $table [join [concat {clock level net driver sinks endpoints wire_fF pin_fF total_fF slew_ps allowance_ps worst_pin endpoint_slew_ps \
  half_perimeter_um routed_um} [lmap layer $layers {string cat $layer _um}]] \t]
foreach row [lsort -index 2 [lsort -integer -index 1 [lsort -index 0 $rows]]] {
  lassign $row clock level net driver sinks endpoints wire pins slew pin endpoint_slew half_perimeter routed lengths
  set total [expr {$wire + $pins}]
  set by_layer [lmap layer $layers {format %.1f [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]}]
  puts $table [join [concat [list $clock $level $net $driver $sinks $endpoints [format %.2f $wire] [format %.2f $pins] \
    [format %.2f $total] [format %.1f $slew] $allowance $pin [format %.1f $endpoint_slew] [format %.1f $half_perimeter] [format %.1f $routed]] $by_layer] \t]
  # Clock pins are held to the limit. A net that drives only buffers and
  # gates is listed against it, since its own slew reaches no register.
  set line [format "%s %s level %d %s (%s, %d sinks): wire %.1f fF, pins %.1f fF, total %.1f fF, slew %.1f ps" \
    $corner $clock $level $net $driver $sinks $wire $pins $total $slew]
  if {$endpoints > 0} {
    item [expr {$endpoint_slew <= $allowance}] [format "%s, at clock pins %.1f ps (%s)" $line $endpoint_slew $allowance]
  } elseif {$slew > $allowance} {
    note [format "%s (%s), above the limit, no clock pin" $line $allowance]
  }
}
close $table

# LEVELS
foreach row $rows {
  lassign $row clock level net driver sinks endpoints wire pins slew
  set key [list $clock $level]
  dict lappend level_slews $key $slew
  dict lappend level_wires $key $wire
  if {$slew > $allowance} {
    dict incr level_misses $key
  } else {
    dict incr level_misses $key 0
  }
}
foreach key [lsort -index 1 -integer [lsort -index 0 [dict keys $level_slews]]] {
  lassign $key clock level
  set wires [dict get $level_wires $key]
  note [format "%s %s level %d: %d nets, worst slew %.1f ps, mean wire %.1f fF, %d above %s ps" \
    $corner $clock $level [llength $wires] [tcl::mathfunc::max {*}[dict get $level_slews $key]] \
    [expr {[tcl::mathop::+ {*}$wires] / [llength $wires]}] [dict get $level_misses $key] $allowance]
}
note "nets listed in [file join $::env(CHECK_DIR) clock_nets.tsv]"

finish_items
