# Macro placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die yMax]]
set edge_margin $::env(EDGE_MARGIN_UM)
set strip_margin $::env(STRIP_MARGIN_UM)
set partition_channel $::env(PARTITION_CHANNEL_UM)

# Find the partitions and the ring SRAMs
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "channel_partition" } {
    regexp {(\d+)[^0-9]*$} [$inst getName] -> index
    lappend partitions [list $index $inst]
  } elseif { $master eq "RM_IHPSG13_1P_512x32_c2_bm_bist" } {
    lappend srams [list [$inst getName] $inst]
  }
}
if { [llength $partitions] != 4 || [llength $srams] != 4 } {
  utl::error FLW 900 "Macro placement: expected 4 partitions and 4 SRAMs, found [llength $partitions] and [llength $srams]"
}

# Place the partitions as a 2 x 2 array, the south pair mirrored
set partition_master [[lindex $partitions 0 1] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set west_x $edge_margin
set east_x [expr {$edge_margin + $partition_width + $partition_channel}]
set south_y $strip_margin
set north_y [expr {$die_height - $strip_margin - $partition_height}]
set partition_places [dict create \
  0 [list $west_x $north_y R0] \
  1 [list $east_x $north_y R0] \
  2 [list $west_x $south_y MX] \
  3 [list $east_x $south_y MX]]
foreach entry [lsort -integer -index 0 $partitions] {
  lassign $entry index inst
  lassign [dict get $partition_places $index] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "Macro placement: %s at (%.2f, %.2f) %s" [$inst getName] $x $y $orientation]
}

# Keep cells out of the channel between the west and east partitions, so that the logic stays in the spine
set channel_west [expr {$west_x + $partition_width}]
set channel_east $east_x
set spine_low [expr {$south_y + $partition_height}]
foreach span [list [list $south_y $spine_low] [list $north_y [expr {$north_y + $partition_height}]]] {
  lassign $span low high
  odb::dbBlockage_create $block [ord::microns_to_dbu $channel_west] [ord::microns_to_dbu $low] \
    [ord::microns_to_dbu $channel_east] [ord::microns_to_dbu $high]
  puts [format "Macro placement: no cells in the channel x %.2f to %.2f, y %.2f to %.2f" \
    $channel_west $channel_east $low $high]
}

# Keep wires from running around the partitions
# Left open, the margins between the partitions and the north and south die edges drew the edge strips between
# partitions 2 and 3 round the south-east corner of the die, 3 mm where the spine takes 1.1 mm. Short walls on the
# horizontal layers cross each margin between the strip pin groups and at the partition's ends, so that no wire runs
# along a margin, while a strip input keeps the short jog that its port may need to reach its partition pin.
set tech [ord::get_db_tech]
set midline_dbu [expr {([$die yMin] + [$die yMax]) / 2}]
set wall_half [ord::microns_to_dbu 0.5]
set wall_count 0
foreach entry $partitions {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  if { [$box yMin] > $midline_dbu } {
    lassign [list [$box yMax] [$die yMax]] wall_low wall_high
  } else {
    lassign [list [$die yMin] [$box yMin]] wall_low wall_high
  }
  set pin_xs {}
  foreach iterm [$inst getITerms] {
    if { [string match strip_* [[$iterm getMTerm] getName]] } {
      lappend pin_xs [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    }
  }
  set pin_xs [lsort -integer $pin_xs]
  set wall_xs [list [expr {[$box xMin] + 2 * $wall_half}] [expr {[$box xMax] - 2 * $wall_half}]]
  foreach left [lrange $pin_xs 0 end-1] right [lrange $pin_xs 1 end] {
    if { $right - $left > [ord::microns_to_dbu 10.0] } {
      lappend wall_xs [expr {($left + $right) / 2}]
    }
  }
  foreach wall_x $wall_xs {
    foreach layer_name {Metal3 Metal5} {
      odb::dbObstruction_create $block [$tech findLayer $layer_name] [expr {$wall_x - $wall_half}] $wall_low \
        [expr {$wall_x + $wall_half}] $wall_high
    }
    incr wall_count
  }
}
puts "Macro placement: $wall_count routing walls across the margins at the north and south die edges"

# Close the west and east margins, and the channel between the partitions, where they meet the spine
# Left open, they drew edge strips and scan nets from the spine down the channel, along the south margin and up the
# east margin, up to 3 mm, and the repair at global routing put buffers on them where no row is (DPL-0036). A wall
# on the vertical layers across each mouth, 15 um high so that it fills two global-routing cells, keeps these wires
# in the spine. The channel's walls leave TopMetal1 open, where a supply stripe joins the spine's grid to the
# partitions' grid. In the west and east margins TopMetal1 is taken by the supply ring.
set mouth_height 15.0
set mouths {}
foreach {x_low x_high layers} [list 0.0 $west_x {Metal2 Metal4} $channel_west $channel_east {Metal2 Metal4} \
  [expr {$east_x + $partition_width}] [ord::dbu_to_microns [$die xMax]] {Metal2 Metal4}] {
  foreach {y_low y_high} [list [expr {$spine_low - $mouth_height}] $spine_low $north_y [expr {$north_y + $mouth_height}]] {
    foreach layer_name $layers {
      odb::dbObstruction_create $block [$tech findLayer $layer_name] [ord::microns_to_dbu $x_low] \
        [ord::microns_to_dbu $y_low] [ord::microns_to_dbu $x_high] [ord::microns_to_dbu $y_high]
    }
    lappend mouths [list $x_low $y_low]
  }
}
puts "Macro placement: [llength $mouths] routing walls across the mouths of the channel and the west and east margins"

# Place the SRAMs as a 2 x 2 block in the spine, pins facing a middle channel
# The macros have every signal pin on the bottom edge, so the north row stays R0 and the south row is mirrored.
# The block starts 20 um east of the east partitions' west edge and ends at the east strip. Corners snap to the
# Metal2 pitch across and the Metal1 pitch up.
set sram_master [[lindex $srams 0 1] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set sram_gap $::env(SRAM_GAP_UM)
set middle_channel $::env(SRAM_CHANNEL_UM)
set block_west [expr {$east_x + 20.0}]
set midline [expr {$die_height / 2.0}]
set sram_places [list \
  [list $block_west [expr {$midline + $middle_channel / 2.0}] R0] \
  [list [expr {$block_west + $sram_width + $sram_gap}] [expr {$midline + $middle_channel / 2.0}] R0] \
  [list $block_west [expr {$midline - $middle_channel / 2.0 - $sram_height}] MX] \
  [list [expr {$block_west + $sram_width + $sram_gap}] [expr {$midline - $middle_channel / 2.0 - $sram_height}] MX]]
foreach entry [lsort -dictionary -index 0 $srams] place $sram_places {
  lassign $place x y orientation
  set x [expr {round($x / 0.48) * 0.48}]
  set y [expr {round($y / 0.42) * 0.42}]
  set inst [lindex $entry 1]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "Macro placement: %s at (%.2f, %.2f) %s" [$inst getName] $x $y $orientation]
}

# Fix them all
foreach entry [concat $partitions $srams] {
  [lindex $entry 1] setPlacementStatus FIRM
}
