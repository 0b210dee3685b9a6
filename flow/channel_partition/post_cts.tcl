# Channel partition timing after the clock tree

source $::env(FLOW_LIBRARY)/query.tcl
source $::env(FLOW_LIBRARY)/clocks.tcl
source $::env(FLOW_LIBRARY)/slack.tcl

set corners {slow fast}
set srams [lmap inst [instances_of_master RM_IHPSG13_2P_512x32_c2_bm_bist] {$inst getName}]
set read_clocks [get_pins [lmap sram $srams {string cat $sram /A_CLK}]]
set block [ord::get_db_block]

# Split each tree buffer's loads into groups within the fanout limit, in order of x, each under a buffer of its own.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set loads [lmap entry [lsort -integer -index 0 $loads] {lindex $entry 1}]
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set pins [lmap iterm $members {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
      set x [expr {[tcl::mathop::+ {*}[lmap iterm $members {lindex [$iterm getAvgXY] 1}]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap iterm $members {lindex [$iterm getAvgXY] 2}]] / [llength $members]}]
      insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins [get_pins $pins] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name [$inst getName]_split
    }
    puts "Clocks: [$inst getName] drove [llength $loads] loads, now $groups buffers"
  }
}

# Keep the tree within the fanout limit
# The tree builder left the roots of some small gated trees driving 16 buffers, over the cells' limit of 8.
split_clock_fanout 8

# Buffer the clock at its pin
# The tree builder puts its root buffer at the middle of the sinks, so the port would drive about 0.16 pF of wire
# from the inner edge and add 0.3 to 0.45 ns to every sink. A buffer at the pin drives that wire instead.
set clock_pin_box [[$block findBTerm clk] getBBox]
set clock_location [list [ord::dbu_to_microns [$clock_pin_box xMin]] \
  [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + 2.0}]]
insert_buffer -buffer_cell $::env(CLOCK_ENTRY_BUFFER) -net [get_nets clk] -location $clock_location \
  -buffer_name clock_entry -net_name clock_entry_net
puts "Clocks: entry buffer at $clock_location"

# Time the built tree
# The placement SDC gave A_CLK its lead as ideal latency, which a propagated clock would still add. Remove it.
unset_clock_latency $read_clocks
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $corners $srams 99 99 -99 99

# Build the read-clock lead
# The tree builder balances A_CLK with B_CLK. Give each A_CLK a buffer of its own, and feed that buffer from the
# lowest level of the tree above its leaf that gives A_CLK at least READ_CLOCK_LEAD of lead at the slow corner, through
# the buffer size that comes nearest that lead from above. The levels are 0.1 to 0.2 ns apart. One SRAM's first level
# past 0.4 ns gave 0.555 ns, which routing took to 0.743 ns, and the level below gave 0.347 ns, which routing took
# to 0.496 ns and left its read data 29 ps short at sign-off.
set lead_target $::env(READ_CLOCK_LEAD)
foreach sram $srams {
  set macro [$block findInst $sram]
  set leaf_net [[$macro findITerm A_CLK] getNet]
  set leaf_buffer [[$leaf_net getFirstOutput] getInst]
  set buffer_cell [[$leaf_buffer getMaster] getName]
  set buffer_name [string map {. _ / _} $sram]_read_clock
  set pin_box [[$macro findITerm A_CLK] getBBox]
  set location [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [$pin_box yMin]]]
  insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $sram/A_CLK] -buffer_name $buffer_name \
    -net_name ${buffer_name}_net -location $location
  set buffer [[[[$macro findITerm A_CLK] getNet] getFirstOutput] getInst]
  set buffer_input [$buffer findITerm A]

  # Climb the tree one level at a time
  set source_net $leaf_net
  set lead -99
  while {$lead < $lead_target} {
    set driver [$source_net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "Clocks: $sram A_CLK reaches the clock port with a lead of [format %.3f $lead] ns"
      break
    }
    set driver_input [[$driver getInst] findITerm A]
    if {$driver_input eq "NULL"} {
      error "Clocks: the tree above $sram/A_CLK has a cell without input A: [[$driver getInst] getName]"
    }
    set source_net [$driver_input getNet]
    $buffer_input disconnect
    $buffer_input connect $source_net
    estimate_parasitics -placement
    set lead [expr {[clock_arrival $sram/B_CLK slow max] - [clock_arrival $sram/A_CLK slow max]}]
    puts [format "Clocks: %s A_CLK from net %s, lead %.3f ns" $sram [$source_net getName] $lead]
  }

  # Take the buffer size on that level whose lead comes nearest the target from above
  # A smaller buffer delays A_CLK in steps finer than a level.
  set choices {}
  foreach cell $::env(READ_CLOCK_BUFFERS) {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set lead [expr {[clock_arrival $sram/B_CLK slow max] - [clock_arrival $sram/A_CLK slow max]}]
    puts [format "Clocks: %s A_CLK from net %s through %s, lead %.3f ns" $sram [$source_net getName] $cell $lead]
    set miss [expr {$lead >= $lead_target ? $lead - $lead_target : 99 + $lead_target - $lead}]
    lappend choices [list $miss $source_net $cell $lead]
  }
  lassign [lindex [lsort -real -index 0 $choices] 0] miss chosen_net chosen_cell lead
  $buffer_input disconnect
  $buffer_input connect $chosen_net
  $buffer swapMaster [[ord::get_db] findMaster $chosen_cell]
  estimate_parasitics -placement
  puts [format "Clocks: %s A_CLK from net %s through %s, lead %.3f ns" $sram [$chosen_net getName] $chosen_cell \
    [expr {[clock_arrival $sram/B_CLK slow max] - [clock_arrival $sram/A_CLK slow max]}]]
}

# Clock each overflow flag from a buffer of its own, fed from the net that feeds its SRAM's write clock leaf
# The flag's path starts at the read data, as the write data's does, so it needs the read clock's lead as well, and
# the tree may clock it earlier than B_CLK. In one run it clocked u_histogram0.overflow 0.38 ns before B_CLK (slow
# corner), and the flag missed setup by 7 ps at sign-off, while every path that the flag starts had 2.9 ns or more to
# spare. The flag is placed with the logic that it feeds, about 600 um from the B_CLK leaf. On the B_CLK net itself
# it took a clock pin buffer in the post-route repair and arrived 0.2 ns after B_CLK, past the skew limit. A buffer
# beside the flag loaded the leaf's input net with that wire and made B_CLK 0.09 ns later on the routed partition,
# and one beside the leaf left 0.12 ns of slew at the flag at the tree's estimate. So the buffer stands halfway
# between them. Its size is the one that brings the flag nearest to B_CLK at the slow corner, among those that leave
# the flag's clock slew a fifth under the post-route repair's limit for a clock pin buffer.
foreach sram $srams {
  set engine [join [lrange [split $sram .] 0 end-2] .]
  set flag [$block findInst "${engine}.overflow\$_DFF_P_"]
  if {$flag eq "NULL"} {
    error "Clocks: no overflow flag ${engine}.overflow\$_DFF_P_ beside $sram"
  }
  set write_leaf [[[[[$block findInst $sram] findITerm B_CLK] getNet] getFirstOutput] getInst]
  set feed_net [[$write_leaf findITerm A] getNet]
  set buffer_name [string map {. _} $engine]_overflow_clock
  lassign [$write_leaf getLocation] leaf_x leaf_y
  lassign [$flag getLocation] flag_x flag_y
  insert_buffer -buffer_cell [lindex $::env(READ_CLOCK_BUFFERS) 0] -load_pins [get_pins [$flag getName]/CLK] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net \
    -location [list [ord::dbu_to_microns [expr {($leaf_x + $flag_x) / 2}]] \
      [ord::dbu_to_microns [expr {($leaf_y + $flag_y) / 2}]]]
  set buffer [[[[$flag findITerm CLK] getNet] getFirstOutput] getInst]
  [[$flag findITerm CLK] getNet] setSigType CLOCK
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $feed_net
  set choices {}
  foreach cell $::env(READ_CLOCK_BUFFERS) {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set offset [expr {[clock_arrival [$flag getName]/CLK slow max] - [clock_arrival $sram/B_CLK slow max]}]
    set slew [get_property [get_pins [$flag getName]/CLK] slew_max]
    if {$slew <= 0.8 * $::env(ECO_CLOCK_PIN_SLEW)} {
      lappend choices [list [expr {abs($offset)}] $cell $offset]
    }
  }
  if {![llength $choices]} {
    error "Clocks: no buffer size keeps the clock slew at [$flag getName] within 80% of $::env(ECO_CLOCK_PIN_SLEW) ns"
  }
  lassign [lindex [lsort -real -index 0 $choices] 0] miss cell offset
  $buffer swapMaster [[ord::get_db] findMaster $cell]
  estimate_parasitics -placement
  puts [format "Clocks: %s from net %s through %s, %.3f ns from B_CLK of %s (slow)" [$flag getName] \
    [$feed_net getName] $cell $offset $sram]
}

# Check the fanout again after the lead buffers
split_clock_fanout 8

# Read the constraints against the built tree
# SDC_FILE is unset in this stage, so the flow passes the functional SDC as PARTITION_SDC.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]

# Repair the main reset to a margin
# Hold repair puts delay cells on the reset tree, for its removal checks and the clock gates' enables, and
# routing and antenna diodes slow the tree further. In one run that took its recovery and gate-enable paths 0.05
# to 0.31 ns past the input budget at sign-off, where the flow had seen them meet. From here to the end of the
# flow rst_n arrives RESET_REPAIR_MARGIN later than its budget, which keeps hold repair off its tightest
# branches; sign-off and the views read the budget itself.
set_input_delay {*}[at_mean_arrival clk] -max [expr {4.5 + $::env(RESET_REPAIR_MARGIN)}] [get_ports rst_n]
estimate_parasitics -placement
report_corner_slack "Clock tree" $corners

# Repair setup and hold at both corners
repair_timing_helper

# Delay the reset pins that still miss removal
# With the reset margin, hold repair leaves a few reset pins that hang near the tree's root, on flip-flops whose
# gated clocks arrive late, short of removal at the fast corner. Each gets delay cells of its own in front of it,
# which its late clock leaves room for in recovery.
for {set round 1} {$round <= 3} {incr round} {
  set short_pins {}
  foreach pin [get_pins */RESET_B] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $::env(RESET_REMOVAL_MARGIN)} {
      lappend short_pins $pin
    }
  }
  if {![llength $short_pins]} {
    break
  }
  foreach pin $short_pins {
    set name [string map {. _ / _ [ _ ] _ $ _} [get_full_name $pin]]_removal$round
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name $name -net_name ${name}_net
  }
  estimate_parasitics -placement
  puts "Reset: [llength $short_pins] reset pins short of removal, a delay cell each (round $round)"
}

# Recover area off the critical paths
# The outline is fixed, and the partition's cells fill it to within 0.3% of its utilization target. Downsize
# cells with setup slack to spare. Clock tree cells, clock gates, hold delay cells, ties, antenna diodes, the
# drivers of SRAM pins, whose transition limit is tighter than the cells' own, and the cells that SRAM outputs
# drive, which start the histogram loop's one-cycle path, keep their size. No cell may become a delay cell: in
# one run the recovery swapped 92 buffers for delay cells, one of them (a buf_8) on a register read path that
# then missed setup by 0.222 ns at sign-off, and took an SRAM output's buf_4 down to a buf_1.
set area_kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isFiller]} {
    continue
  }
  set keep [regexp {dlygate|tie|antenna|slgcp} [$master getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$keep || $net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      set keep 1
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          set keep 1
        }
      }
    } elseif {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
        set keep 1
      }
    }
  }
  if {$keep} {
    $inst setDoNotTouch 1
    incr area_kept
  }
}
set delay_cells [get_lib_cells */sg13g2_dlygate*]
if {![llength $delay_cells]} {
  error "Area: no delay cells found to bar from the area recovery"
}
set_dont_use $delay_cells
report_hold_buffers "Before area recovery"
repair_timing -recover_power 100 -setup_margin $::env(AREA_RECOVERY_SETUP_MARGIN)
unset_dont_use $delay_cells
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
puts "Area: $area_kept cells kept their size"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired tree
report_corner_slack "Clock tree repaired" $corners
report_hold_buffers "Clock tree repaired"
report_clock_tree $corners $srams $::env(PARTITION_LATENCY_BUDGET) $::env(SKEW_LIMIT) \
  {*}$::env(READ_CLOCK_LEAD_RANGE)
foreach sram $srams {
  puts "Clocks: histogram loop of $sram"
  report_checks -scenes slow -path_delay max -from [get_pins $sram/A_CLK] -to [get_pins $sram/B_DIN*] -format end
}
report_checks -scenes fast -path_delay min -group_path_count 5 -format end
report_checks -scenes slow -path_delay max -group_path_count 5 -format end

# Connect the supplies of the new buffers
global_connect
