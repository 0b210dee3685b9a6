# Clock H-tree

source $::env(FLOW_LIBRARY)/query.tcl

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

proc to_um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

# Find the partition clock pins, which follow each partition's outline and orientation
set die [$block getDieArea]
set midline [expr {[to_um [expr {[$die yMin] + [$die yMax]}]] / 2.0}]
set taps {}
foreach inst [instances_of_master channel_partition] {
  regexp {(\d+)$} [$inst getName] -> index
  set box [[$inst findITerm clk] getBBox]
  set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[to_um [$box yMin]] > $midline ? [to_um [$box yMin]] : [to_um [$box yMax]]}]
  lappend taps [list $index $inst $x $y]
  puts [format "H-tree: %s clock pin at (%.2f, %.2f)" [$inst getName] $x $y]
}
set taps [lsort -integer -index 0 $taps]
if { [llength $taps] != 4 } {
  utl::error FLW 910 "H-tree: expected 4 partition clock pins, found [llength $taps]"
}

# Take the centre midway between the four pins, which must form a rectangle around it
set west_x [lindex $taps 0 2]
set east_x [lindex $taps 1 2]
set north_y [lindex $taps 0 3]
set south_y [lindex $taps 2 3]
foreach tap $taps {
  lassign $tap index inst x y
  if { min(abs($x - $west_x), abs($x - $east_x)) > 0.5 || min(abs($y - $north_y), abs($y - $south_y)) > 0.5 } {
    utl::error FLW 911 "H-tree: [$inst getName] clock pin is off the rectangle of the other three"
  }
}
set centre_x [expr {($west_x + $east_x) / 2.0}]
set centre_y [expr {($north_y + $south_y) / 2.0}]
lassign [$clock_port getFirstPinLocation] found port_x port_y
set port_x [to_um $port_x]
set port_y [to_um $port_y]
puts [format "H-tree: port at (%.2f, %.2f), centre at (%.2f, %.2f)" $port_x $port_y $centre_x $centre_y]

# Check that the west arms pass clear of the monitor keep-out
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [to_um [$box yMin]] < $midline && [to_um [$box yMax]] > $midline && ![$blockage isSoft] } {
    set keepout_east [to_um [$box xMax]]
  }
}
set clearance [expr {$west_x - $keepout_east}]
puts [format "H-tree: west arms %.1f um east of the keep-out" $clearance]
if { $clearance < $::env(HTREE_KEEPOUT_CLEARANCE_UM) } {
  utl::error FLW 912 "H-tree: west arms within $::env(HTREE_KEEPOUT_CLEARANCE_UM) um of the keep-out"
}

# Place one buffer on the nearest row at a planned point, clear of the cells that placement fixed
# The clk registers of the AHB bridge are fixed in a block of rows east of the keep-out, which the west arm crosses.
proc place_tree_buffer { name cell x y } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set width [to_um [$master getWidth]]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [to_um [$box xMin]] > $x || [to_um [$box xMax]] < $x + $width } {
      continue
    }
    set distance [expr {abs([to_um [$box yMin]] - $y)}]
    if { $distance <= 10.0 } {
      lappend rows [list $distance $row]
    }
  }
  set fixed {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} } {
      lappend fixed [$inst getBBox]
    }
  }
  set place ""
  foreach entry [lsort -real -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [to_um [[$row getSite] getWidth]]
    set row_x [to_um [$box xMin]]
    set last_site [expr {floor(([to_um [$box xMax]] - $row_x - $width) / $site)}]
    set row_place [expr {$row_x + min(max(0, round(($x - $width / 2.0 - $row_x) / $site)), $last_site) * $site}]
    set x_low [ord::microns_to_dbu $row_place]
    set x_high [expr {$x_low + [$master getWidth]}]
    set clear 1
    foreach other $fixed {
      if { [$other xMin] < $x_high && [$other xMax] > $x_low && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] } {
        set clear 0
        break
      }
    }
    if { $clear } {
      set place [list $row $row_place]
      break
    }
  }
  if { $place eq "" } {
    utl::error FLW 913 [format "H-tree: no free row for %s within 10 um of (%.2f, %.2f)" $name $x $y]
  }
  lassign $place row x
  set box [$row getBBox]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation [ord::microns_to_dbu $x] [$box yMin]
  $inst setPlacementStatus FIRM
  set ::htree_buffers($name) $inst
  puts [format "H-tree: %s %s at (%.2f, %.2f)" $name $cell $x [to_um [$box yMin]]]
  return $inst
}

# Drive a new net from a buffer's output
proc buffer_output_net { inst } {
  set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_net"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

# Take every sink off the port net
set partition_pins {}
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if { [[[$iterm getInst] getMaster] getName] eq "channel_partition" } {
    lappend partition_pins $iterm
  } else {
    lappend top_sinks $iterm
  }
  $iterm disconnect
}
puts "H-tree: [llength $partition_pins] partition pins and [llength $top_sinks] top sinks taken off the port net"

# Feed from the port along the upper spine channel to the corner above the centre
set trunk_cell $::env(HTREE_BUFFER)
# The first buffer stands just inside the core's west edge, where the rows begin
set core_west [to_um [[[ord::get_db_block] getCoreArea] xMin]]
set driver [place_tree_buffer htree_port $trunk_cell [expr {$core_west + 2.0}] $port_y]
[$driver findITerm A] connect $clock_net
set feed_length [expr {$centre_x - $port_x}]
set feed_stages [expr {int(ceil($feed_length / $::env(HTREE_SEGMENT_UM)))}]
for {set stage 1} {$stage < $feed_stages} {incr stage} {
  set x [expr {$port_x + $stage * $feed_length / $feed_stages}]
  set repeater [place_tree_buffer htree_feed_$stage $trunk_cell $x $port_y]
  [$repeater findITerm A] connect [buffer_output_net $driver]
  set driver $repeater
}
set corner [place_tree_buffer htree_corner $trunk_cell $centre_x $port_y]
[$corner findITerm A] connect [buffer_output_net $driver]

# Drop to the centre
set centre [place_tree_buffer htree_centre $trunk_cell $centre_x $centre_y]
[$centre findITerm A] connect [buffer_output_net $corner]
set centre_net [buffer_output_net $centre]

# Run the bar to the west and east arms, each of which feeds a north and a south tap
set tap_cell $::env(HTREE_TAP_BUFFER)
foreach side {west east} arm_x [list $west_x $east_x] {
  set arm [place_tree_buffer htree_arm_$side $trunk_cell $arm_x $centre_y]
  [$arm findITerm A] connect $centre_net
  set arm_net [buffer_output_net $arm]
  foreach tap $taps {
    lassign $tap index inst x y
    if { abs($x - $arm_x) > 0.5 } {
      continue
    }
    # Keep the tap buffer a row clear of the partition's halo
    set inward [expr {$y > $centre_y ? -$::env(HTREE_TAP_INSET_UM) : $::env(HTREE_TAP_INSET_UM)}]
    set tap_buffer [place_tree_buffer htree_tap_$index $tap_cell $x [expr {$y + $inward}]]
    [$tap_buffer findITerm A] connect $arm_net
    [$inst findITerm clk] connect [buffer_output_net $tap_buffer]
  }
}

# Give the top's sinks a delay line from the centre, which post_cts.tcl trims to the partitions' mean arrival
# The line runs east from the centre along the row below it.
set delay_cell $::env(TOP_DELAY_BUFFER)
set delay_pitch [expr {[to_um [[[ord::get_db] findMaster $delay_cell] getWidth]] + 1.0}]
set driver_net $centre_net
for {set stage 1} {$stage <= max(1, $::env(TOP_DELAY_STAGES))} {incr stage} {
  set delay [place_tree_buffer top_delay_$stage $delay_cell [expr {$centre_x + 8.0 + $stage * $delay_pitch}] \
    [expr {$centre_y - 4.0}]]
  [$delay findITerm A] connect $driver_net
  set driver_net [buffer_output_net $delay]
}
$driver_net rename clk_top
foreach iterm $top_sinks {
  $iterm connect $driver_net
}

# Route the trunk on Metal5 and TopMetal1 at double width and spacing
# The global router gives the -clock layer range to clock nets that drive no register, which are the trunk and the
# delay line here. The tap nets stay on the signal layers for their few microns into the partition pins.
create_ndr -name htree_double -width {Metal5 0.4 TopMetal1 3.28} -spacing {Metal5 0.42 TopMetal1 3.28}
set trunk_nets [list [$clock_net getName]]
foreach name [array names ::htree_buffers htree_*] {
  if { ![string match htree_tap_* $name] } {
    lappend trunk_nets ${name}_net
  }
}
foreach name $trunk_nets {
  assign_ndr -ndr htree_double -net $name
}

# Tie the supplies of the new buffers, which global connection passes over once they are kept from edits
global_connect

# Keep timing repair off the tree
set_dont_touch [get_cells [array names ::htree_buffers htree_*]]
set_dont_touch [get_nets [concat $trunk_nets [lmap index {0 1 2 3} {string cat htree_tap_ $index _net}]]]

# Build the top's trees below the delay line, the hclk tree, and one tree behind each clock gate
# Gated nets get plain names, since the tree builder reads -clk_nets as patterns.
set tree_nets [list clk_top hclk]
set gate_index 0
foreach gate [instances_of_master sg13g2_slgcp_1] {
  set gated_net [[$gate findITerm GCLK] getNet]
  $gated_net rename clk_gated_$gate_index
  lappend tree_nets clk_gated_$gate_index
  incr gate_index
}
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -apply_ndr none -repair_clock_nets]
puts "H-tree: trees for [llength $tree_nets] nets below the trunk"
