# Channel partition views

source $::env(FLOW_LIBRARY)/corners.tcl

set corner $::env(VIEW_CORNER)
set views $::env(PARTITION_VIEWS)

# Load the routed partition at one corner
# Each view is written in a session with its own corner alone, because with several corners loaded the model takes
# the slow corner's clock-to-output at every corner and hides hold misses at the top.
read_corner_views $corner
read_db $::env(PARTITION_DB)
puts "Views: $::env(PARTITION_DB) at the $corner corner"

# Read the constraints without port drivers
# The model would otherwise count the clock port's driving cell into every arc, and the top would read its hold
# from the partition as better than flat timing does. The test controls stay free, so that the model keeps the
# shift paths as well as the functional ones.
set sdc_text [read [set channel [open $::env(PARTITION_SDC)]]]
close $channel
set view_sdc $views/channel_partition_$corner.sdc
set channel [open $view_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp [split $sdc_text "\n"] {^\s*set_driving_cell}] "\n"]
close $channel
read_corner_constraints $corner $view_sdc $::env(PARTITION_SPEF) free
set_clock_latency -source 0 [all_clocks]

# Write the timing model
write_timing_model -library_name channel_partition_$corner $views/channel_partition_$corner.lib
puts "Views: wrote $views/channel_partition_$corner.lib"

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/channel_partition.lef
  puts "Views: wrote $views/channel_partition.lef"
}
