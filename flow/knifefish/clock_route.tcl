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

# Route them alone on Metal5 and TopMetal1, in two batches
# On the lower layers too, the router took even a leaf net of eight registers round the SRAM block. All of them in
# one call stopped the router with GRT-0229 (301 wires on one TopMetal1 edge beside the H-tree centre), while each
# half, trunk included, routed with at most two wires on any edge. The batches' routes are written one after the
# other.
set_routing_layers -signal Metal5-$::env(MAX_ROUTING_LAYER)
pin_access
set trunk [lrange $clock_nets 0 [expr {$trunk_count - 1}]]
set branches [lrange $clock_nets $trunk_count end]
set half [expr {([llength $branches] + 1) / 2}]
set segments [open $::env(CLOCK_SEGMENTS) w]
foreach batch [list [concat $trunk [lrange $branches 0 [expr {$half - 1}]]] [lrange $branches $half end]] {
  if { [llength $batch] == 0 } {
    continue
  }
  set_nets_to_route $batch
  global_route
  write_global_route_segments $::env(CLOCK_SEGMENTS).batch
  set batch_file [open $::env(CLOCK_SEGMENTS).batch]
  puts -nonewline $segments [read $batch_file]
  close $batch_file
}
close $segments
file delete $::env(CLOCK_SEGMENTS).batch
puts "Clock routes: $trunk_count trunk nets and [llength $branches] nets across the SRAMs in $::env(CLOCK_SEGMENTS)"
