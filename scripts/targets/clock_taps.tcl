# Clock tap spread check at the top

source [file dirname [info script]]/verdict.tcl
source $::env(FLOW_LIBRARY)/clocks.tcl

set corner $::env(TAP_CORNER)
set database $::env(TOP_DB)
set name clock_taps_$corner
require_file $name $database "top database"
require_file $name $::env(TOP_SDC) "top constraints"
set partition_lib $::env(PARTITION_VIEWS)/channel_partition_$corner.lib
require_file $name $partition_lib "partition Liberty view"

# Read the top with the partition's view at one corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner_files [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $corner_files $corner] cell_library sram_corner
define_corners $corner
read_liberty -corner $corner $platform/lib/$cell_library.lib
read_liberty -corner $corner $sram_views/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib
read_liberty -corner $corner $partition_lib
read_db $database
puts "Clock taps: $database at the $corner corner"

# Read the constraints against the built tree, with extracted or estimated wires
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
# A SPEF path may hold % for the kit's corner name (slow_1p08V_125C), so that each corner reads its own extraction.
set spef [string map [list % [string map {sg13g2_stdcell_ ""} $cell_library]] $::env(TOP_SPEF)]
if {$spef ne ""} {
  require_file $name $spef "top SPEF"
  read_spef $spef
  read_sdc $::env(TOP_SDC)
  read_spef $spef
  puts "Clock taps: parasitics from $spef"
} else {
  source $platform/setRC.tcl
  read_sdc $::env(TOP_SDC)
  estimate_parasitics -placement
  puts "Clock taps: parasitics estimated from the placement"
}
set_propagated_clock [all_clocks]

# Measure the late arrival at each partition clock pin
set arrivals {}
foreach partition {u_partition0 u_partition1 u_partition2 u_partition3} {
  set pin [get_pins -quiet $partition/clk]
  if {$pin eq ""} {
    cannot_run $name "no clock pin $partition/clk"
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$drivers eq ""} {
    cannot_run $name "$partition/clk is fed straight from the port, with no clock tree"
  }
  set arrival [clock_arrival $partition/clk $corner max]
  lappend arrivals $arrival
  puts [format "Clock taps: %s/clk %.3f ns from %s" $partition $arrival [get_full_name $drivers]]
}

set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
judge $name [expr {$spread > $::env(TAP_SPREAD_LIMIT_NS)}] [format "tap spread %.3f ns at the %s corner" $spread $corner] \
  "at most $::env(TAP_SPREAD_LIMIT_NS) ns"
finish_targets
