# VERDICTS
set ::passed 0
set ::failed 0
set ::report [open [file join $::env(CHECK_DIR) report.txt] w]

proc item {ok message} {
  set line [format "%-5s %s" [expr {$ok ? "pass" : "FAIL"}] $message]
  puts $line
  puts $::report $line
  if {$ok} {
    incr ::passed
  } else {
    incr ::failed
  }
}

proc note {message} {
  puts "note  $message"
  puts $::report "note  $message"
}

# A run that judged nothing fails too.
proc finish_items {} {
  set line "$::passed passed, $::failed failed"
  puts $line
  puts $::report $line
  close $::report
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# INPUTS
proc required_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
  set path $::env($variable)
  if {![file readable $path]} {
    error "$variable: $path does not exist"
  }
  return $path
}

# PARASITICS AND CLOCKS
# Extracted parasitics when a SPEF is given, else estimates from placement
proc read_parasitics {} {
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef [required_file CHECK_SPEF]
    note "parasitics from $::env(CHECK_SPEF)"
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    note "parasitics estimated from placement"
  }
}

# Clocks are propagated once the database holds a clock tree.
proc set_clock_mode {} {
  set ::propagated [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
  if {$::propagated} {
    set_propagated_clock [all_clocks]
    note "clocks propagated through the tree"
  } else {
    note "clocks ideal, since the database holds no clock tree"
  }
}
