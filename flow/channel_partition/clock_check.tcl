# Channel partition clock tree and hold buffer check

source $::env(FLOW_LIBRARY)/checks.tcl
source $::env(FLOW_LIBRARY)/clocks.tcl
source $::env(FLOW_LIBRARY)/corners.tcl
source $::env(FLOW_LIBRARY)/query.tcl
source $::env(FLOW_LIBRARY)/slack.tcl

# Load the routed partition at one corner
set corner $::env(CHECK_CORNER)
read_corner_views $corner
read_db $::env(PARTITION_DB)
read_corner_constraints $corner $::env(PARTITION_SDC) $::env(PARTITION_SPEF) held
puts "Clock check: $::env(PARTITION_DB) at the $corner corner"

# Check skew and the read-clock lead
# The lead is set at the slow corner, where the histogram loop is timed, and only reported at the others.
set srams [lmap inst [instances_of_master RM_IHPSG13_2P_512x32_c2_bm_bist] {$inst getName}]
# At the other corners the window handed to report_clock_tree is wide enough that no lead can leave it, and the
# verdict says that the lead is reported there, not checked.
if {$corner eq "slow"} {
  lassign $::env(READ_CLOCK_LEAD_RANGE) lead_min lead_max
  set lead_rule "read-clock lead $lead_min to $lead_max ns"
} else {
  lassign {-99 99} lead_min lead_max
  set lead_rule "read-clock lead reported, not checked, at the $corner corner"
}
set misses [report_clock_tree [list $corner] $srams $::env(PARTITION_LATENCY_BUDGET) $::env(SKEW_LIMIT) \
  $lead_min $lead_max]
check_result clock_tree $misses "skew within $::env(SKEW_LIMIT) ns, $lead_rule"

# Check the hold buffer share
set share [report_hold_buffers "Clock check"]
check_result hold_buffers [expr {$share >= $::env(HOLD_AREA_LIMIT_PCT)}] \
  [format "%.2f%% of the cell area, limit %s%%" $share $::env(HOLD_AREA_LIMIT_PCT)]

# Report slack and the histogram loops
report_corner_slack "Clock check" [list $corner]
foreach sram $srams {
  puts "Clock check: histogram loop of $sram"
  report_checks -path_delay max -from [get_pins $sram/A_CLK] -to [get_pins $sram/B_DIN*] -format end
}

finish_checks
