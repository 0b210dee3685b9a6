# Post-route repair of a level, the top's or the partition's

source $::env(FLOW_LIBRARY)/slack.tcl
source $::env(FLOW_LIBRARY)/query.tcl

# Load the routed database with both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_PARASITICS_FILE)
set corners {slow fast}
set block [ord::get_db_block]
set eco_dir $::env(RESULTS_DIR)

# Annotate each corner with its own extraction
# The extraction is made in a session of its own, because the detailed router here then read some kept wires as
# diagonal (DRT-1010) and stopped.
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)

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

# Find the point halfway along a routed wire, by the length of its segments
proc routed_midpoint { wire } {
  set segments {}
  set total 0
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { ![$shape isVia] } {
        set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
        lappend segments [list $length [expr {([$shape xMin] + [$shape xMax]) / 2}] \
          [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        incr total $length
      }
    }
  }
  set run 0
  foreach segment $segments {
    lassign $segment length x y
    incr run $length
    if { 2 * $run >= $total } {
      return [list $x $y]
    }
  }
  return [lrange [lindex $segments end] 1 2]
}

# Keep the nets of the ports that ECO_KEEP_PORTS names (none if unset) as they are
# At the top, each strip port net runs the few microns from its port to its port buffer in the strip margin.
set keep_ports [expr {[info exists ::env(ECO_KEEP_PORTS)] ? $::env(ECO_KEEP_PORTS) : {}}]
foreach port [$block getBTerms] {
  foreach pattern $keep_ports {
    if { [string match $pattern [$port getName]] } {
      [$port getNet] setDoNotTouch 1
    }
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

# Repair slew, capacitance, setup and hold on the extracted wires
# The new nets have no extraction, and the estimate serves for them (EST-0027).
global_route -start_incremental
remove_fillers

# Give each register clock pin that a long tree net leaves slow a buffer of its own beside it
# No repair in the flow works on clock nets, and sign-off holds register clock pins to 150 ps at the typical corner.
# The buffer delays that register's clock by about 0.1 ns, which the timing repair below sees.
set clock_pin_buffers 0
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set slew [get_property $pin slew_max]
  if { [[$inst getMaster] getType] eq "BLOCK" || $slew <= $::env(ECO_CLOCK_PIN_SLEW) } {
    continue
  }
  lassign [$inst getLocation] x y
  incr clock_pin_buffers
  insert_buffer -buffer_cell $::env(ECO_CLOCK_PIN_BUFFER) -load_pins $pin -buffer_name eco_clock_$clock_pin_buffers \
    -net_name eco_clock_${clock_pin_buffers}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  [[sta::sta_to_db_pin $pin] getNet] setSigType CLOCK
  puts [format "ECO: clock pin buffer for %s, %.3f ns" [get_full_name $pin] $slew]
}
puts "ECO: $clock_pin_buffers register clock pins given a buffer"

# Split the loads of a clock buffer over the cells' fanout limit into groups, each under a copy of the buffer
# The tree builder can leave a root driving 16 buffers (clkbuf_0_hclk at the top in one run), and no repair in the
# flow works on clock nets. The loads are grouped in order of x, each group's copy sits at the group's middle, and
# every load gets the same one more stage. The limit is ECO_CLOCK_FANOUT, or the cells' own fanout limit of 8 where
# a level's configuration does not set it.
set clock_fanout [expr {[info exists ::env(ECO_CLOCK_FANOUT)] ? $::env(ECO_CLOCK_FANOUT) : 8}]
set clock_splits 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || [$inst isDoNotTouch] } {
    continue
  }
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if { ![$output isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm]
      }
    }
    if { [llength $loads] <= $clock_fanout } {
      continue
    }
    set loads [lmap entry [lsort -integer -index 0 $loads] {lindex $entry 1}]
    set groups [expr {int(ceil([llength $loads] / double($clock_fanout)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set pins [lmap iterm $members {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
      set x [expr {[tcl::mathop::+ {*}[lmap iterm $members {lindex [$iterm getAvgXY] 1}]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap iterm $members {lindex [$iterm getAvgXY] 2}]] / [llength $members]}]
      incr clock_splits
      insert_buffer -buffer_cell [$master getName] -load_pins [get_pins $pins] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_clock_split_$clock_splits \
        -net_name eco_clock_split_${clock_splits}_net
      [[lindex $members 0] getNet] setSigType CLOCK
    }
    puts "ECO: clock driver [$inst getName] drove [llength $loads] loads, now $groups copies of it"
  }
}
puts "ECO: $clock_splits clock buffers added for fanout"

# Delay each ring SRAM's read clock that leads the top registers by more than ECO_READ_CLOCK_LEAD_MAX
# The tree step sets the lead at SRAM_READ_LEAD on the estimate. In one run the routed top's registers came 0.1 ns
# before the partitions' and the ring SRAMs' A_CLK 0.40 ns before the top registers, at 2.112 to 2.177 ns in flat
# timing, while the partitions' B_CLK and overflow flags came at 2.92 to 2.98 ns: 0.866 ns of skew over all sinks.
# Such a read clock gets one more buffer beside its pin, of the size in ECO_READ_CLOCK_BUFFERS that leaves the
# largest lead within the limit. Only the top sets the limit.
if { [info exists ::env(ECO_READ_CLOCK_LEAD_MAX)] } {
  proc rise_arrival { pin } {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ \S+ \^ \(clock} [$path tag] -> scene] && $scene eq "slow" } {
        set time [sta::time_sta_ui [$path arrival]]
        if { $found eq "" || $time > $found } {
          set found $time
        }
      }
    }
    $paths finish
    return $found
  }
  sta::worst_slack_cmd max
  set times {}
  foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if { $master eq "channel_partition" || [string match RM_IHPSG13_* $master] } {
      continue
    }
    lappend times [rise_arrival $pin]
  }
  set register_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set read_clock_buffers 0
  foreach sram [instances_of_master $::env(ECO_READ_CLOCK_SRAM)] {
    set pin [get_pins [$sram getName]/A_CLK]
    set lead [expr {$register_mean - [rise_arrival $pin]}]
    if { $lead <= $::env(ECO_READ_CLOCK_LEAD_MAX) } {
      puts [format "ECO: %s A_CLK %.3f ns ahead of the top registers" [$sram getName] $lead]
      continue
    }
    set box [[$sram findITerm A_CLK] getBBox]
    incr read_clock_buffers
    insert_buffer -buffer_cell [lindex $::env(ECO_READ_CLOCK_BUFFERS) 0] -load_pins $pin \
      -buffer_name eco_read_clock_$read_clock_buffers -net_name eco_read_clock_${read_clock_buffers}_net \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    [[$sram findITerm A_CLK] getNet] setSigType CLOCK
    set buffer [[[[$sram findITerm A_CLK] getNet] getFirstOutput] getInst]
    set best ""
    foreach cell $::env(ECO_READ_CLOCK_BUFFERS) {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      sta::worst_slack_cmd max
      set new_lead [expr {$register_mean - [rise_arrival $pin]}]
      if { $new_lead <= $::env(ECO_READ_CLOCK_LEAD_MAX) && ($best eq "" || $new_lead > [lindex $best 1]) } {
        set best [list $cell $new_lead]
      }
    }
    if { $best eq "" } {
      utl::error FLW 925 "ECO: no cell of ECO_READ_CLOCK_BUFFERS brings [$sram getName] A_CLK within the lead limit"
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    puts [format "ECO: %s A_CLK %.3f ns ahead of the top registers, now %.3f ns behind an %s" [$sram getName] $lead \
      [lindex $best 1] [lindex $best 0]]
  }
  puts "ECO: $read_clock_buffers SRAM read clocks given a buffer"
}

# Replace the repeaters of a failing SRAM read path by two buffers
# Where global placement puts a read register above or below the SRAM rows, the global router can take the SRAM
# output round the whole block, and the repair after it lines that detour with repeaters, which the timing repair can
# only resize. Such a chain is taken out. The SRAM output then drives a strong buffer beside its pin, which drives one
# beside the register over a route of the router's choosing.
set rebuffered 0
foreach path_end [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 100 \
  -endpoint_path_count 1] {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set source [sta::sta_to_db_pin $start]
  set load [sta::sta_to_db_pin [$path_end pin]]
  if { $source eq "NULL" || $load eq "NULL" || [[[$source getInst] getMaster] getType] ne "BLOCK" } {
    continue
  }
  set chain {}
  set pure 1
  foreach pin [lrange [$path pins] 1 end] {
    if { $pin eq $start } {
      break
    }
    if { [get_property $pin direction] ne "output" } {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { ![get_property [get_lib_cells -of_objects [$pin instance]] is_buffer] || [llength [$net getITerms]] != 2 } {
      set pure 0
      break
    }
    lappend chain $inst
  }
  if { !$pure || [llength $chain] < 2 } {
    continue
  }
  set source_net [$source getNet]
  set chain_nets {}
  foreach inst $chain {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend chain_nets [$iterm getNet]
      }
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
  }
  foreach net $chain_nets {
    odb::dbNet_destroy $net
  }
  if { [$source_net getWire] ne "NULL" } {
    odb::dbWire_destroy [$source_net getWire]
  }
  $load connect $source_net
  lassign [[$load getInst] getLocation] load_x load_y
  set source_box [$source getBBox]
  incr rebuffered
  insert_buffer -buffer_cell $::env(ECO_READ_LOAD_BUFFER) -load_pins [get_pins [$load getName /]] \
    -buffer_name eco_read_${rebuffered}_load -net_name eco_read_${rebuffered}_load_net \
    -location [list [ord::dbu_to_microns $load_x] [ord::dbu_to_microns $load_y]]
  insert_buffer -buffer_cell $::env(ECO_READ_SOURCE_BUFFER) -load_pins [get_pins eco_read_${rebuffered}_load/A] \
    -buffer_name eco_read_${rebuffered}_source -net_name eco_read_${rebuffered}_source_net \
    -location [list [ord::dbu_to_microns [$source_box xMin]] [ord::dbu_to_microns [$source_box yMin]]]
  puts [format "ECO: %d repeaters from %s to %s replaced by two buffers" [llength $chain] [$source getName /] \
    [$load getName /]]
}
puts "ECO: $rebuffered SRAM read paths given two buffers in place of their repeaters"

# Repair slew and capacitance in the first round only
# repair_design places and sizes its buffers by the cells' places, and nothing judges a later round's changes on
# their wires. In one run the second round gave the 890 um routed net to a partition SRAM's B_ADDR[7] an
# sg13g2_buf_1, which drove 145 fF with 1.23 ns of slew at sign-off. A later round, which does not rebuffer
# (ECO_TIMING_ARGS has -skip_buffering), splits its violators along their routed wires below instead.
set timing_args [expr {[info exists ::env(ECO_TIMING_ARGS)] ? $::env(ECO_TIMING_ARGS) : {}}]
if { "-skip_buffering" ni $timing_args } {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
}

# Split each net that still misses its slew or capacitance limit at the point halfway along its routed wire
# repair_design judges a wire from its cells' places, so it leaves a net that the router took round the SRAM block
# as it was. Each such net gets a buffer beside its driver and one halfway along its wire, which drives the loads.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set report [sta::redirect_string_end]
set split_nets [dict create]
foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $report] {
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  if { $net ne "NULL" && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL" } {
    dict set split_nets [$net getName] $net
  }
}
set split 0
dict for {name net} $split_nets {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [$net getWire] eq "NULL" } {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
  lassign [routed_midpoint [$net getWire]] middle_x middle_y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  incr split
  insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -load_pins $loads -buffer_name eco_split_${split}_middle \
    -net_name eco_split_${split}_middle_net -location [list [ord::dbu_to_microns $middle_x] [ord::dbu_to_microns $middle_y]]
  insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -load_pins [get_pins eco_split_${split}_middle/A] \
    -buffer_name eco_split_${split}_driver -net_name eco_split_${split}_driver_net \
    -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]]
  puts "ECO: split $name at ([ord::dbu_to_microns $middle_x], [ord::dbu_to_microns $middle_y])"
}
puts "ECO: $split nets split along their wires"
# Pin swaps and buffer removal would change nets on cells that keep their master and place, which the rerouting
# below does not see, so the timing repair makes neither.
# A later round gives ECO_TIMING_ARGS, since it reads global routes that the round before left on cells that its
# antenna repair pushed aside: the resizer's rebuffering there stopped with RSZ-0074 on a partition.
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap \
  -skip_buffer_removal {*}$timing_args
report_corner_slack "ECO repaired" $corners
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

# Route again globally every net that has neither wires nor guides
# Some nets on cells that the timing repair changed lost their guides in the incremental pass, and the antenna repair
# takes the wires off the nets of the cells that its diodes push aside. Such a net gets back the guides that it had
# before this stage, and a new net is marked for the incremental global router by reconnecting a pin.
set ::saved_guides [dict create]
proc open_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0 &&
         [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend found $net
    }
  }
  return $found
}
proc guide_open_nets { stage } {
  set found [open_nets]
  puts "ECO: [llength $found] nets without wires or guides $stage"
  foreach net $found {
    if { [dict exists $::saved_guides [$net getName]] } {
      foreach guide [dict get $::saved_guides [$net getName]] {
        lassign $guide layer via_layer x_low y_low x_high y_high
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_low $y_low $x_high $y_high] 0
      }
    }
  }
  set found [open_nets]
  if { [llength $found] == 0 } {
    return
  }
  global_route -start_incremental
  foreach net $found {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
  set found [open_nets]
  if { [llength $found] > 0 } {
    utl::error FLW 910 "ECO: [llength $found] nets still without guides, first [[lindex $found 0] getName]"
  }
}
guide_open_nets "after the global route"

# Keep guides on the rerouted nets alone
# With guides on every net, the detailed router routes the whole design again over the wires already there.
foreach net [$block getNets] {
  if { ![dict exists $nets [$net getName]] } {
    dict set ::saved_guides [$net getName] [lmap guide [$net getGuides] {
      set box [$guide getBox]
      list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    $net clearGuides
  }
}

# Route, and repair antennas on the rerouted nets
set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]
if { [dict size $nets] > 0 } {
  detailed_route {*}$route_args
  for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
    repair_antennas
    guide_open_nets "after antenna repair $pass"
    detailed_route {*}$route_args
  }
}

# Route again, from new global routes, any net that the detailed router left without wires
# In a second round on a partition the router left a port net (strip_phase[42]) unrouted, with its guides in place.
proc unrouted_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL" &&
         [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend found $net
    }
  }
  return $found
}
for {set pass 1} {$pass <= 2 && [llength [set unrouted [unrouted_nets]]] > 0} {incr pass} {
  puts "ECO: [llength $unrouted] nets left without wires, first [[lindex $unrouted 0] getName], routed again from new\
    global routes (pass $pass)"
  global_route -start_incremental
  foreach net $unrouted {
    $net clearGuides
    set iterm [lindex [$net getITerms] 0]
    if { $iterm ne "" } {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
}

# Stop on a net left without wires
set open_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend open_nets [$net getName]
  }
}
if { [llength $open_nets] > 0 } {
  utl::error FLW 911 "ECO: [llength $open_nets] nets without wires, first [lindex $open_nets 0]"
}

# Fill the rows again and tie the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
connect_supply_pins
report_hold_buffers "ECO"
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log

# Give the other nets back their guides, so that a later repair round can route any net again
set restored 0
dict for {name guides} $::saved_guides {
  set net [$block findNet $name]
  if { $net eq "NULL" || [llength [$net getGuides]] > 0 } {
    continue
  }
  foreach guide $guides {
    lassign $guide layer via_layer x_low y_low x_high y_high
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_low $y_low $x_high $y_high] 0
  }
  incr restored
}
puts "ECO: guides given back to $restored nets"

# Hand the database to the final report, which extracts the repaired wires
write_db $eco_dir/6_1_fill.odb
file copy -force $::env(ECO_SOURCE_SDC) $eco_dir/6_1_fill.sdc
puts "ECO: wrote $eco_dir/6_1_fill.odb"
