# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set midline [expr {$die_height / 2.0}]

# Find the spine between the partition rows
set spine_low 0.0
set spine_high $die_height
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "channel_partition" } {
    continue
  }
  set box [$inst getBBox]
  if { [ord::dbu_to_microns [$box yMin]] > $midline } {
    set spine_high [expr {min($spine_high, [ord::dbu_to_microns [$box yMin]])}]
  } else {
    set spine_low [expr {max($spine_low, [ord::dbu_to_microns [$box yMax]])}]
  }
}
puts "Pin placement: spine from y = $spine_low to $spine_high"

# Put each strip pin straight above or below its partition pin
set strip_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "channel_partition" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if { ![string match strip_* $pin_name] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] != 1 } {
      utl::error FLW 901 "Pin placement: [$inst getName]/$pin_name is not wired straight to a top port"
    }
    set port [lindex [$net getBTerms] 0]
    set x [ord::dbu_to_microns [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set y [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] > $midline ? $die_height : 0.0}]
    place_pin -pin_name [$port getName] -layer [$layer getName] -location [list $x $y] -pin_size {0.4 1.0} \
      -force_to_die_boundary
    incr strip_count
  }
}
puts "Pin placement: $strip_count strip pins on the north and south edges"

# Spread a list of ports down one edge of the spine
proc place_edge_pins { names x layer top bottom } {
  set pitch [expr {($top - $bottom) / ([llength $names] + 1)}]
  set y $top
  foreach name $names {
    set y [expr {$y - $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {1.0 0.4} -force_to_die_boundary
  }
  puts "Pin placement: [llength $names] pins at x = $x from y = $top down to $bottom"
}

# Collect bus bits in port order
proc port_bits { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Put the main clock in the upper spine channel, midway between the keep-out and the north partitions
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [ord::dbu_to_microns [$box yMin]] < $midline && [ord::dbu_to_microns [$box yMax]] > $midline } {
    set keepout_top [ord::dbu_to_microns [$box yMax]]
  }
}
set clock_y [expr {($keepout_top + $spine_high) / 2.0}]
place_pin -pin_name clk -layer Metal5 -location [list 0 $clock_y] -pin_size {1.0 0.4} -force_to_die_boundary
puts "Pin placement: clk at (0, $clock_y)"

# Crossing and test inputs on the west edge below the clock, and the AHB below them, beside and below the keep-out
set ahb_top [expr {$midline + 120.0}]
set west_control [concat bx_strobe l1a rst_n test_mode scan_en [lrange [port_bits scan_in*] 0 17]]
place_edge_pins $west_control 0 Metal3 [expr {$clock_y - 2.0}] $ahb_top
set ahb_ports [concat hclk hresetn hsel hwrite hready hmastlock [port_bits htrans*] [port_bits hsize*] \
  [port_bits hburst*] [port_bits hprot*] [port_bits haddr*] [port_bits hwdata*] [port_bits hrdata*] hreadyout hresp \
  [lindex [port_bits scan_in*] 18]]
place_edge_pins $ahb_ports 0 Metal3 $ahb_top [expr {$spine_low + 5.0}]

# Trigger, DAQ and scan outputs on the east edge
set east_ports [concat [port_bits trig_data*] trig_valid trig_first [port_bits daq_data*] daq_valid daq_last daq_ready \
  [port_bits scan_out*]]
place_edge_pins $east_ports $die_width Metal3 [expr {$spine_high - 5.0}] [expr {$spine_low + 5.0}]
