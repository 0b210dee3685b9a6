# Channel partition global routing

source $::env(FLOW_LIBRARY)/clocks.tcl
source $::env(FLOW_LIBRARY)/slack.tcl
source $::env(FLOW_LIBRARY)/query.tcl

set corners {slow fast}
set srams [lmap inst [instances_of_master RM_IHPSG13_2P_512x32_c2_bm_bist] {$inst getName}]

# Repair antennas
# Keep a margin under the ratio limits, since detailed routing lengthens some wires beyond their guides.
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose

# Judge slew and capacitance again after the antenna repair
# The stage's electrical repair ran before it, and the diodes load their nets and push cells aside. Repair any net
# that is now over a limit, and repair the antennas of the changed nets again.
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts "Global route: after antenna repair $round, $slew slew and $capacitance capacitance violators"
  if {$slew + $capacitance == 0} {
    break
  }
  if {$round == 3} {
    utl::error FLW 920 "Global route: slew or capacitance violators left after three antenna repairs"
  }
  report_check_types -max_slew -max_capacitance -violators
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  detailed_placement
  global_route -end_incremental
  repair_antennas -iterations 5 -ratio_margin 10
  check_placement -verbose
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing

# Report timing with global-route parasitics
report_corner_slack "Global route" $corners
report_hold_buffers "Global route"
report_clock_tree $corners $srams $::env(PARTITION_LATENCY_BUDGET) $::env(SKEW_LIMIT) \
  {*}$::env(READ_CLOCK_LEAD_RANGE)
foreach sram $srams {
  puts "Global route: histogram loop of $sram"
  report_checks -scenes slow -path_delay max -from [get_pins $sram/A_CLK] -to [get_pins $sram/B_DIN*] -format end
}
report_checks -scenes slow -path_delay max -group_path_count 5 -format end
report_checks -scenes fast -path_delay min -group_path_count 5 -format end
