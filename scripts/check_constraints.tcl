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
foreach line [split $report "\n"] {
  if {[string match Warning:* $line]} {
    puts "FAIL [file tail $sdc]: $line"
    incr failures
  }
}

if {$failures} {
  puts "check_constraints: [file tail $sdc] FAILED with $failures findings"
  exit 1
}
puts "check_constraints: [file tail $sdc] passed"
