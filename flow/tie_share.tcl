# SHARED TIE CELLS
# Synthesis leaves one tie cell on each constant pin. Once the cells have
# their places, the pins of each polarity are grouped by TIE_SQUARE squares,
# at most TIE_FANOUT to a group, and each group keeps one tie cell at its
# median. The rest are deleted and their row sites go to the decap.
set block [ord::get_db_block]
set square [ord::microns_to_dbu $::env(TIE_SQUARE)]
set limit $::env(TIE_FANOUT)

foreach master_name {sg13g2_tielo sg13g2_tiehi} {
  set master [[ord::get_db] findMaster $master_name]
  set groups [dict create]
  set ties {}
  array unset used

  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master || [$inst isDoNotTouch]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    lappend ties $inst
    foreach pin [$net getITerms] {
      if {[$pin getInst] eq $inst} continue
      set box [[$pin getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend groups "[expr {$x / $square}] [expr {$y / $square}]" [list $x $y $pin $inst]
    }
  }

  # Each square's pins in x order, cut into groups of the fanout limit
  set kept 0
  foreach key [lsort -dictionary [dict keys $groups]] {
    set pins [lsort -integer -index 0 [lsort -integer -index 1 [dict get $groups $key]]]
    for {set first 0} {$first < [llength $pins]} {incr first $limit} {
      set group [lrange $pins $first [expr {$first + $limit - 1}]]
      set keeper ""
      foreach entry $group {
        if {![info exists used([lindex $entry 3])]} {
          set keeper [lindex $entry 3]
          break
        }
      }
      if {$keeper eq ""} {
        error "tie group in square $key has no tie cell of its own"
      }
      set used($keeper) 1
      set keeper_net NULL
      foreach iterm [$keeper getITerms] {
        if {[$iterm isOutputSignal]} {
          set keeper_net [$iterm getNet]
        }
      }
      set xs {}
      set ys {}
      foreach entry $group {
        lassign $entry x y pin
        if {[$pin getNet] ne $keeper_net} {
          $pin disconnect
          $pin connect $keeper_net
        }
        lappend xs $x
        lappend ys $y
      }
      set middle [expr {[llength $group] / 2}]
      $keeper setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
      incr kept
    }
  }

  # Ties left without loads
  set removed 0
  foreach inst $ties {
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  puts "Tie cells $master_name: [llength $ties] before, $kept kept, $removed removed"
}
