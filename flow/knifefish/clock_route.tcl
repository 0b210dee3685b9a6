# Clock routes alone

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set block [ord::get_db_block]

# Take the H-tree trunk
set clock_nets {}
foreach net [$block getNets] {
  if { [string match htree_*_net [$net getName]] && ![string match htree_tap_* [$net getName]] } {
    lappend clock_nets [$net getName]
  }
}
set trunk_count [llength $clock_nets]

# Take the clock nets with pins on both sides of an SRAM
# The SRAMs block Metal1 to Metal4, so these nets can cross them only on TopMetal1. Routed with the signals, they
# went around the SRAM block instead, and some registers behind a clock gate arrived 0.7 ns late.
set srams {}
foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    lappend srams [$inst getBBox]
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net getName] in $clock_nets } {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach sram $srams {
    set below 0
    set above 0
    set beside 0
    foreach pin $pins {
      if { [$pin yMax] <= [$sram yMin] } {
        set below 1
      } elseif { [$pin yMin] >= [$sram yMax] } {
        set above 1
      }
      if { [$pin xMax] > [$sram xMin] && [$pin xMin] < [$sram xMax] } {
        set beside 1
      }
    }
    if { $below && $above && $beside } {
      lappend clock_nets [$net getName]
      break
    }
  }
}

# Route one trunk net, or one share of the others, alone on Metal5 and TopMetal1
# On the lower layers too, the router took even a leaf net of eight registers round the SRAM block. The first batches
# take one trunk net each, and the rest share out the other nets.
set_routing_layers -signal Metal5-$::env(MAX_ROUTING_LAYER)
pin_access

# Route the nets listed in CLOCK_ROUTE_NET_FILE, if set, together in this session
# global_route.tcl lists there the clock nets that the router took far round, one name a line.
if { [info exists ::env(CLOCK_ROUTE_NET_FILE)] } {
  set channel [open $::env(CLOCK_ROUTE_NET_FILE)]
  set named [split [string trim [read $channel]] "\n"]
  close $channel
  set_nets_to_route $named
  global_route
  write_global_route_segments $::env(CLOCK_SEGMENTS)
  puts "Clock routes: [llength $named] listed nets in $::env(CLOCK_SEGMENTS)"
  exit
}

set trunk [lrange $clock_nets 0 [expr {$trunk_count - 1}]]
set branches [lrange $clock_nets $trunk_count end]
set trunk_batches $::env(CLOCK_ROUTE_TRUNK_BATCHES)
if { $trunk_count != $trunk_batches } {
  utl::error FLW 921 "Clock routes: $trunk_count trunk nets for $trunk_batches trunk sessions"
}
set shares [expr {$::env(CLOCK_ROUTE_BATCHES) - $trunk_batches}]
set share [expr {([llength $branches] + $shares - 1) / $shares}]
set index $::env(CLOCK_ROUTE_BATCH)
if { $index < $trunk_batches } {
  set batch [lrange $trunk $index $index]
} else {
  set first [expr {($index - $trunk_batches) * $share}]
  set batch [lrange $branches $first [expr {$first + $share - 1}]]
}
if { [llength $batch] } {
  set_nets_to_route $batch
  global_route
  write_global_route_segments $::env(CLOCK_SEGMENTS).$index
} else {
  close [open $::env(CLOCK_SEGMENTS).$index w]
}
puts "Clock routes: batch $index of $trunk_count trunk nets and [llength $branches] nets across the SRAMs,\
  [llength $batch] nets in $::env(CLOCK_SEGMENTS).$index"
