# Top clock routes and global routing report

source $::env(FLOW_LIBRARY)/slack.tcl

# Lay in the clock routes found alone
# The global router gives its clock layer range to every clock net that drives no register, the inner nets of the
# trees below the trunk too, and those overflowed TopMetal1 over the SRAM grid. So the clock nets take the signal
# layers here, and clock_route.tcl routes alone the H-tree trunk, on Metal5 and TopMetal1, and the clock nets that
# cross the SRAMs. Their routes replace these nets' guides, which the detailed router follows. The estimate in this
# session still reads the routes found here, with the rest.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set grid_x [concat [$grid getGridX] [[$block getDieArea] xMax]]
set grid_y [concat [$grid getGridY] [[$block getDieArea] yMax]]
set channel [open $::env(CLOCK_SEGMENTS)]
set clock_nets {}
foreach line [split [read $channel] "\n"] {
  if { [regexp {^(\d+) (\d+) (\S+) (\d+) (\d+) (\S+)$} $line -> x_a y_a layer_a x_b y_b layer_b] } {
    set low [$tech findLayer $layer_a]
    set high [$tech findLayer $layer_b]
    if { [$low getRoutingLevel] > [$high getRoutingLevel] } {
      lassign [list $high $low] low high
    }
    set box [list]
    foreach value [list [expr {min($x_a, $x_b)}] [expr {min($y_a, $y_b)}]] lines [list $grid_x $grid_y] {
      lappend box [lindex $lines [expr {[lsearch -sorted -integer -bisect $lines $value]}]]
    }
    foreach value [list [expr {max($x_a, $x_b)}] [expr {max($y_a, $y_b)}]] lines [list $grid_x $grid_y] {
      lappend box [lindex $lines [expr {[lsearch -sorted -integer -bisect $lines $value] + 1}]]
    }
    set guide [odb::dbGuide_create $net $low $high [odb::new_Rect {*}$box] 0]
    $guide setIsConnectedToTerm [expr {[$low getName] eq "Metal1"}]
  } elseif { [regexp {^(\S+)$} $line -> name] && $name ne "(" && $name ne ")" } {
    set net [$block findNet $name]
    lappend clock_nets $net
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
}
close $channel

# Report the layers of the clock trunk
foreach net $clock_nets {
  if { ![string match htree_* [$net getName]] } {
    continue
  }
  set layers {}
  foreach guide [$net getGuides] {
    if { [$guide getLayer] eq [$guide getViaLayer] } {
      dict incr layers [[$guide getLayer] getName]
    }
  }
  puts "Global route: [$net getName] runs on [lsort [dict keys $layers]]"
}
puts "Global route: guides laid in for [llength $clock_nets] clock nets"

# Report timing with global-route parasitics
set corners {slow fast}
estimate_parasitics -global_routing
report_corner_slack "Global route" $corners
report_hold_buffers "Global route"
report_checks -scenes slow -path_delay max -group_path_count 5 -format end
report_checks -scenes fast -path_delay min -group_path_count 5 -format end
