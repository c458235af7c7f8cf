proc fail {message} {
  puts stderr "power_sources: $message"
  exit 1
}

foreach variable {ODB CHIP_STRAP_PITCH CHIP_STRAP_OFFSET} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
if {![file readable $::env(ODB)]} {
  fail "$::env(ODB) does not exist"
}
set pitch $::env(CHIP_STRAP_PITCH)
set offset $::env(CHIP_STRAP_OFFSET)
if {![string is double -strict $pitch] || $pitch <= 0 || ![string is double -strict $offset]} {
  fail "CHIP_STRAP_PITCH ($pitch) and CHIP_STRAP_OFFSET ($offset) must be numbers in um, the pitch above 0"
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# CHIP STRAPS
# VDD straps every pitch from the south edge of the die, and VSS half a pitch
# above each VDD strap. Positions are kept in database units.
set first(VDD) $offset
set first(VSS) [expr {$offset + $pitch / 2.0}]
foreach net {VDD VSS} {
  set chip_straps($net) {}
  for {set j 0} {1} {incr j} {
    set y [expr {[$die yMin] + round(($first($net) + $j * $pitch) * $dbu)}]
    if {$y > [$die yMax]} break
    lappend chip_straps($net) $y
  }
}

# CROSSINGS WITH THE BLOCK STRAPS
# The x of a point is held doubled, so that a strap centre on a half unit
# stays an integer.
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} {
    fail "no net $net in $::env(ODB)"
  }
  set straps 0
  set points {}
  foreach swire [$db_net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box getDY] <= [$box getDX]} continue
      incr straps
      set x [expr {[$box xMin] + [$box xMax]}]
      foreach y $chip_straps($net) {
        if {$y >= [$box yMin] && $y <= [$box yMax]} {
          lappend points [list $y $x]
        }
      }
    }
  }
  if {$straps == 0} {
    fail "net $net has no TopMetal1 strap in $::env(ODB)"
  }
  if {[llength $points] == 0} {
    fail "net $net gets no feed point: none of its $straps TopMetal1 straps crosses a chip strap\
      (pitch $pitch um, first $net strap at y = [format %.2f $first($net)] um)"
  }
  set feeds($net) [lsort -integer -index 0 [lsort -integer -index 1 [lsort -unique $points]]]
}

# TOML LINES
# One group of lines per chip strap, nine points a line
set text ""
foreach net {VDD VSS} {
  set lines {}
  set row {}
  set row_y [lindex $feeds($net) 0 0]
  foreach point $feeds($net) {
    lassign $point y x
    if {$y != $row_y || [llength $row] == 9} {
      lappend lines "  [join $row {, }]"
      set row {}
      set row_y $y
    }
    lappend row [format {["TopMetal1", %.2f, %.2f]} [expr {$x / 2.0 / $dbu}] [expr {$y / double($dbu)}]]
  }
  lappend lines "  [join $row {, }]"
  append text "sources.$net = \[\n[join $lines ",\n"]\n\]\n"
  puts stderr "power_sources: $net [llength $feeds($net)] feed points on [llength $chip_straps($net)] chip straps"
}

if {[info exists ::env(OUT)] && $::env(OUT) ne ""} {
  set file [open $::env(OUT) w]
  puts -nonewline $file $text
  close $file
} else {
  puts -nonewline $text
}
