# Placement settings

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]

# Walk back from a port through buffers and inverters to the register that drives it
proc port_register { port } {
  set net [$port getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    if { [[$driver getMaster] isSequential] } {
      return $driver
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Place the trigger and DAQ output registers in the east strip, each in the row of its port
# They are fixed, so that the rest of the logic settles around them.
set strip_east [expr {$die_width - 15.0}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [ord::dbu_to_microns [$box xMin]] < $strip_east - 50.0 && [ord::dbu_to_microns [$box xMax]] >= $strip_east } {
    lappend rows [list [ord::dbu_to_microns [$box yMin]] $row]
  }
}
set site_width 0.48
set taken [dict create]
set output_registers {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if { ![string match trig_* $name] && ![string match daq_* $name] || [$port getIoType] ne "OUTPUT" } {
    continue
  }
  set register [port_register $port]
  if { $register eq "" } {
    utl::error FLW 902 "Placement: no register drives $name"
  }
  lassign [$port getFirstPinLocation] found port_x port_y
  set port_y [ord::dbu_to_microns $port_y]
  set best ""
  foreach entry $rows {
    lassign $entry row_y row
    if { $best eq "" || abs($row_y - $port_y) < abs([lindex $best 0] - $port_y) } {
      set best $entry
    }
  }
  lassign $best row_y row
  set width [ord::dbu_to_microns [[$register getMaster] getWidth]]
  set used [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : 0.0}]
  set x [expr {floor(($strip_east - $used - $width) / $site_width) * $site_width}]
  dict set taken $row_y [expr {$used + $width + 2 * $site_width}]
  $register setOrient [$row getOrient]
  $register setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $row_y]
  $register setPlacementStatus FIRM
  lappend output_registers $register
}
puts "Placement: [llength $output_registers] trigger and DAQ output registers placed next to their ports"
