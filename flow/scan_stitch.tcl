# SCAN STITCH
# Chains 0 to 2 take the clk_core registers in three strips from west to east,
# and chain 3 takes the clk_fabric registers. No chain crosses clocks. Within
# a chain the flops follow a serpentine of horizontal bands.

source $::env(FLOW_SCRIPTS)/design_query.tcl

set block [ord::get_db_block]
set band [ord::microns_to_dbu 40.0]

# Scan flops by clock
set registers [dict create clk_core {} clk_fabric {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $registers $clock]} {
    error "scan flop [plain_name $inst] is clocked from '$clock'"
  }
  dict lappend registers $clock $inst
}

# Synchroniser pairs
# A first stage is never last in a chain: it is stitched straight into its own
# second stage, so its output reaches no other register or port.
set second_of [synchroniser_pairs]
set is_second [dict create]
dict for {first second} $second_of {
  dict set is_second $second 1
}
puts "Synchroniser pairs: [dict size $second_of]"

# Serpentine order of a list of flops
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Chains as lists of units, a unit being a flop or a synchroniser pair
proc units_of {flops second_of is_second} {
  set units {}
  foreach inst $flops {
    if {[dict exists $is_second $inst]} continue
    if {[dict exists $second_of $inst]} {
      lappend units [list $inst [dict get $second_of $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

set core_flops {}
foreach inst [dict get $registers clk_core] {
  lappend core_flops [list [lindex [$inst getLocation] 0] $inst]
}
set core_flops [lmap entry [lsort -integer -index 0 $core_flops] {lindex $entry 1}]
set core_units [units_of $core_flops $second_of $is_second]
set share [expr {([llength $core_units] + 2) / 3}]
set chains {}
for {set chain 0} {$chain < 3} {incr chain} {
  set strip [concat {*}[lrange $core_units [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]]
  lappend chains [units_of [serpentine $strip $band] $second_of $is_second]
}
lappend chains [units_of [serpentine [dict get $registers clk_fabric] $band] $second_of $is_second]

# Connect
proc output_net {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[string map {\\ {} . _ [ _ ] _ $ _} [$inst getName]]"]
    $pin connect $net
  }
  return $net
}

for {set chain 0} {$chain < 4} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  foreach unit [lindex $chains $chain] {
    foreach inst $unit {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
      incr length
    }
  }

  # The chain output replaces the RTL's tie-off of scan_out.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port connect $previous
  foreach pin [$tie_net getITerms] {
    if {![$pin isOutputSignal]} {
      error "scan_out\[$chain\] also drives [plain_name [$pin getInst]]"
    }
    odb::dbInst_destroy [$pin getInst]
  }
  odb::dbNet_destroy $tie_net
  puts "Scan chain $chain: $length flops"
}
