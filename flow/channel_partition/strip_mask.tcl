# Channel partition strip mask ECO

source $::env(FLOW_LIBRARY)/clocks.tcl
source $::env(FLOW_LIBRARY)/slack.tcl
source $::env(FLOW_LIBRARY)/query.tcl
source $::env(FLOW_LIBRARY)/eco.tcl

# Load release 1.0's routed partition with sign-off's extraction of each corner
# The constraints come after the extraction, because their port budgets refer to the mean clock arrival. The scan
# controls stay free, as in the flow, so that the chain links are timed too.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set corners {slow fast}
set spefs [list $::env(ECO_SLOW_SPEF) $::env(ECO_FAST_SPEF)]
foreach corner $corners spef $spefs {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_dir $::env(RESULTS_DIR)
set srams [lmap inst [instances_of_master RM_IHPSG13_2P_512x32_c2_bm_bist] {$inst getName}]
set start_cells [llength [$block getInsts]]

# Report the start's timing and clock sinks
report_corner_slack "ECO start" $corners
report_clock_tree $corners $srams $::env(PARTITION_LATENCY_BUDGET) $::env(SKEW_LIMIT) {*}$::env(READ_CLOCK_LEAD_RANGE)

# Take the fill out and open the incremental global route, with the release flow's layers and reserves
remove_fillers
puts "ECO: [expr {$start_cells - [llength [$block getInsts]]}] fill cells removed"
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Plan the patch from the resynthesized netlist against this database, and apply it
set ::eco_changed_nets {}
set ::eco_changed_pins {}
set ::eco_new_insts {}
set ::eco_removed_insts {}
write_connectivity $eco_dir/strip_mask_start.txt
exec $::env(PYTHON_EXE) $::env(ECO_PLANNER) --patched $::env(ECO_PATCHED_JSON) --top $::env(DESIGN_NAME) \
  --start $eco_dir/strip_mask_start.txt --prefix eco_strip_mask --scan-chains $::env(SCAN_CHAINS) \
  --tcl $eco_dir/strip_mask_patch.tcl --summary $eco_dir/strip_mask_patch.json >@ stdout 2>@ stderr
source $eco_dir/strip_mask_patch.tcl
global_connect
puts "ECO: [llength $::eco_new_insts] cells added, [llength $::eco_removed_insts] removed:\
  [join $::eco_removed_insts { }]"

# Place the new cells beside their logic, every start cell locked
eco_legalize
check_placement -verbose

# Win back the patch's area from cells with slack to spare, since the outline is frozen
eco_recover_area $::env(ECO_AREA_SETUP_MARGIN) $::env(ECO_AREA_HOLD_MARGIN)

# Take the wires off every net whose pins changed, the re-stitched chain links included, and route them globally
foreach name [lsort -unique $::eco_changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Time the patch with the changed nets on their global routes and every other net extracted
eco_annotate $corners $spefs $eco_dir
report_corner_slack "ECO global route" $corners
report_clock_tree $corners $srams $::env(PARTITION_LATENCY_BUDGET) $::env(SKEW_LIMIT) {*}$::env(READ_CLOCK_LEAD_RANGE)

# Mend hold and removal at the new and reconnected register inputs
set endpoints {}
foreach name [lsort -unique $::eco_changed_pins] {
  lassign [split $name /] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst ne "NULL" && $pin_name in {D SCD RESET_B} && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend endpoints $name
  }
}
puts "ECO: [llength $endpoints] new or reconnected register inputs"
eco_repair_hold $endpoints $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_CELL) eco_strip_mask $corners $spefs $eco_dir
report_corner_slack "ECO after hold repair" $corners
foreach corner $corners {
  report_checks -path_delay min -corner $corner -group_path_count 3 -format end
}
set worst_setup {}
set worst_hold {}
foreach name $endpoints {
  set setup [eco_pin_slack $name max]
  set hold [eco_pin_slack $name min]
  if {$setup ne "" && ($worst_setup eq "" || $setup < [lindex $worst_setup 0])} {
    set worst_setup [list $setup $name]
  }
  if {$hold ne "" && ($worst_hold eq "" || $hold < [lindex $worst_hold 0])} {
    set worst_hold [list $hold $name]
  }
}
puts [format "ECO: new and reconnected register inputs, worst setup %.3f ns at %s, worst hold %.3f ns at %s" \
  {*}$worst_setup {*}$worst_hold]

# Save the patched database on its global routes, with the nets to route again and the new cells
write_db $eco_dir/5_4_strip_mask_global_route.odb
set out [open $eco_dir/strip_mask_new_cells.list w]
puts $out [join $::eco_new_insts "\n"]
close $out
puts "ECO: wrote $eco_dir/5_4_strip_mask_global_route.odb"
