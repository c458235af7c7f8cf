# LIBERTY
# Cells as the flow and sign-off time them, and the kit's SRAM views.
set view_conditions {
  slow {cells sg13g2_stdcell_slow_1p08V_125C memories slow_1p08V_125C parasitics slow_1p08V_125C}
  typ {cells sg13g2_stdcell_typ_1p20V_25C memories typ_1p20V_25C parasitics typ_1p20V_25C}
  fast {cells sg13g2_stdcell_fast_1p32V_m40C memories fast_1p32V_m55C parasitics fast_1p32V_m40C}
}

proc read_view_liberty {corner memories} {
  set conditions [dict get $::view_conditions $corner]
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[dict get $conditions cells].lib
  foreach memory $memories {
    read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_[dict get $conditions memories].lib
  }
}

# DATABASE AND PARASITICS
proc read_view_design {odb parasitics corners} {
  read_db $odb
  set memories {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} { lappend memories [$master getName] }
    }
  }
  define_corners {*}$corners
  foreach corner $corners { read_view_liberty $corner $memories }

  # The tree builder escapes the slashes in names taken from a kept module,
  # and sign-off renames them plain before it extracts. The same renaming here,
  # in this session only, lets its SPEF annotate them and the netlist match it.
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
  }

  # Sign-off's SPEF names nets with a divider of its own (|), which the reader
  # must be given. Its *C_UNIT line carries the corner's capacitance scale, and
  # the reader applies it.
  foreach corner $corners {
    set spef $parasitics/[dict get $::view_conditions $corner parasitics].spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }

  # Drivers without a load have no parasitics, so only loaded nets count.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated {}
  foreach line [split [sta::redirect_string_end] \n] {
    dict set unannotated [string map {\\ {}} [string trim $line]] 1
  }
  foreach net [$block getNets] {
    set pins [concat [$net getITerms] [$net getBTerms]]
    if {[llength $pins] < 2 || [$net getSigType] in {POWER GROUND}} continue
    foreach pin $pins {
      if {[dict exists $unannotated [string map {\\ {}} [$pin getName]]]} {
        error "net [$net getName] has no parasitics in $parasitics"
      }
    }
  }
}

# ENDPOINTS
# Each endpoint with its check, so that two sessions can be compared.
proc write_endpoints {file} {
  set lines {}
  foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
      lappend lines "[$end check_role] [string map {\\ {}} [get_full_name [$end pin]]]"
    }
  }
  set out [open $file w]
  puts $out [join [lsort -unique $lines] \n]
  close $out
}

# HEADER
# A view is written to a scratch file first and then behind its header line.
proc add_header {scratch file header} {
  set raw [open $scratch]
  set out [open $file w]
  puts $out $header
  puts -nonewline $out [read $raw]
  close $raw
  close $out
  file delete $scratch
}

# Lines of a check_setup report that stop the views. Spare flops have their
# clocks tied, so a warning that lists only their clock pins is left out.
proc setup_problems {report} {
  set kept {}
  set pins {}
  set warning ""
  foreach line [concat [split $report "\n"] {{}}] {
    if {[string match Warning:* $line] || [string trim $line] eq ""} {
      if {$warning ne ""} {
        set others [lsearch -all -inline -not -glob $pins spare_*]
        if {![string match "*unclocked register/latch pins*" $warning] || [llength $pins] == 0 || [llength $others] > 0} {
          lappend kept $warning {*}$pins
        }
      }
      set warning [expr {[string match Warning:* $line] ? $line : ""}]
      set pins {}
    } elseif {$warning ne ""} {
      lappend pins [string trim $line]
    } else {
      lappend kept $line
    }
  }
  return $kept
}
