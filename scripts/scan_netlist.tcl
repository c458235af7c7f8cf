read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
write_verilog $::env(CHECK_DIR)/netlist.v

# CHAIN LENGTHS
# Each chain is followed from scan_in through scan data pins to scan_out,
# through any buffers and hold delay cells that repair put on the way.
proc next_pins {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[[$pin getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[next_pins $output]
      }
    }
  }
  return $found
}

# Spare flops are scan flops with their clock and reset tied low, so they
# stay in the netlist and hold their reset value. One found on a chain is a
# stage of it like any other.
set spare_flops 0
set chained_spares 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [string match spare_* [$inst getName]]} {
    incr spare_flops
  }
}

set arguments {}
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while 1 {
    set next [next_pins $net]
    if {[llength $next] != 1} {
      error "chain $chain: [llength $next] successors after $length flops: $next"
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        error "chain $chain ends on $item"
      }
      break
    }
    if {[string match spare_* [$item getName]]} {
      incr chained_spares
    }
    incr length
    set net [[$item findITerm Q] getNet]
  }
  puts "note  chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
  lappend arguments "+length$chain=$length"
}

puts "note  $spare_flops spare flops (spare_*), $chained_spares of them on a chain"

set file [open $::env(CHECK_DIR)/chains.args w]
puts $file [join $arguments " "]
close $file
