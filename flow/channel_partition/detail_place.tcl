# Channel partition detailed placement

# Share tie cells
# The floorplan gives every tied pin a tie cell of its own, and each flip-flop without an asynchronous reset ties
# its RESET_B high. Ties of single pins within TIE_SHARE_DISTANCE_UM of each other in x and y share one cell, up to
# the cells' fanout limit, and the others are removed, which leaves no overlap to legalize. Most ties hold the
# SRAMs' unused BIST, mask and port A data pins, which lie side by side along the macros' pin edges.
proc tie_output_net {tie} {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set block [ord::get_db_block]
set tie_reach [ord::microns_to_dbu $::env(TIE_SHARE_DISTANCE_UM)]
set ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne "sg13g2_tiehi" && $master ne "sg13g2_tielo"} {
    continue
  }
  set net [tie_output_net $inst]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    continue
  }
  lappend ties [list {*}[$inst getLocation] $master $inst]
}
set ties [lsort -integer -index 0 $ties]
set shared [dict create]
set removed 0
for {set first 0} {$first < [llength $ties]} {incr first} {
  if {[dict exists $shared $first]} {
    continue
  }
  lassign [lindex $ties $first] x y master keeper
  set keeper_net [tie_output_net $keeper]
  set loads 1
  for {set other [expr {$first + 1}]} {$other < [llength $ties] && $loads < 8} {incr other} {
    lassign [lindex $ties $other] other_x other_y other_master tie
    if {$other_x - $x > $tie_reach} {
      break
    }
    if {[dict exists $shared $other] || $other_master ne $master || abs($other_y - $y) > $tie_reach} {
      continue
    }
    set tie_net [tie_output_net $tie]
    foreach iterm [$tie_net getITerms] {
      if {[$iterm getInst] ne $tie} {
        $iterm disconnect
        $iterm connect $keeper_net
      }
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
    dict set shared $other 1
    incr loads
    incr removed
  }
}
puts "Placement: [llength $ties] single-pin tie cells, $removed removed by sharing"

# Repair setup with placement parasitics
# Hold waits for the clock tree, so only setup is repaired here. This sizes up the reset and scan enable trees
# that repair_design built for slew alone.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "Placement: legal after setup repair"

# Connect the supplies of buffers added by repair_design and repair_timing
global_connect
