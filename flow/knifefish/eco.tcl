# Top post-route repair

source $::env(FLOW_LIBRARY)/slack.tcl
source $::env(FLOW_LIBRARY)/query.tcl

# Load the routed database with both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set corners {slow fast}
set block [ord::get_db_block]
set eco_dir $::env(RESULTS_DIR)

# Annotate both corners with the final report's extraction
# The extraction is nominal, and sign-off takes 1.12 of it at the slow corner, so the repair keeps ECO_SLEW_MARGIN and
# ECO_CAP_MARGIN percent of every limit in hand. Extracting in this session is avoided, because the detailed router
# then read some kept wires as diagonal (DRT-1010) and stopped.
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SOURCE_SPEF)
}

# Count the slew and capacitance violators over both corners
# The fanout count is left out, since sta::max_fanout_violation_count crashes on this database.
proc electrical_violators { stage } {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts "ECO: $stage, $slew slew and $capacitance capacitance violators"
  if { $slew + $capacitance > 0 } {
    report_check_types -max_slew -max_capacitance -violators
  }
}

# Keep the strip port nets as they are
# They run the 10 um from the die edge to their partition, where the margin has no row for a buffer.
foreach port [$block getBTerms] {
  if { [string match strip_* [$port getName]] } {
    [$port getNet] setDoNotTouch 1
  }
}

# Set the routing layers and reserves of the global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# Note each cell's master and place before the repair
report_corner_slack "ECO" $corners
electrical_violators "before the repair"
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Repair on the extracted wires
# The new nets have no extraction, and the estimate serves for them (EST-0027).
global_route -start_incremental
remove_fillers
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
    dict set changed $name $inst
  }
}
puts "ECO: repair changed [dict size $changed] cells"

# Legalize the new and resized cells around the others
foreach inst [$block getInsts] {
  if { ![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}
check_placement -verbose

# Take the wires off every net on a new, resized or moved cell
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
       [lindex [dict get $before $name] 1] eq [$inst getLocation] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}

# Route again every net whose wires cross a new, resized or moved cell
# Only nets with guides can be ripped up, and the kept wires over a new cell blocked its pins.
set boxes {}
dict for {name inst} $changed {
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu 1.0]
  lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
    [expr {[$box yMax] + $halo}]]
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $nets [$net getName]] } {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set crossing 0
  while { !$crossing && [$paths getNextPath $path] } {
    while { !$crossing && [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      foreach box $boxes {
        lassign $box x_low y_low x_high y_high
        if { [$shape xMax] >= $x_low && [$shape xMin] <= $x_high && [$shape yMax] >= $y_low && [$shape yMin] <= $y_high } {
          set crossing 1
          break
        }
      }
    }
  }
  if { $crossing } {
    dict set nets [$net getName] $net
  }
}

# Route the H-tree trunk again from its own guides
# The detailed router holds the trunk's kept wires to their non-default rule against the grid, and cannot mend them
# without their guides.
if { [dict size $nets] > 0 } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getNonDefaultRule] ne "NULL" } {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $nets] nets to route again"
global_route -end_incremental

# Keep guides on the rerouted nets alone
# With guides on every net, the detailed router routes the whole design again over the wires already there.
foreach net [$block getNets] {
  if { ![dict exists $nets [$net getName]] } {
    $net clearGuides
  }
}

# Route, and repair antennas on the rerouted nets
if { [dict size $nets] > 0 } {
  set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
    repair_antennas
    detailed_route {*}$route_args
  }
}

# Fill the rows again and tie the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
connect_supply_pins
report_hold_buffers "ECO"
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log

# Hand the database to the final report, which extracts the repaired wires
write_db $eco_dir/6_1_fill.odb
file copy -force $::env(ECO_SOURCE_SDC) $eco_dir/6_1_fill.sdc
puts "ECO: wrote $eco_dir/6_1_fill.odb"
