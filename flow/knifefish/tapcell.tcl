# Rows

# Cut the rows 5 um clear of every macro. The kit needs no well taps.
cut_rows -halo_width_x 5 -halo_width_y 5

# Take the rows out of the channel between the west and east partitions
# No cell may stand there, and the rails of rows left in it would need a strap of their own with vias through the
# walls at the channel's mouths.
set block [ord::get_db_block]
set channel_west 0
set channel_east [[$block getDieArea] xMax]
set die_centre [expr {$channel_east / 2}]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "channel_partition" } {
    set box [$inst getBBox]
    if { [$box xMax] < $die_centre } {
      set channel_west [expr {max($channel_west, [$box xMax])}]
    } else {
      set channel_east [expr {min($channel_east, [$box xMin])}]
    }
  }
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] >= $channel_west && [$box xMax] <= $channel_east } {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Rows: $removed rows taken out of the channel"
