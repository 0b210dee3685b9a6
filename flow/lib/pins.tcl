# Pin placement helpers

# Place pins in order along the south or north die edge, spread evenly from x0 to x1 on alternating layers.
proc place_edge_pins {names edge x0 x1 layers} {
  set count [llength $names]
  set pitch [expr {($x1 - $x0) / double($count)}]
  set slot 0
  foreach name $names {
    set x [expr {$x0 + ($slot + 0.5) * $pitch}]
    place_edge_pin $name $edge $x [lindex $layers [expr {$slot % [llength $layers]}]]
    incr slot
  }
  return $pitch
}

# Place one fixed pin at x on the south or north die edge.
proc place_edge_pin {name edge x layer} {
  set die [[ord::get_db_block] getDieArea]
  set y [expr {$edge eq "south" ? 0.0 : [ord::dbu_to_microns [$die yMax]]}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Port names of a bus, lowest bit first.
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
