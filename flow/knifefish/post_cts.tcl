# Top timing after the clock tree

source $::env(FLOW_LIBRARY)/slack.tcl
source $::env(FLOW_LIBRARY)/query.tcl

set corners {slow fast}
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Late arrival of the rising clock edge at a pin object, in ns
proc arrival { pin corner } {
  sta::worst_slack_cmd max
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ (\S+) \S+ \S+ \^ \(clock} [$path tag] -> scene] && $scene eq $corner } {
      set time [sta::time_sta_ui [$path arrival]]
      if { $found eq "" || $time > $found } {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin slow]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Walk the delay line from the centre buffer, first stage first
proc delay_line {} {
  set line {}
  set net [[[[ord::get_db_block] findInst htree_centre] findITerm X] getNet]
  while { 1 } {
    set next ""
    foreach iterm [$net getITerms] {
      if { [string match top_delay_* [[$iterm getInst] getName]] && [$iterm isInputSignal] } {
        set next [$iterm getInst]
      }
    }
    if { $next eq "" } {
      return $line
    }
    lappend line $next
    set net [[$next findITerm X] getNet]
  }
}

# Move each tree buffer that stands far from its loads to their middle
# The tree builder leaves a buffer at its branch point even when all its loads lie to one side. In one run
# clkbuf_5_29_0_clk_top_regs stood 750 um east of its six leaves, across an SRAM, their inputs slewed 0.5 ns at the
# estimate, and they were the latest leaves of the tree. A buffer whose loads' centroid lies more than
# TREE_BUFFER_REACH_UM from it is moved to that centroid, so that its parent drives the long wire to one input.
set moved_buffers 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] } {
    continue
  }
  set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lrange [$iterm getAvgXY] 1 2
  }]
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
  lassign [$inst getLocation] buffer_x buffer_y
  set distance [ord::dbu_to_microns [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]]
  if { $distance > $::env(TREE_BUFFER_REACH_UM) } {
    $inst setLocation $x $y
    incr moved_buffers
    puts [format "Clocks: %s moved %.0f um to the middle of its %d loads" [$inst getName] $distance [llength $loads]]
  }
}
detailed_placement
estimate_parasitics -placement
puts "Clocks: $moved_buffers tree buffers moved to their loads"

# Read the partition's clock insertion from its slow Liberty view
set liberty [open $::env(PARTITION_VIEWS)/channel_partition_slow.lib]
set text [read $liberty]
close $liberty
regexp {pin\("?clk"?\)\s*\{(.*?)\n    \}} $text -> clock_pin
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $clock_pin -> partition_min
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $clock_pin -> partition_max
set partition_insertion [expr {($partition_min + $partition_max) / 2.0}]
puts [format "Clocks: partition insertion %.3f to %.3f ns, taken as %.3f ns at the mean" $partition_min $partition_max \
  $partition_insertion]

# Collect the top's own clk registers
set partition_pins [lmap inst [instances_of_master channel_partition] {get_pins [$inst getName]/clk}]
set srams [instances_of_master RM_IHPSG13_1P_512x32_c2_bm_bist]
set register_pins {}
foreach pin [lsort -unique [get_pins [all_registers -clock clk -clock_pins]]] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if { $master ne "channel_partition" && ![string match RM_IHPSG13_* $master] } {
    lappend register_pins $pin
  }
}
puts "Clocks: [llength $register_pins] top registers and [llength $srams] SRAMs on clk"

# Trim the delay line until the top registers arrive with the partitions' registers
# Stages come off or go on at the line's start, next to the centre buffer.
# The centre net is kept from timing repair, and is released here for these edits only.
set centre_net [[[$block findInst htree_centre] findITerm X] getNet]
$centre_net setDoNotTouch 0
for {set round 1} {$round <= 3} {incr round} {
  set line [delay_line]
  set target [expr {[mean_arrival $partition_pins] + $partition_insertion}]
  set top_mean [mean_arrival $register_pins]
  set stage_delay [expr {([arrival [get_pins [[lindex $line end] getName]/X] slow] - [arrival [get_pins htree_centre/X] slow]) \
    / [llength $line]}]
  set change [expr {int(round(($target - $top_mean) / $stage_delay))}]
  puts [format "Clocks: partition registers at %.3f ns, top registers at %.3f ns, %d line stages of %.3f ns, change %d" \
    $target $top_mean [llength $line] $stage_delay $change]
  if { $change == 0 || ($change < 0 && [llength $line] == 1) } {
    break
  }
  if { $change < 0 } {
    set keep [lrange $line [expr {min(-$change, [llength $line] - 1)}] end]
    set first [lindex $keep 0]
    foreach inst [lrange $line 0 [expr {[llength $line] - [llength $keep] - 1}]] {
      set output_net [[$inst findITerm X] getNet]
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
    }
    [$first findITerm A] disconnect
    [$first findITerm A] connect $centre_net
  } else {
    set first [lindex $line 0]
    set location [$first getLocation]
    for {set stage 1} {$stage <= $change} {incr stage} {
      insert_buffer -buffer_cell $::env(TOP_DELAY_BUFFER) -load_pins [get_pins [$first getName]/A] \
        -buffer_name top_delay_0_$round$stage -net_name top_delay_0_$round${stage}_net \
        -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
      set first [$block findInst top_delay_0_$round$stage]
    }
  }
  estimate_parasitics -placement
}

# Clock each ring SRAM ahead of its logic
# The SRAM gets a buffer of its own, fed from the point of the line or the register tree that brings it nearest to
# SRAM_READ_LEAD ahead of the top registers' mean.
set top_mean [mean_arrival $register_pins]
set sram_target [expr {$top_mean - $::env(SRAM_READ_LEAD)}]
set sources [list $centre_net]
foreach inst [delay_line] {
  lappend sources [[$inst findITerm X] getNet]
}
set pending [list [lindex $sources end]]
while { [llength $pending] } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [[$inst getMaster] getType] ne "CORE" || [$inst findITerm X] eq "NULL" } {
      continue
    }
    # Dummy loads that balance the tree have no output net
    set tree_net [[$inst findITerm X] getNet]
    if { $tree_net ne "NULL" } {
      lappend sources $tree_net
      lappend pending $tree_net
    }
  }
}
foreach sram $srams {
  set pin [get_pins [$sram getName]/A_CLK]
  set buffer_name [string map {/ _ . _ \\ {} [ _ ] _} [$sram getName]]_clock
  set box [[$sram findITerm A_CLK] getBBox]
  insert_buffer -buffer_cell [lindex $::env(SRAM_CLOCK_BUFFERS) 0] -load_pins $pin -buffer_name $buffer_name \
    -net_name ${buffer_name}_net -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set buffer [[[[$sram findITerm A_CLK] getNet] getFirstOutput] getInst]
  set buffer_input [$buffer findITerm A]
  # Try the six sources whose own arrival lies closest under the target, less the buffer's typical delay, with each
  # buffer size. Distance counts 0.3 ps a micron, so that a near source wins a tie. A source that already drives the
  # fanout limit of 8 is passed over.
  set ranked [lsort -real -index 0 [lmap source $sources {
    set driver [$source getFirstOutput]
    if { [llength [$source getITerms]] > 8 } {
      continue
    }
    set time [arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [ord::dbu_to_microns [expr {abs($driver_x - [$box xMin]) + abs($driver_y - [$box yMin])}]]
    list [expr {abs($sram_target - $::env(SRAM_CLOCK_STAGE_NS) - $time) + 0.0003 * $distance}] $source
  }]]
  set best ""
  foreach entry [lrange $ranked 0 5] {
    set source [lindex $entry 1]
    $buffer_input disconnect
    $buffer_input connect $source
    foreach cell $::env(SRAM_CLOCK_BUFFERS) {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set time [arrival $pin slow]
      if { $best eq "" || abs($time - $sram_target) < abs([lindex $best 0] - $sram_target) } {
        set best [list $time $source $cell]
      }
    }
  }
  lassign $best time source cell
  $buffer_input disconnect
  $buffer_input connect $source
  $buffer swapMaster [[ord::get_db] findMaster $cell]
  estimate_parasitics -placement
  puts [format "Clocks: %s from %s through %s at %.3f ns, %.3f ns ahead of the top registers" [$sram getName] \
    [$source getName] $cell $time [expr {$top_mean - $time}]]
}
$centre_net setDoNotTouch 1
global_connect
set_dont_touch [get_cells top_delay_*]
estimate_parasitics -placement

# Read the constraints against the built tree
# SDC_FILE is unset in this stage, so the flow passes the functional SDC as TOP_SDC.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack "Clock tree" $corners

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired tree
report_corner_slack "Clock tree repaired" $corners
report_hold_buffers "Clock tree repaired"
foreach corner $corners {
  set taps [lmap pin $partition_pins {arrival $pin $corner}]
  set registers [lsort -real [lmap pin $register_pins {arrival $pin $corner}]]
  puts [format "Clocks: %s taps %s, spread %.3f ns; top registers %.3f to %.3f ns" $corner \
    [join [lmap tap $taps {format %.3f $tap}] " "] \
    [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}] [lindex $registers 0] [lindex $registers end]]
}
report_checks -scenes slow -path_delay max -group_path_count 5 -format end
report_checks -scenes fast -path_delay min -group_path_count 5 -format end

# Connect the supplies of the new buffers
global_connect

# Tie the H-tree buffers' supplies, which global_connect leaves open because they are kept from edits
connect_supply_pins
