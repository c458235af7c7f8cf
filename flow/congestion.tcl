# GUIDE USAGE BY REGION
# Share of each layer's tracks that the global route guides take in the
# accumulator channel, along every SRAM's pin edge and over the whole core,
# from the guides just written. A guide counts its length along the layer's
# preferred direction.
source $::env(FLOW_SCRIPTS)/design_query.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set edge_depth [ord::microns_to_dbu 30.0]

# Regions as {name x0 y0 x1 y1}
# Each SRAM's pin region lies on the edge that holds its clock pin.
set regions [list [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
set coherent [[sram_instance {u_acc_coherent}] getBBox]
set phase [[sram_instance {u_acc_phase}] getBBox]
lappend regions [list accumulator_channel [$phase xMin] [$phase yMax] [$phase xMax] [$coherent yMin]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pin [[$inst findITerm A_CLK] getBBox]
  set name "[plain_name $inst] pins"
  if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
    lappend regions [list $name [$box xMin] [expr {[$box yMin] - $edge_depth}] [$box xMax] [$box yMin]]
  } else {
    lappend regions [list $name [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $edge_depth}]]
  }
}

set layers {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  lappend layers $name
  dict set direction $name [$layer getDirection]
  dict set pitch $name [$layer getPitch]
}

# Guide lengths inside each region
set used [dict create]
set file [open $::env(RESULTS_DIR)/route.guide]
while {[gets $file line] >= 0} {
  if {[llength $line] != 5} continue
  lassign $line x0 y0 x1 y1 name
  if {$name ni $layers} continue
  foreach region $regions {
    lassign $region label rx0 ry0 rx1 ry1
    set dx [expr {min($x1, $rx1) - max($x0, $rx0)}]
    set dy [expr {min($y1, $ry1) - max($y0, $ry0)}]
    if {$dx <= 0 || $dy <= 0} continue
    set length [expr {[dict get $direction $name] eq "HORIZONTAL" ? $dx : $dy}]
    dict incr used "$label,$name" $length
  }
}
close $file

set report [open $::env(REPORTS_DIR)/5_guide_usage.rpt w]
puts $report [format "%-44s %8s %8s %8s %8s" region {*}$layers]
foreach region $regions {
  lassign $region label rx0 ry0 rx1 ry1
  set line [format "%-44s" $label]
  foreach name $layers {
    set horizontal [expr {[dict get $direction $name] eq "HORIZONTAL"}]
    set tracks [expr {($horizontal ? $ry1 - $ry0 : $rx1 - $rx0) / double([dict get $pitch $name])}]
    set span [expr {$horizontal ? $rx1 - $rx0 : $ry1 - $ry0}]
    set length [expr {[dict exists $used "$label,$name"] ? [dict get $used "$label,$name"] : 0}]
    append line [format " %7.1f%%" [expr {100.0 * $length / ($tracks * $span)}]]
  }
  puts $report $line
}
close $report
puts [exec cat $::env(REPORTS_DIR)/5_guide_usage.rpt]
