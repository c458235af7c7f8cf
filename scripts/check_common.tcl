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
# Extracted parasitics when a SPEF is given, else estimates from placement.
# Sign-off scales each corner's capacitance through the C_UNIT header, which
# read_spef applies, so the unit is shown. A driver that the SPEF covers only
# in part means an extraction of another database.
proc read_parasitics {} {
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    set spef $::env(CHECK_SPEF)
    if {![file readable $spef]} {
      item 0 "parasitics: $spef does not exist (make final-parasitics)"
      finish_items
    }
    set file [open $spef]
    set unit "not given"
    while {[gets $file line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
      regexp {^\*C_UNIT\s+(.+?)\s*$} $line -> unit
    }
    close $file
    read_spef $spef
    note "parasitics from $spef, capacitance unit $unit"

    utl::teeStringBegin
    report_parasitic_annotation
    set annotation [utl::teeStringEnd]
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
      error "no annotation count from report_parasitic_annotation"
    }
    item [expr {$partial == 0}] "parasitics: $partial drivers partially annotated by [file tail $spef] (0)"
  } else {
    # Clock nets get estimates only once clocks are propagated.
    if {[llength [get_cells -quiet clkbuf_*]] > 0} {
      set_propagated_clock [all_clocks]
    }
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    note "parasitics estimated from placement at the platform's RC, which puts clock insertion about 0.3 ns above the extraction (runs/r09_correlation.rst)"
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
