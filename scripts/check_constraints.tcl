# Reads one mode's SDC on the placed design and fails on an object that
# matches nothing or an endpoint that no constraint reaches.
set design $::env(PLACED_ODB)
set sdc $::env(SDC)
set ::env(CONSTRAINTS_DIR) [file normalize [file dirname [info script]]/../constraints]

read_db $design
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

set failures 0

# OBJECTS THAT MATCH NOTHING
utl::teeStringBegin
if {[catch {read_sdc $sdc} error]} {
  puts "FAIL [file tail $sdc]: read_sdc stopped: $error"
  incr failures
}
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {WARNING STA|ERROR} $line]} {
    puts "FAIL [file tail $sdc]: $line"
    incr failures
  }
}

# UNCONSTRAINED ENDPOINTS
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set report [utl::teeStringEnd]

# Each warning with the pins that the verbose report lists below it. Spare
# flops have their clocks tied and are counted apart; any other pin fails.
set warnings {}
foreach line [split $report "\n"] {
  if {[string match Warning:* $line]} {
    lappend warnings [list $line {}]
  } elseif {[llength $warnings] > 0 && [string trim $line] ne ""} {
    lset warnings end 1 [concat [lindex $warnings end 1] [list [string trim $line]]]
  }
}
foreach warning $warnings {
  lassign $warning line pins
  set others [lsearch -all -inline -not -glob $pins spare_*]
  if {[string match "*unclocked register/latch pins*" $line] && [llength $pins] > 0 && [llength $others] == 0} {
    puts "note [file tail $sdc]: [llength $pins] unclocked register pins, all of spare flops, whose clocks are tied"
    continue
  }
  puts "FAIL [file tail $sdc]: $line"
  incr failures
}

if {$failures} {
  puts "check_constraints: [file tail $sdc] FAILED with $failures findings"
  exit 1
}
puts "check_constraints: [file tail $sdc] passed"
