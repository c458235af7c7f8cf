source $::env(FLOW_SCRIPTS)/design_query.tcl

# PORT BUFFERS
# Every port gets a buffer of its own beside its pin, fixed before global
# placement, so that the chip top sees the same short stub and the same
# buffer whatever placement, repair and routing do inside the block. An input
# buffer takes every load of its port, and an output buffer drives its port
# alone. A clock port's buffer is the first cell of its tree.
set block [ord::get_db_block]
# Hooks are sourced inside a procedure, so what the procedures below share
# lives in the global namespace.
set ::core [$block getCoreArea]
set ::search [ord::microns_to_dbu $::env(PORT_BUFFER_SEARCH)]

set clock_masters [dict create clk_core sg13g2_buf_16 clk_fabric sg13g2_buf_8]
set data_master sg13g2_buf_4
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

# Free places
# Rows by height, and the spans that port buffers already hold in each row.
set ::rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set ::taken [dict create]

proc is_free {y x_low x_high} {
  if {![dict exists $::taken $y]} {
    return 1
  }
  foreach span [dict get $::taken $y] {
    lassign $span low high
    if {$x_low < $high && $low < $x_high} {
      return 0
    }
  }
  return 1
}

# Legal place nearest to a pin: the first free sites from the edge inward in
# each row for west and east pins, and the sites nearest the pin's x in each
# row for north pins.
proc nearest_place {side pin_x pin_y width height} {
  set search $::search
  set best ""
  foreach row $::rows {
    lassign $row y row_low row_high orient site
    if {abs($y + $height / 2 - $pin_y) > $search} continue
    if {$side eq "west"} {
      set starts {}
      for {set x $row_low} {$x + $width <= $row_high && $x - $row_low < $search} {incr x $site} {
        lappend starts $x
      }
    } elseif {$side eq "east"} {
      set starts {}
      set last [expr {$row_low + ($row_high - $row_low - $width) / $site * $site}]
      for {set x $last} {$x >= $row_low && $row_high - $x < $search} {incr x -$site} {
        lappend starts $x
      }
    } else {
      set middle [expr {$row_low + ($pin_x - $width / 2 - $row_low) / $site * $site}]
      set starts {}
      for {set step 0} {$step * $site < $search} {incr step} {
        lappend starts [expr {$middle + $step * $site}] [expr {$middle - $step * $site}]
      }
    }
    foreach x $starts {
      if {$x < $row_low || $x + $width > $row_high || ![is_free $y $x [expr {$x + $width}]]} continue
      set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y $orient]
      }
      break
    }
  }
  return $best
}

# Side of the die that a pin lies on
proc pin_side {x y} {
  set core $::core
  if {$x <= [$core xMin]} { return west }
  if {$x >= [$core xMax]} { return east }
  if {$y >= [$core yMax]} { return north }
  return south
}

# Ports in the order of their pins along each edge
set ports {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND} || [$port getNet] eq "NULL"} continue
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend ports [list [pin_side $x $y] [expr {$x + $y}] $x $y $port]
}
set ports [lsort -integer -index 1 $ports]

set added 0
set unread {}
set held {}
foreach entry $ports {
  lassign $entry side order pin_x pin_y port
  set name [$port getName]
  set label [string map {[ _ ] {}} $name]
  set net [$port getNet]
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  if {$side eq "south"} {
    error "port $name lies on the south edge"
  }
  if {[$port getIoType] eq "INPUT" && [llength $loads] == 0} {
    lappend unread $name
    continue
  }

  set master_name [expr {[dict exists $clock_masters $name] ? [dict get $clock_masters $name] : $data_master}]
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set height [$master getHeight]
  # A data input's diode takes the site beside its buffer, on the pin's side
  # where the row allows, so that the stub runs from the pin past the diode
  # to the buffer and nowhere else. A clock port's diode waits for global
  # routing (flow/port_diodes.tcl), since the tree builder takes a second
  # load on the port's net for a sink of its own and stops on the dont-touch
  # buffer (ODB-0370).
  set input [expr {[$port getIoType] eq "INPUT" && ![dict exists $clock_masters $name]}]
  set diode_width [expr {$input ? [$diode_master getWidth] : 0}]
  set place [nearest_place $side $pin_x $pin_y [expr {$width + $diode_width}] $height]
  if {$place eq ""} {
    error "no free place within $::env(PORT_BUFFER_SEARCH) um of port $name"
  }
  lassign $place distance x y orient
  set buffer_x [expr {$side eq "east" ? $x : $x + $diode_width}]
  set diode_x [expr {$side eq "east" ? $x + $width : $x}]

  set buffer [odb::dbInst_create $block $master port_buffer_$label]
  $buffer setOrient $orient
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus FIRM
  dict lappend ::taken $y [list $x [expr {$x + $width + $diode_width}]]
  if {$input} {
    set diode [odb::dbInst_create $block $diode_master port_diode_[string map {[ _ ] _} $name]]
    $diode setOrient $orient
    $diode setLocation $diode_x $y
    $diode setPlacementStatus FIRM
    [$diode findITerm A] connect $net
    incr diodes
  }
  if {[$port getIoType] eq "INPUT"} {
    set inner [odb::dbNet_create $block port_buffer_${label}_net]
    $inner setSigType [$net getSigType]
    foreach pin $loads {
      $pin disconnect
      $pin connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    lappend held $buffer
  } else {
    # The port leaves its net, which may feed other ports or cells, for a
    # net of its own that carries the port's name.
    if {[$net getName] eq $name} {
      $net rename port_buffer_${label}_net
    }
    set outer [odb::dbNet_create $block $name]
    $port disconnect
    $port connect $outer
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $outer
    set net $outer
  }
  lappend held $net
  incr added
  puts [format "Port buffer %-22s %-5s %s at (%.2f, %.2f), %.2f um from the pin" $name $side $master_name \
    [microns $x] [microns $y] [microns $distance]]
}
puts "Port buffers: $added, with $diodes input diodes beside them"
if {[llength $unread]} {
  puts "Input ports that reach no cell: $unread"
}
if {$added == 0} {
  error "no port found"
}

# DONT-TOUCH
# Stubs and input buffers are set dont-touch so that repair can neither
# buffer a stub nor move an input's loads back onto its port. Output buffers
# stay free, since repair stops with RSZ-3006 on a net that has a dont-touch
# load. Supplies are joined first, because global_connect leaves dont-touch
# cells out.
global_connect
foreach object $held {
  $object setDoNotTouch 1
}
