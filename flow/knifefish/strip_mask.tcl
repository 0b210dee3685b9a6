# Top strip mask ECO

source $::env(FLOW_LIBRARY)/slack.tcl

# Load release 1.0's routed top with the patched partition's timing views
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)
set corners {slow fast}
set eco_dir $::env(RESULTS_DIR)

# Check that the partition's abstract is the one the top was routed with
# The patch changes no pin, blockage or outline, so the top's wiring to the partitions stands as it is.
proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}
if {[read_file $::env(PARTITION_VIEWS)/channel_partition.lef] ne [read_file $::env(ECO_START_PARTITION_LEF)]} {
  utl::error FLW 930 "ECO: the patched partition's abstract differs from the one the top was routed with"
}
puts "ECO: the patched partition's abstract equals the one the top was routed with"

# Time the top with the patched partition
# Release 1.0's top meets every check with these views, so no cell or wire of the top changes.
report_corner_slack "ECO" $corners
set failing 0
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene $side]] < 0} {
      incr failing
    }
  }
}
if {$failing > 0} {
  utl::error FLW 931 "ECO: the top misses timing with the patched partition, and needs a repair of its own"
}

# Hand the unchanged database to the final report, which merges the patched partition's layout into the top's
write_db $eco_dir/6_1_fill.odb
file copy -force $::env(ECO_START_SDC) $eco_dir/6_1_fill.sdc
puts "ECO: wrote $eco_dir/6_1_fill.odb"
