# Channel partition strip mask ECO, detailed routing

source $::env(FLOW_LIBRARY)/slack.tcl
source $::env(FLOW_LIBRARY)/query.tcl
source $::env(FLOW_LIBRARY)/eco.tcl

# Load the patched partition on its global routes, with the nets that the patch changed and its new cells
source $::env(SCRIPTS_DIR)/util.tcl
set eco_dir $::env(RESULTS_DIR)
read_db $eco_dir/5_4_strip_mask_global_route.odb
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]
set file [open $eco_dir/changed_nets.txt]
set changed [lsort -unique [split [string trim [read $file]] "\n"]]
close $file
set file [open $eco_dir/strip_mask_new_cells.list]
set new_cells [split [string trim [read $file]] "\n"]
close $file

# Route every signal net again from its global route, and keep the clock nets' wires that the patch left alone
# With the unchanged nets' wires held, the new wires met them at the new cells' pins and the detailed router could
# not clear its violations in twelve iterations, so the signal nets are routed again whole, as in the release flow.
# The clock tree keeps its wires, and so its arrivals.
set reroute [lmap name $changed {expr {[$block findNet $name] ne "NULL" ? $name : [continue]}}]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {CLOCK POWER GROUND} && [$net getWire] ne "NULL"} {
    if {[llength [$net getGuides]] == 0} {
      utl::error FLW 923 "ECO: signal net [$net getName] has no global route to route again from"
    }
    odb::dbWire_destroy [$net getWire]
    lappend reroute [$net getName]
  }
}
eco_keep_guides [lsort -unique $reroute]

# Take the clock nets' non-default rules off while routing, and put them back after
# With the rules on, the router reported 277 spacing violations on release 1.0's own routed database, which
# sign-off's DRC passed, and a trial with them on (ECO_CLOCK_RULES_OFF=0) still had 377 after rerouting the clock
# nets that they named. With them off, signal wires may run at the minimum spacing beside the kept clock wires,
# which makes the partition's clock about 50 ps later at the slow corner. The clock wires keep the width and
# spacing that they were routed with.
set clock_rules [dict create]
foreach net [$block getNets] {
  if {$::env(ECO_CLOCK_RULES_OFF) && [$net getNonDefaultRule] ne "NULL"} {
    dict set clock_rules [$net getName] [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
puts "ECO: non-default rules taken off [dict size $clock_rules] nets while routing"
puts "ECO: [dict size $::eco_rerouted] nets to route again, [llength $changed] of them changed by the patch"

# Route, taking in the unchanged nets that the new wires meet, and repair antennas before the fill
set report_stem $::env(REPORTS_DIR)/strip_mask_drc
if {[eco_detailed_route $report_stem $::env(ECO_ROUTE_ITERATIONS) 2]} {
  utl::error FLW 921 "ECO: detailed routing left violations, see ${report_stem}_*.rpt"
}
for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
  puts "ECO: antenna repair, pass $pass"
  repair_antennas
  eco_guide_open_nets
  if {[eco_detailed_route ${report_stem}_antenna$pass $::env(ECO_ROUTE_ITERATIONS) 2]} {
    utl::error FLW 922 "ECO: detailed routing after antenna repair left violations"
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/strip_mask_antennas.log
puts "ECO: [dict size $::eco_rerouted] nets routed again in all"

dict for {name rule} $clock_rules {
  [$block findNet $name] setNonDefaultRule $rule
}

# Stop on a net left without wires
set open_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets] > 0} {
  utl::error FLW 920 "ECO: [llength $open_nets] nets without wires, first [lindex $open_nets 0]"
}

# Fill the rows again and tie the supplies
filler_placement $::env(FILL_CELLS)
global_connect
connect_supply_pins
report_hold_buffers "ECO"

# List the new cells' outlines for the close-up picture
set marks [open $eco_dir/strip_mask_new_cells.txt w]
foreach name $new_cells {
  set box [[$block findInst $name] getBBox]
  puts $marks [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $marks

# Hand the database to the final report, which extracts the routed wires
write_db $eco_dir/6_1_fill.odb
file copy -force $::env(ECO_START_SDC) $eco_dir/6_1_fill.sdc
puts "ECO: wrote $eco_dir/6_1_fill.odb"
