# Top floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Centre the monitor keep-out on the midline, a quarter of the way in from the west edge
lassign $::env(KEEPOUT_UM) keepout_width keepout_height
set keepout_x [expr {$die_width / 4.0 - $keepout_width / 2.0}]
set keepout_y [expr {$die_height / 2.0 - $keepout_height / 2.0}]
set keepout [list [ord::microns_to_dbu $keepout_x] [ord::microns_to_dbu $keepout_y] \
  [ord::microns_to_dbu [expr {$keepout_x + $keepout_width}]] \
  [ord::microns_to_dbu [expr {$keepout_y + $keepout_height}]]]
puts "Floorplan: die $die_width x $die_height um, keep-out at ($keepout_x, $keepout_y), $keepout_width x $keepout_height um"

# Keep cells out of it
odb::dbBlockage_create $block {*}$keepout

# Keep signal wires out of it
# TopMetal2 stays open, so that the supply straps run across it to the die edges.
set top_signal_layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [$top_signal_layer getRoutingLevel] } {
    odb::dbObstruction_create $block $layer {*}$keepout
    puts "Floorplan: keep-out blocks [$layer getName]"
  }
}

# Swap the top's flops for scan flops, ahead of the power grid
source [file join [file dirname [info script]] scan.tcl]
replace_top_flops
