set root [file normalize [file dirname [info script]]/..]
source $root/scripts/check_common.tcl

set limit 16
set groups {dir select stall}

read_db [required_file CHECK_ODB]
set block [ord::get_db_block]

# LOAD COUNT
# Antenna diodes are no logic loads and are left out. A port counts as one
# load, and so do a scan data pin and the enable path of a clock gate.
proc count_loads {net} {
  set count [llength [$net getBTerms]]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_antenna* $master]} continue
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [count_loads [$output getNet]]
        }
      }
    } else {
      incr count
    }
  }
  return $count
}

# REGISTERS BY GROUP
foreach group $groups {
  set checked($group) 0
  set worst($group) {-1 none}
}
foreach inst [$block getInsts] {
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
  set name [string map {\\ {}} [$inst getName]]
  set group ""
  foreach candidate $groups {
    if {[string first $candidate $name] >= 0} {
      set group $candidate
      break
    }
  }
  if {$group eq ""} continue
  incr checked($group)
  set net [$output getNet]
  set loads [expr {$net eq "NULL" ? 0 : [count_loads $net]}]
  if {$loads > $limit} {
    item 0 "$name drives $loads loads"
  }
  if {$loads > [lindex $worst($group) 0]} {
    set worst($group) [list $loads $name]
  }
}

# WORST COPY PER GROUP
foreach group $groups {
  lassign $worst($group) loads name
  if {$checked($group) == 0} {
    item 0 "$group: no registers found"
  } else {
    item [expr {$loads <= $limit}] "$group: $checked($group) registers, worst copy $name with $loads loads (at most $limit)"
  }
}

finish_items
