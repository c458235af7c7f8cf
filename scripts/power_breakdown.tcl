package require json

proc fail {message} {
  puts stderr "power_breakdown: $message"
  exit 1
}

proc input {variable} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    fail "$variable is not set"
  }
  foreach path $::env($variable) {
    if {![file readable $path]} {
      fail "$variable: $path does not exist"
    }
  }
  return $::env($variable)
}

proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

# INPUTS
set odb [input BREAKDOWN_ODB]
set spef [input BREAKDOWN_SPEF]
set activity [input BREAKDOWN_ACTIVITY]
set ports [input BREAKDOWN_PORTS]
set libs [input BREAKDOWN_LIBS]
set report_file [input BREAKDOWN_REPORT]
set table_file [input BREAKDOWN_INSTANCES]
if {![info exists ::env(BREAKDOWN_OUT)] || $::env(BREAKDOWN_OUT) eq ""} {
  fail "BREAKDOWN_OUT is not set"
}
file delete $::env(BREAKDOWN_OUT)

# SIGN-OFF FIGURES
# The figures must be of this database, so its digest has to be among the
# inputs that sign-off recorded.
set file [open $report_file]
if {[catch {json::json2dict [read $file]} report]} {
  fail "$report_file is not readable JSON: $report"
}
close $file
foreach figure {power_mw clock_power_mw sequential_power_mw combinational_power_mw macro_power_mw} {
  if {![dict exists $report checks power figures $figure value]} {
    fail "$report_file has no power figure $figure (checks.power.figures)"
  }
  set signoff($figure) [dict get $report checks power figures $figure value]
}
set digest [lindex [exec sha256sum $odb] 0]
if {![dict exists $report inputs] || $digest ni [dict values [dict get $report inputs]]} {
  fail "$report_file was not made from $odb (its sha256 $digest is not among the report's inputs)"
}

set file [open $table_file]
if {![string match "instance\tcell\t*total_w" [gets $file]]} {
  fail "$table_file does not begin with sign-off's header line"
}
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    fail "$table_file: unreadable line '$line'"
  }
  set expected([lindex $fields 0]) [lindex $fields 5]
}
close $file

# DESIGN, PARASITICS AND ACTIVITY
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]

# Sign-off extracts a copy of the database in which the tree builder's
# escaped slashes are plain. The same names are needed here, or the SPEF
# misses about a thousand clock nets.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / name]} {
    $object rename $name
  }
}

set instances [sta::network_leaf_instances]
foreach inst $instances {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isBlock]} {
    set macro([plain $inst]) 1
  }
  if {[$inst liberty_cell] eq "NULL" && !([$master isBlock] && [string match RM_IHPSG13_* [$master getName]])} {
    fail "[plain $inst] ([$master getName]) has no Liberty model"
  }
}

set divider ""
set file [open $spef]
while {[gets $file line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
  regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $file
if {$divider eq ""} {
  fail "$spef has no *DIVIDER line"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports
# The activity file keeps its table in this namespace.
namespace eval ::so {}
source $activity

# ANNOTATION
# A pin left to the timer's default activity would change the power
# silently, so every connected signal pin of a modelled cell must carry the
# workload's activity.
set scene [sta::cmd_scene]
set unannotated {}
foreach inst $instances {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -of_objects $inst] {
    if {![$pin is_pwr_gnd] && [$pin net] ne "NULL" && [lindex [get_property $pin activity] 2] ne "user"} {
      lappend unannotated [plain $pin]
    }
  }
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] pins have no activity from $activity, first [join [lrange $unannotated 0 4] {, }]"
}

# POWER PER INSTANCE
set differing 0
foreach inst $instances {
  set name [plain $inst]
  set power($name) [sta::instance_power $inst $scene]
  set total [lindex $power($name) 3]
  if {![info exists expected($name)] || abs($total - $expected($name)) > 1e-6 * abs($total) + 1e-15} {
    incr differing
  }
}

# CLOCK NETWORK
# Traced from the clock ports through every cell with an output, as the
# timer propagates a clock, up to registers and macros. A macro stops the
# trace by its type, since sign-off's macro models time the SRAM outputs as
# combinational from the clock. A clock is gated below any cell that is not a
# buffer or an inverter.
foreach inst [all_registers -cells] {
  if {![info exists macro([plain $inst])] && ![string match spare_* [plain $inst]]} {
    set register([plain $inst]) $inst
  }
}
set queue {}
foreach port {clk_core clk_fabric} {
  if {[sta::find_net $port] eq "NULL"} {
    fail "no clock port $port"
  }
  lappend queue [list [sta::find_net $port] $port -1 0]
  set frequency($port) [expr {[lindex [get_property [get_ports $port] activity] 0] / 2}]
}
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net root level gated
  if {[info exists clock_net([plain $net])]} continue
  set clock_net([plain $net]) [list $root $gated]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set inst [$pin instance]
    set name [plain $inst]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    if {[info exists register($name)] || [info exists macro($name)] || [info exists clock_cell($name)]
        || [llength $outputs] == 0} continue
    set clock_cell($name) [list $root [expr {$level + 1}] $inst]
    set cell [$inst liberty_cell]
    set below [expr {$gated || !([$cell is_buffer] || [$cell is_inverter])}]
    foreach output $outputs {
      if {[$output net] ne "NULL"} {
        lappend queue [list [$output net] $root [expr {$level + 1}] $below]
      }
    }
  }
}

# CLASSES
# Each instance goes to one class, and the tables are views of the classes.
proc add {table key values} {
  upvar #0 $table sums
  if {![info exists sums($key)]} {
    set sums($key) [lrepeat [expr {[llength $values] + 1}] 0]
  }
  set sums($key) [lmap old $sums($key) value [list 1 {*}$values] {expr {$old + $value}}]
}

proc classify {name class} {
  if {[info exists ::class($name)]} {
    incr ::twice
  }
  set ::class($name) $class
  add classes $class $::power($name)
}

set twice 0
set delay_cells {}
set spares {}
foreach inst $instances {
  set name [plain $inst]
  set cell [get_property $inst ref_name]
  if {[string match spare_* $name]} {
    set role [lindex [split $name _] end]
    lappend spares $inst
    classify $name [expr {$role eq "flop" ? "spare flops" : "spare cells"}]
    add spare_roles $role $power($name)
  } elseif {[info exists clock_cell($name)]} {
    lassign $clock_cell($name) root level
    if {[regexp {^port_buffer_(clk_core|clk_fabric)} $name -> port]} {
      classify $name "port buffer $port"
    } elseif {[regexp {^clk_core_sram_([a-z]+)} $name -> part]} {
      classify $name "SRAM branch"
      add sram_parts $part $power($name)
    } elseif {[string match clk_core_trim_* $name]} {
      classify $name "trim buffers"
    } elseif {[string match clk_core_subtree_delay_* $name]} {
      classify $name "subtree delays"
    } elseif {[string match clk_split_* $name]} {
      classify $name "fanout-split buffers"
    } elseif {[string match sg13g2_slgcp_* $cell]} {
      classify $name "clock gates"
    } elseif {[regexp {(^|/)delaybuf_} $name] || [string match *dly* $cell]} {
      classify $name "balancing delay cells"
    } elseif {[regexp {(^|/)(clkbuf_|clkload)} $name -> - prefix]} {
      classify $name "tree builder"
      add tree_cells "$cell [expr {$prefix eq "clkload" ? "dummy load" : "buffer"}]" $power($name)
      add tree_levels "$root $level" $power($name)
    } else {
      classify $name "other clock cells"
    }
    if {[string match *dly* $cell]} {
      lappend delay_cells $class($name)
    }
  } elseif {[info exists register($name)]} {
    classify $name registers
  } elseif {[info exists macro($name)]} {
    classify $name "SRAM macros"
    add macro_cells $cell $power($name)
  } elseif {[regexp {(tie|fill|decap|antenna|tap)} $cell -> kind]} {
    classify $name "other $kind"
  } else {
    classify $name "combinational logic"
  }
}
set unclassified [expr {[llength $instances] - [array size class]}]

# SPARE ACTIVITY
# A spare whose pin toggles on the workload is wired to the design. The
# workload's table is read for every pin, open outputs included, and the
# timer's annotation is the fallback for a pin that the table lacks.
set spare_pins 0
set toggling {}
foreach inst $spares {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    set key [string map {/ .} [plain $pin]]
    if {[info exists ::so::activity($key)]} {
      set density [lindex $::so::activity($key) 0]
    } elseif {[lindex [get_property $pin activity] 2] eq "user"} {
      set density [lindex [get_property $pin activity] 0]
    } else {
      continue
    }
    incr spare_pins
    if {$density > 0} {
      lappend toggling "[plain $pin] [format %.4g $density]/s"
    }
  }
}

# CLOCK NET SWITCHING
# The timer charges a driver 0.5 V^2 density times the pin and wire
# capacitance of its net, so a clock cell's switching power is split in that
# ratio, and the pin share among the sinks by their Liberty capacitance.
set worst_pin_sum 0.0
foreach name [array names clock_cell] {
  set outputs {}
  set weights 0.0
  foreach output [get_pins -of_objects [lindex $clock_cell($name) 2] -filter "direction == output"] {
    if {[$output net] eq "NULL"} continue
    set weight [expr {[lindex [get_property $output activity] 0] * [[$output net] capacitance $scene max]}]
    lappend outputs [$output net] $weight
    set weights [expr {$weights + $weight}]
  }
  foreach {net weight} $outputs {
    if {$weight == 0} continue
    set share [expr {[lindex $power($name) 1] * $weight / $weights / [$net capacitance $scene max]}]
    set wire_cap [$net wire_capacitance $scene max]
    set pin_cap [$net pin_capacitance $scene max]
    add sinks "clock wires" [list [expr {$wire_cap * 1e12}] [expr {$share * $wire_cap}]]
    set loads {}
    set load_sum 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set load [plain [$pin instance]]
      if {[info exists register($load)]} {
        set kind "register clock pins"
      } elseif {[info exists macro($load)]} {
        set kind "SRAM clock pins"
      } elseif {[info exists clock_cell($load)]} {
        set kind "clock-gate and buffer input pins"
      } else {
        set kind "other pins ([get_property [$pin instance] ref_name])"
      }
      set cap 0.0
      if {[$pin liberty_port] ne "NULL"} {
        set cap [[$pin liberty_port] capacitance NULL max]
      }
      lappend loads $kind $cap
      set load_sum [expr {$load_sum + $cap}]
    }
    if {$load_sum == 0} continue
    set worst_pin_sum [expr {max($worst_pin_sum, abs($load_sum - $pin_cap) / $pin_cap)}]
    foreach {kind cap} $loads {
      set part [expr {$pin_cap * $cap / $load_sum}]
      add sinks $kind [list [expr {$part * 1e12}] [expr {$share * $part}]]
    }
  }
}

# REGISTERS
proc source_pin {pin} {
  while {$pin ne "NULL" && [$pin net] ne "NULL"} {
    set driver [get_pins -quiet -of_objects [$pin net] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [[$driver instance] liberty_cell]
    if {$cell eq "NULL" || ![$cell is_buffer]} {
      return $driver
    }
    set pin [lindex [get_pins -of_objects [$driver instance] -filter "direction == input"] 0]
  }
  return ""
}

# Whether the register's own Q reaches the pin within depth cells of logic
proc feeds_back {pin name depth} {
  set driver [source_pin $pin]
  if {$driver eq ""} {
    return 0
  }
  set inst [$driver instance]
  if {[plain $inst] eq $name} {
    return 1
  }
  if {$depth == 0 || [info exists ::register([plain $inst])] || [info exists ::macro([plain $inst])]} {
    return 0
  }
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    if {[feeds_back $input $name [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

foreach name [array names register] {
  set inst $register($name)
  set unit [lindex [split $name ./] 0]
  set state "no clock"
  set root clk_core
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[$pin net] ne "NULL" && [info exists clock_net([plain [$pin net]])]} {
      lassign $clock_net([plain [$pin net]]) root gated
      set state [expr {$gated ? "gated" : "ungated"}]
    }
  }
  set output [$inst find_pin Q]
  if {$output eq "NULL"} {
    set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
  }
  set toggles [expr {[lindex [get_property $output activity] 0] / $frequency($root)}]
  add register_units [list $unit $state] [concat [lrange $power($name) 0 3] $toggles]
  if {$state ne "ungated"} continue

  # An enable is the select of a mux on D that feeds the register's own Q
  # back. Without one, a feedback through other gates is still told apart.
  set enable "none (loads every cycle)"
  set load_duty ""
  set data [$inst find_pin D]
  set driver [source_pin $data]
  if {$driver ne "" && [string match sg13g2_mux2_* [get_property [$driver instance] ref_name]]} {
    set mux [$driver instance]
    foreach port {A0 A1} sense {1 0} {
      set feedback [source_pin [$mux find_pin $port]]
      if {$feedback ne "" && [plain [$feedback instance]] eq $name && [get_property $feedback lib_pin_name] eq "Q"} {
        set select [source_pin [$mux find_pin S]]
        if {$select eq ""} {
          set select [$mux find_pin S]
        }
        set high [lindex [get_property $select activity] 1]
        set enable [expr {$sense ? "" : "!"}][plain [$select net]]
        set load_duty [expr {$sense ? $high : 1 - $high}]
      }
    }
  }
  if {$load_duty eq "" && [feeds_back $data $name 3]} {
    set enable "own Q fed back through other logic"
  }
  set duty([list $unit $enable]) $load_duty
  add enables [list $unit $enable] [list [lindex $power($name) 3] $toggles]
}

# REPORT
set lines {}
set failures {}
set columns [format "%-44s %6s %9s %9s %9s %9s" "" cells internal switching leakage total]

proc row {label sums {extra ""}} {
  set milliwatts [lmap watts [lrange $sums 1 4] {expr {$watts * 1e3}}]
  lappend ::lines [format "%-44s %6d %9.4f %9.4f %9.4f %9.4f%s" $label [lindex $sums 0] {*}$milliwatts $extra]
}

proc sum_of {table keys} {
  upvar #0 $table sums
  set result [lrepeat [llength $sums([lindex $keys 0])] 0]
  foreach key $keys {
    set result [lmap old $result value $sums($key) {expr {$old + $value}}]
  }
  return $result
}

proc compare {label sums figure} {
  set mine [expr {[lindex $sums 4] * 1e3}]
  set theirs $::signoff($figure)
  lappend ::lines [format "%-44s %9.4f mW against sign-off's %s of %.4f mW" $label $mine $figure $theirs]
  if {abs($mine - $theirs) > 1e-3 * abs($theirs)} {
    lappend ::failures "$label is [format %.4f $mine] mW, sign-off's $figure [format %.4f $theirs] mW"
  }
}

set sources [lmap path [list $odb $spef $activity $ports {*}$libs] {string map [list [pwd]/ {}] $path}]
lappend lines "# Generated by scripts/power_breakdown.tcl (make power-breakdown) from [join $sources {, }],\
  against $report_file and $table_file"
lappend lines "Power in mW at the typical corner on the sign-off workload, per instance as sign-off computes it."
lappend lines ""

lappend lines "CLOCK NETWORK" $columns
set clock_classes {}
foreach key {"port buffer clk_core" "port buffer clk_fabric" "SRAM branch" "tree builder" "trim buffers"
    "subtree delays" "fanout-split buffers" "balancing delay cells" "clock gates" "other clock cells"} {
  if {![info exists classes($key)]} continue
  lappend clock_classes $key
  row $key $classes($key)
  if {$key eq "SRAM branch"} {
    foreach part [lsort [array names sram_parts]] {
      row "  clk_core_sram_$part*" $sram_parts($part)
    }
  }
}
set clock_total [sum_of classes $clock_classes]
row "clock network" $clock_total
compare "clock network" $clock_total clock_power_mw
lappend lines "The clock network is every cell that clk_core or clk_fabric passes through on its way to the register\
  and SRAM clock pins, the tree builder's dummy loads with open outputs included."
set places {}
foreach place [lsort -unique $delay_cells] {
  lappend places "[llength [lsearch -all $delay_cells $place]] in $place"
}
lappend lines "Delay cells (dly*) on clock nets: [llength $delay_cells] ([join $places {, }])."
lappend lines ""

lappend lines "TREE BUILDER CELLS BY TYPE" $columns
foreach key [lsort [array names tree_cells]] {
  row $key $tree_cells($key)
}
lappend lines ""
lappend lines "TREE BUILDER CELLS BY LEVEL" $columns
foreach key [lsort -dictionary [array names tree_levels]] {
  row "[lindex $key 0] level [lindex $key 1]" $tree_levels($key)
}
lappend lines "A cell's level is the number of clock cells between the port and the cell, port buffer and clock gates\
  included."
lappend lines ""

lappend lines "CLOCK NET SWITCHING" [format "%-44s %6s %14s %9s" "" count "capacitance pF" switching]
set switching 0.0
set kinds {"clock wires" "register clock pins" "clock-gate and buffer input pins" "SRAM clock pins"}
foreach key [concat $kinds [lsort [array names sinks "other pins*"]]] {
  if {![info exists sinks($key)]} continue
  lassign $sinks($key) count capacitance part
  lappend lines [format "%-44s %6d %14.3f %9.4f" $key $count $capacitance [expr {$part * 1e3}]]
  set switching [expr {$switching + $part}]
}
lappend lines [format "%-44s %6s %14s %9.4f" "clock network switching" "" "" [expr {$switching * 1e3}]]
lappend lines "Each clock net's switching is split by its extracted wire capacitance against the pin capacitance that\
  the timer loads it with, and the pins by their Liberty capacitance, which sums to the timer's within\
  [format %.2g [expr {100 * $worst_pin_sum}]]%."
lappend lines ""

lappend lines "REGISTERS" "$columns Q toggles"
foreach key [lsort -dictionary -index 0 [lsort -index 1 [array names register_units]]] {
  set sums $register_units($key)
  row [join $key " "] $sums [format " %9.3f" [expr {[lindex $sums 5] / [lindex $sums 0]}]]
}
row "registers" $classes(registers)
set sequential registers
if {[info exists {classes(spare flops)}]} {
  lappend sequential "spare flops"
}
compare "registers and spare flops" [sum_of classes $sequential] sequential_power_mw
lappend lines "A gated register takes its clock below a clock gate. Q toggles is the mean count per cycle of the\
  register's own clock port ([format %.2f [expr {$frequency(clk_core) / 1e6}]] MHz clk_core,\
  [format %.2f [expr {$frequency(clk_fabric) / 1e6}]] MHz clk_fabric)."
lappend lines ""

lappend lines "UNGATED REGISTERS BY ENABLE" \
  [format "%-16s %-44s %6s %9s %8s %9s" unit "enable (mux select, ! when active low)" cells total enabled "Q toggles"]
set shown 6
foreach key [array names enables] {
  lappend ranked([lindex $key 0]) [list [lindex $enables($key) 1] $key]
}
foreach unit [lsort [array names ranked]] {
  set keys [lmap item [lsort -real -decreasing -index 0 $ranked($unit)] {lindex $item 1}]
  foreach key [lrange $keys 0 [expr {$shown - 1}]] {
    lassign $enables($key) count total toggles
    set enabled -
    if {$duty($key) ne ""} {
      set enabled [format %.3f $duty($key)]
    }
    lappend lines [format "%-16s %-44s %6d %9.4f %8s %9.3f" $unit [lindex $key 1] $count [expr {$total * 1e3}] \
      $enabled [expr {$toggles / $count}]]
  }
  if {[llength $keys] > $shown} {
    set rest [sum_of enables [lrange $keys $shown end]]
    lappend lines [format "%-16s %-44s %6d %9.4f" $unit "further enable nets: [expr {[llength $keys] - $shown}]" \
      [lindex $rest 0] [expr {[lindex $rest 1] * 1e3}]]
  }
}
lappend lines "The enable is the select of a mux on the functional D input that feeds the register's own Q back, both\
  traced through buffers, and enabled is the fraction of time in which it loads. Q reaching D through up to three\
  other cells is shown as fed back through other logic."
lappend lines ""

lappend lines "OTHER INSTANCES" $columns
foreach key [lsort [array names macro_cells]] {
  row $key $macro_cells($key)
}
row "SRAM macros" $classes(SRAM macros)
compare "SRAM macros" $classes(SRAM macros) macro_power_mw
set rest [list "combinational logic" {*}[lsearch -all -inline -not [lsort [array names classes other*]] "other clock cells"]]
foreach key $rest {
  row $key $classes($key)
}
if {[info exists {classes(spare cells)}]} {
  lappend rest "spare cells"
}
compare "combinational, other and spare cells" [sum_of classes $rest] combinational_power_mw
lappend lines "The timer's power groups put sequential cells apart from the rest, so the spare flops join the\
  registers' sum and the other spares, ties included, the combinational sum."
lappend lines ""

lappend lines "SPARE CELLS" $columns
foreach key [lsort [array names spare_roles]] {
  row $key $spare_roles($key)
}
foreach key {"spare flops" "spare cells"} {
  if {[info exists classes($key)]} {
    row $key $classes($key)
  }
}
lappend lines "Spares are the instances named spare_*, by the role that ends the name, ties included.\
  [llength $spares] spares, $spare_pins of their pins in the workload's activity, [llength $toggling] toggling."
if {[llength $spares] > 0 && $spare_pins == 0} {
  lappend failures "no pin of the [llength $spares] spares has activity from $activity"
}
if {[llength $toggling] > 0} {
  lappend failures "[llength $toggling] spare pins toggle on the workload, first [join [lrange $toggling 0 4] {, }]"
}
lappend lines ""

lappend lines "TOTAL" $columns
set grand [sum_of classes [array names classes]]
row "all instances" $grand
compare "all instances" $grand power_mw
set table_total 0.0
foreach name [array names expected] {
  set table_total [expr {$table_total + $expected($name)}]
}
lappend lines [format "%-44s %9.4f mW over %d instances, %d differing from this run" "sum of [file tail $table_file]" \
  [expr {$table_total * 1e3}] [array size expected] $differing]
if {$differing > 0 || [array size expected] != [llength $instances]} {
  lappend failures "$differing instances differ from $table_file, which lists [array size expected] of [llength $instances]"
}
lappend lines "[array size class] of [llength $instances] instances classified, $unclassified unclassified, $twice twice"
if {$unclassified != 0 || $twice != 0} {
  lappend failures "$unclassified instances unclassified and $twice classified twice"
}

# One line a call, since OpenROAD garbles a long string written in one puts.
foreach line $lines {
  puts $line
}
if {[llength $failures] > 0} {
  fail [join $failures "\npower_breakdown: "]
}
file mkdir [file dirname $::env(BREAKDOWN_OUT)]
set file [open $::env(BREAKDOWN_OUT) w]
puts $file [join $lines \n]
close $file
