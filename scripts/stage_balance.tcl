set root [file normalize [file dirname [info script]]/..]
source $root/scripts/check_common.tcl

# STAGE TABLE
# A register's stage is the cycle at the end of which it is loaded, found
# from its name by the first pattern that matches. With an index group the
# cycle is the offset plus that index, otherwise the offset. Registers of the
# two units that load outside the stages are listed with an empty offset.
# Any other register of the units fails the check, so that the table is kept
# in step with the RTL. Carry direction copies kept under g_rotate load with
# the vectoring stage, one cycle ahead of the rotation state.
set unit_pattern {(u_norm_lane|u_output_stage)[./]}
set stage_table {
  sample {u_norm_lane[./]shift_[xy]\[}                      2
  sample {u_norm_lane[./]stage_valid\[(\d+)\]}              2
  sample {u_norm_lane[./]g_flag\[(\d+)\]\.}                 2
  sample {u_norm_lane[./]g_vector\[(\d+)\]\.}               3
  sample {u_norm_lane[./]g_rotate\[(\d+)\]\.g_state\.}       4
  sample {u_norm_lane[./]g_rotate\[(\d+)\]\.[uv]_carry}      3
  sample {u_norm_lane[./]phasor_[iq]\[}                     8
  output {u_output_stage[./]g_magnitude\[\d+\]\.sum_[iq]\[} 1
  output {u_output_stage[./]g_magnitude\[\d+\]\.g_step\[(\d+)\]\.} 2
  output {u_output_stage[./]factor_[ab]\[}                  6
  output {u_output_stage[./]product_(?:sum|carry)\[}        7
  output {u_output_stage[./](?:m_axis_|tile_sent)}          8
  output {u_output_stage[./]stage_valid\[(\d+)\]}           -1
  output {u_output_stage[./](?:pass_|pixel_mode|pixel_shift|pixel_tile|g_offset_bit|saturation_mask)} {}
}
set covered {sample {2 8} output {1 8}}

# DESIGN AT THE SLOW CORNER
read_db [required_file CHECK_ODB]
foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
if {[llength $::env(SLOW_LIBS)] == 0} {
  error "no slow Liberty files given"
}
read_sdc [required_file CHECK_SDC]
read_parasitics
set_clock_mode
set period [get_property [get_clocks clk_core] period]
set floor [expr {0.6 * $period}]
puts [format "clk_core period %.2f ns, floor %.2f ns" $period $floor]

# REGISTERS BY STAGE
set stages [dict create]
set unclassified {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![regexp $unit_pattern $name]} continue
  set cycle ""
  set matched 0
  foreach {path pattern offset} $stage_table {
    if {[regexp $pattern $name -> index]} {
      set matched 1
      if {$offset ne ""} {
        set cycle [expr {$offset + ($index eq "" ? 0 : $index)}]
      }
      break
    }
  }
  if {!$matched} {
    lappend unclassified $name
  } elseif {$cycle ne ""} {
    dict lappend stages "$path $cycle" $cell
  }
}
item [expr {[llength $unclassified] == 0}] [string trim \
  "[llength $unclassified] registers of the two units outside the stage table [lrange $unclassified 0 3]"]

# WORST PATH PER STAGE
# The period used is the data arrival at the endpoint less the clock arrival
# at the launching register, so clock-to-output is counted. Ideal clocks
# launch at the edge itself. The graph's arrival at a clock pin holds the
# tree's delay even then, so it is read only from a propagated clock.
proc launch_arrival {end} {
  if {!$::propagated} {
    return 0.0
  }
  set start [[[$end path] start_path] pin]
  set clock_pin [get_pins -quiet -of_objects [$start instance] -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1} {
    error "no clock pin at the launch of [get_full_name $start]"
  }
  return [[sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max] arrival]
}

dict for {path range} $covered {
  lassign $range first last
  for {set cycle $first} {$cycle <= $last} {incr cycle} {
    set label "$path cycle $cycle"
    if {![dict exists $stages "$path $cycle"]} {
      item 0 "$label: no registers found"
      continue
    }
    set cells [dict get $stages "$path $cycle"]
    set pins [get_pins -of_objects $cells -filter "lib_pin_name == D"]
    set ends [find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins] \
      -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
      set used [expr {[$end data_arrival_time] - [launch_arrival $end]}]
      if {$worst eq "" || $used > [lindex $worst 0]} {
        set worst [list $used $end]
      }
    }
    if {$worst eq ""} {
      item 0 "$label: [llength $cells] registers, no constrained path"
      continue
    }
    lassign $worst used end
    set start [get_full_name [[[$end path] start_path] pin]]
    set used_ns [expr {$used * 1e9}]
    item [expr {$used_ns >= $floor}] [format "%s: %d registers, worst path %.2f ns (%.1f%%), slack %.2f ns, %s to %s" \
      $label [llength $cells] $used_ns [expr {100.0 * $used_ns / $period}] [expr {[$end slack] * 1e9}] \
      $start [get_full_name [$end pin]]]
  }
}

finish_items
