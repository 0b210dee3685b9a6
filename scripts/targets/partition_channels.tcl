# Channel width check between partitions

source [file dirname [info script]]/verdict.tcl

set database $::env(TOP_DB)
set limit $::env(CHANNEL_LIMIT_UM)
require_file channels $database "top database"
read_db $database
puts "Channels: $database"

# Find the partition outlines
set outlines {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "channel_partition"} {
    continue
  }
  set box [$inst getBBox]
  lappend outlines [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  puts [format "Channels: %s from (%.2f, %.2f) to (%.2f, %.2f), %s" {*}[lindex $outlines end] [$inst getOrient]]
}
if {[llength $outlines] != 4} {
  cannot_run channels "[llength $outlines] partition instances, expected 4"
}
set outlines [lsort -index 0 $outlines]

# Measure the gap between each pair of facing outlines
# Partitions side by side face each other across a plain channel. Partitions one above the other face each other across
# the spine, which holds the top logic and is not a channel.
set widest ""
set channels 0
for {set i 0} {$i < 4} {incr i} {
  for {set j [expr {$i + 1}]} {$j < 4} {incr j} {
    lassign [lindex $outlines $i] first ax0 ay0 ax1 ay1
    lassign [lindex $outlines $j] second bx0 by0 bx1 by1
    set x_gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set y_gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$y_gap < 0 && $x_gap >= 0} {
      puts [format "Channels: %s to %s, channel %.2f um" $first $second $x_gap]
      incr channels
      if {$widest eq "" || $x_gap > $widest} {
        set widest $x_gap
      }
    } elseif {$x_gap < 0 && $y_gap >= 0} {
      puts [format "Channels: %s to %s, spine %.2f um" $first $second $y_gap]
    } elseif {$x_gap < 0 && $y_gap < 0} {
      cannot_run channels "$first overlaps $second"
    }
  }
}
if {$channels != 2} {
  cannot_run channels "$channels channels between side-by-side partitions, expected 2"
}

judge channels [expr {$widest > $limit}] [format "widest channel %.2f um" $widest] "at most $limit um"
finish_targets
