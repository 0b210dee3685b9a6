# Slack and repair summaries

# Print setup and hold WNS and TNS at each corner.
proc report_corner_slack {stage corners} {
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# Print the cell count, the standard-cell area and the share of it that hold repair added, and return that share in
# percent. Hold repair names its buffers holdN, inside the hierarchy too.
proc report_hold_buffers {stage} {
  set cells 0
  set cell_area 0.0
  set hold_cells 0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  puts [format "%s: %d cells, %.0f um2; %d hold buffers, %.0f um2, %.2f%% of the cell area" $stage $cells $cell_area \
    $hold_cells $hold_area $share]
  return $share
}
