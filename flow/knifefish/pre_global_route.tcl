# Top routing layers and partition antennas

source $::env(FLOW_LIBRARY)/query.tcl

# Reserve capacity by layer
# Metal3 keeps 0.4 of its tracks free, not 0.5, because the wires between the west partitions and the east strip
# overflowed it at the SRAM block's west corners and at the east end of its middle channel.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# Route every net on the signal layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "Global route: signals and clocks on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# Route the clock trunk and the clock nets across the SRAMs alone, in sessions of their own
# global_route.tcl lays these routes in once the rest is routed. The router stopped with GRT-0229 (over 300 wires on
# one TopMetal1 edge) on all of these nets in one call, on a second call in one session, and at the 1,064 um outline
# on the seven trunk nets together, where two of the double-width trunk nets meet at the east arm. Each trunk net
# alone, and each quarter of the others, routed with at most two wires on any edge. So each takes a session.
set ::env(CLOCK_SEGMENTS) $::env(RESULTS_DIR)/5_1_clock_routes.segments
set script [file join [file dirname [info script]] clock_route.tcl]
set trunk_sessions 7
set batches {}
for {set batch 0} {$batch < $trunk_sessions + 4} {incr batch} {
  lappend batches $batch
}
set commands {}
foreach batch $batches {
  lappend commands "CLOCK_ROUTE_BATCH=$batch CLOCK_ROUTE_TRUNK_BATCHES=$trunk_sessions\
    CLOCK_ROUTE_BATCHES=[llength $batches] openroad -exit -no_init -threads 2\
    $script > $::env(LOG_DIR)/5_1_clock_routes_$batch.log 2>&1 &"
}
exec sh -c "[join $commands { }] wait"
foreach batch $batches {
  if { [catch {exec grep -q "^Clock routes:" $::env(LOG_DIR)/5_1_clock_routes_$batch.log}] } {
    utl::error FLW 920 "Global route: clock routes of batch $batch failed, see $::env(LOG_DIR)/5_1_clock_routes_$batch.log"
  }
}
set segments [open $::env(CLOCK_SEGMENTS) w]
foreach batch $batches {
  set batch_file [open $::env(CLOCK_SEGMENTS).$batch]
  puts -nonewline $segments [read $batch_file]
  close $batch_file
}
close $segments
puts "Global route: clock routes in $::env(CLOCK_SEGMENTS)"

# Put an antenna diode beside each partition input and each top gate that a partition drives
# The partition abstract carries no antenna figures, so the router's check cannot see the gates behind a partition
# pin, nor a partition's drivers as diffusion. The strip inputs have no rows beside them, and their top wiring is the
# 10 um from the die edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set midline [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set ::diode_count 0

proc place_diode { net x y } {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode [odb::dbInst_create [ord::get_db_block] $master partition_antenna_$::diode_count]
  $diode setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::diode_count
}

set protected_gates 0
foreach partition [instances_of_master channel_partition] {
  set box [$partition getBBox]
  set inner_y [expr {[ord::dbu_to_microns [$box yMin]] > $midline ? [ord::dbu_to_microns [$box yMin]] - 8.0 :
    [ord::dbu_to_microns [$box yMax]] + 4.0}]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    # The clock tap nets are kept from edits, and run only the few microns from a tap buffer to its pin
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net isDoNotTouch] } {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [ord::dbu_to_microns [$pin_box xMin]]
    set pin_y [ord::dbu_to_microns [$pin_box yMin]]
    if { [$iterm isInputSignal] } {
      if { abs($pin_y - $inner_y) < 20.0 } {
        place_diode $net $pin_x $inner_y
      }
      continue
    }
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if { [$load isInputSignal] && [[$gate getMaster] getType] eq "CORE" } {
        lassign [$gate getLocation] gate_x gate_y
        place_diode $net [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]
        incr protected_gates
      }
    }
  }
}
puts "Global route: $::diode_count antenna diodes, [expr {$::diode_count - $protected_gates}] at partition inputs and\
  $protected_gates at top gates that partitions drive"

# Legalize the diodes and tie their supplies
detailed_placement
check_placement -verbose
global_connect
