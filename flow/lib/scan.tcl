# Scan chain stitching by location

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops along a U through their slice: up the west half in serpentine bands, then down the east half, so
# that a chain starts and ends at the south edge.
proc order_slice {flops band_height} {
  set xs [lsort -integer [lmap flop $flops {lindex [instance_centre $flop] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach flop $flops {
    lassign [instance_centre $flop] x y
    set band [expr {$y / $band_height}]
    if {$x < $middle} {
      lappend west [list $band [expr {$band % 2 ? -$x : $x}] $flop]
    } else {
      lappend east [list [expr {-$band}] [expr {$band % 2 ? $x : -$x}] $flop]
    }
  }
  set ordered {}
  foreach half [list $west $east] {
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

# Split the flops into west-to-east slices of equal count, one chain each, and stitch every chain from its scan
# input port to its scan output port. An output port's old driver, a tie cell in the RTL, is removed.
proc stitch_scan_chains {flops scan_ins scan_outs scan_enable band_height {never_last {}}} {
  set block [ord::get_db_block]
  set chains [llength $scan_ins]
  set enable_net [port_net [$block findBTerm $scan_enable]]
  set by_x [lsort -integer -index 0 [lmap flop $flops {list [lindex [instance_centre $flop] 0] $flop}]]
  set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set slice [lmap entry [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {
      lindex $entry 1
    }]
    set previous [port_net [$block findBTerm [lindex $scan_ins $chain]]]
    set ordered [order_slice $slice $band_height]
    set ordered [move_from_end $ordered $never_last]
    foreach flop $ordered {
      [$flop findITerm SCE] connect $enable_net
      [$flop findITerm SCD] connect $previous
      set previous [output_net $flop Q]
    }
    connect_output_port [$block findBTerm [lindex $scan_outs $chain]] $previous
    lappend lengths [llength $slice]
  }
  return $lengths
}

# Move flops that must not end a chain, such as a synchronizer's first stage, back from the end of the order.
proc move_from_end {ordered never_last} {
  set last [expr {[llength $ordered] - 1}]
  while {$last > 0 && [lsearch -exact $never_last [lindex $ordered $last]] >= 0} {
    incr last -1
  }
  if {$last == [llength $ordered] - 1} {
    return $ordered
  }
  set tail [lrange $ordered [expr {$last + 1}] end]
  return [concat [lrange $ordered 0 [expr {$last - 1}]] $tail [list [lindex $ordered $last]]]
}

# The net on a flop's output, made if the output is open.
proc output_net {flop pin} {
  set iterm [$flop findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Move an output port onto a net, and remove the port's old net and its tie cell once nothing else reads them.
proc connect_output_port {port net} {
  set old_net [$port getNet]
  $port disconnect
  $port connect $net
  if {$old_net eq "NULL"} {
    return
  }
  foreach iterm [$old_net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$old_net getBTerms]]} {
    return
  }
  foreach iterm [$old_net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[string match *tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $old_net
}

# The net on an input port, made if the port is open.
proc port_net {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$port getName]]
    $port connect $net
  }
  return $net
}

# Drive an output port from a buffer of its own next to the port, so that the port never loads logic directly.
proc buffer_output_port {port cell} {
  set block [ord::get_db_block]
  set net [$port getNet]
  set name "[string map {[ _ ] _} [$port getName]]buffer"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set port_net [odb::dbNet_create $block ${name}_net]
  $port disconnect
  $port connect $port_net
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $port_net

  # Place it inside the core, level with the pin
  set core [$block getCoreArea]
  set pin [$port getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
