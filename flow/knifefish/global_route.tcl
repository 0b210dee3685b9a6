# Top global routing report

source $::env(FLOW_LIBRARY)/slack.tcl

set corners {slow fast}
estimate_parasitics -global_routing

# Report timing with global-route parasitics
report_corner_slack "Global route" $corners
report_hold_buffers "Global route"
report_checks -scenes slow -path_delay max -group_path_count 5 -format end
report_checks -scenes fast -path_delay min -group_path_count 5 -format end

# Report the layers of the clock trunk
foreach net [[ord::get_db_block] getNets] {
  if { [string match htree_* [$net getName]] } {
    set layers {}
    foreach guide [$net getGuides] {
      dict incr layers [[$guide getLayer] getName]
    }
    puts "Global route: [$net getName] on [lsort [dict keys $layers]]"
  }
}
