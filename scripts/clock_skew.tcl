set root [file normalize [file dirname [info script]]/..]
source $root/scripts/check_common.tcl

set corner $::env(CHECK_CORNER)
set skew_limit 0.300
set sram_lead {0.4 1.0}

if {![file exists $::env(CHECK_ODB)]} {
  item 0 "$corner: no database after clock tree synthesis, $::env(CHECK_ODB) does not exist"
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
read_parasitics
if {[llength [get_cells -quiet clkbuf_*]] == 0} {
  item 0 "[file tail $::env(CHECK_ODB)] holds no clock tree"
  finish_items
}
set_propagated_clock [all_clocks]

# The derates are taken off, so the figures are the tree's own delays at
# this corner. Arrivals are read from the graph, so the search runs first;
# its slack is not printed, since without the derates it is no figure of the
# block.
unset_timing_derate
sta::worst_slack_cmd max

# Rise arrival at each clock pin, in ns
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend values [expr {[$path arrival] * 1e9}]
  }
  return $values
}

proc spread {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

# REGISTERS
# Clock gates are no sinks of the tree and SRAMs are judged apart, so both
# are left out. Spare flops have their clock pin tied low, so they are on no
# clock and only counted, but a spare that an ECO put on a clock is a sink.
set clocked_spares 0
foreach cell [all_registers -clock [all_clocks] -edge_triggered -cells] {
  if {[string match spare_* [get_full_name $cell]]} {
    incr clocked_spares
  }
}
note "$corner: [llength [get_cells -quiet spare_*_flop]] spare flops (spare_*), $clocked_spares of them on a clock and judged as sinks"
foreach clock {clk_core clk_fabric} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![regexp {gcp|^RM_} [get_property [$pin instance] ref_name]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    item 0 "$clock: no registers found"
    continue
  }
  lassign [spread [arrivals $pins]] low mean high
  set mean_arrival($clock) $mean
  set skew [expr {$high - $low}]
  item [expr {$skew <= $skew_limit}] [format "%s %s: %d registers, insertion %.3f / %.3f / %.3f ns (min / mean / max), skew %.3f ns (at most %.3f)" \
    $corner $clock [llength $pins] $low $mean $high $skew $skew_limit]
}

# SRAM CLOCK PINS
# The window on the lead ahead of the registers is judged at the slow corner,
# where the read data needs the room. The fast figure is reported only.
set sram_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] -filter "lib_pin_name == A_CLK"]
if {[llength $sram_pins] != 8 || ![info exists mean_arrival(clk_core)]} {
  item 0 "$corner: [llength $sram_pins] SRAM clock pins found (8)"
  finish_items
}
set values [arrivals $sram_pins]
lassign [spread $values] low mean high
set lead_low [expr {$mean_arrival(clk_core) - $high}]
set lead_high [expr {$mean_arrival(clk_core) - $low}]
set message [format "%s SRAM A_CLK: 8 pins, insertion %.3f / %.3f / %.3f ns, %.3f to %.3f ns ahead of the clk_core registers' mean" \
  $corner $low $mean $high $lead_low $lead_high]
if {$corner eq "slow"} {
  lassign $sram_lead least most
  item [expr {$lead_low >= $least && $lead_high <= $most}] "$message ($least to $most)"
} else {
  note $message
}
foreach pin $sram_pins value $values {
  note [format "%-40s %.3f ns" [get_full_name $pin] $value]
}

finish_items
