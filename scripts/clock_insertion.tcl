# Clock insertion report for the integration notes, one corner a session.
# Usage: CORNER=slow|typ|fast ODB=... PARASITICS=... VIEWS=... REPORT=...
#        openroad -no_init -exit scripts/clock_insertion.tcl
#
# Reads the final database with sign-off's extraction of this corner and the
# shipped SDC of mode func (make views). Prints, for each clock, the rise
# arrival at the registers' clock pins (minimum, mean, maximum) and at the
# SRAM clock pins, with the derates taken off (midway between early and
# late), first with no driver at the clock ports, as the Liberty models count
# it, then with the SDC's driving cell, as sign-off counts it. Also prints the
# worst hold slack with the derates and no clock driver. Appends to REPORT.
source [file join [file dirname [file normalize [info script]]] views_design.tcl]

set corner $::env(CORNER)
set odb [string map [list [pwd]/ {}] $::env(ODB)]
set sdc $::env(VIEWS)/howrah_pci_func.sdc
if {![file readable $sdc]} {
  error "$sdc does not exist (make views)"
}
read_view_design $odb $::env(PARASITICS) $corner

# The clock ports' driving cell is kept aside and put back later.
set clock_drivers {}
rename set_driving_cell set_port_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] in $clock_ports} {
      lappend ::clock_drivers [list [lrange $args 0 end-1] $port]
    } else {
      lappend ports $port
    }
  }
  if {[llength $ports]} { set_port_driving_cell {*}[lrange $args 0 end-1] $ports }
}
read_sdc $sdc
set_propagated_clock [all_clocks]
if {![llength $clock_drivers]} {
  error "$sdc sets no driving cell on a clock port"
}

set out [open $::env(REPORT) a]
proc line {text} { puts $::out $text; puts $text }

# Register and SRAM clock pins of each clock. SRAMs are the block masters.
proc clock_pins {clock} {
  set registers {}
  set memories {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![$master isBlock]} {
      lappend registers $pin
    } elseif {[get_property $pin lib_pin_name] eq "A_CLK"} {
      # The SRAM's BIST clock is tied off and carries no clock.
      lappend memories $pin
    }
  }
  if {![llength $registers]} { error "no register clock pins on [get_name $clock]" }
  return [list $registers $memories]
}

proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { error "no clock arrival at [get_full_name $pin]" }
    lappend values [expr {[$path arrival] * 1e9}]
  }
  return $values
}

proc summary {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [format "%.3f / %.3f / %.3f ns" [tcl::mathfunc::min {*}$values] \
            [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc report_insertion {label} {
  # Arrivals are read from the graph, so the search runs first.
  sta::worst_slack_cmd max
  foreach clock [all_clocks] {
    lassign [clock_pins $clock] registers memories
    set text "$::corner [get_name $clock] $label: [llength $registers] registers\
              [summary [arrivals $registers]] (min / mean / max)"
    if {[llength $memories]} {
      set values [arrivals $memories]
      append text [format ", %d SRAM clock pins %.3f to %.3f ns" [llength $memories] \
                     [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    line $text
  }
}

line "$corner: $odb with [dict get $view_conditions $corner parasitics].spef and $sdc"
line [format "%s worst hold slack, derates on, no clock driver: %.3f ns" $corner \
        [expr {[sta::worst_slack_cmd min] * 1e9}]]
unset_timing_derate
report_insertion "no clock driver, no derate"
foreach driver $clock_drivers {
  lassign $driver options port
  set_port_driving_cell {*}$options $port
}
report_insertion "SDC clock driver, no derate"
close $out
