# TIMING REPAIR WITHOUT BUFFER CHAINS
# repair_timing strings long chains of single-load rebuffer cells on side
# paths of the lane vectoring adders (26 in a row on r06 after the tree, 3 ns
# of pure delay) and then fails on the path it lengthened. After the full
# repair, every chain of MIN_CHAIN or more such cells is removed and setup is
# repaired again by sizing and pin swaps only, then hold.
proc ::repair_buffer_chains {name_pattern min_chain} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match $name_pattern [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && [string match $name_pattern [[$driver getInst] getName]]
        && [llength [$input getITerms]] == 2} continue

    set chain [list $inst]
    set current $inst
    while {1} {
      set output [[$current findITerm X] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] != 2 || [llength [$output getBTerms]] != 0} break
      set next NULL
      foreach pin [$output getITerms] {
        if {[$pin getInst] ne $current} {
          set next [$pin getInst]
        }
      }
      if {![string match $name_pattern [$next getName]]} break
      lappend chain $next
      set current $next
    }
    if {[llength $chain] >= $min_chain} {
      lappend chained {*}$chain
    }
  }
  return $chained
}

# At global route, the routes of nets that a removal joins break the
# parasitics update (GRT-0267), so the caller can name an estimate to switch
# to for the removal, and a script that restores its own estimate after it.
proc ::repair_timing_without_chains {{estimate ""} {restore ""}} {
  repair_timing_helper
  set chained [::repair_buffer_chains *rebuffer* $::env(MIN_BUFFER_CHAIN)]
  puts "Repair buffers in chains of $::env(MIN_BUFFER_CHAIN) or more: [llength $chained]"
  set cells {}
  foreach inst $chained {
    lappend cells {*}[get_cells -quiet [$inst getName]]
  }
  # remove_buffers with no instance strips every buffer, the tree included.
  if {[llength $cells] != [llength $chained]} {
    error "only [llength $cells] of [llength $chained] chained buffers found by name"
  }
  if {[llength $cells] > 0} {
    if {$estimate ne ""} {
      estimate_parasitics $estimate
    }
    remove_buffers {*}$cells
    if {$restore ne ""} {
      uplevel #0 $restore
    }
    repair_timing_helper -setup -skip_buffering
    repair_timing_helper -hold
  }
}
