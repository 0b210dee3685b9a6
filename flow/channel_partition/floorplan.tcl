# Channel partition floorplan

source $::env(FLOW_LIBRARY)/query.tcl

# Swap flops for mux-scan flops
# This must come before the power grid, which scan_replace does not survive on this kit.
scan_replace
puts "Floorplan: [llength [instances_of_master sg13g2_sdfrbpq_1]] flops replaced by sg13g2_sdfrbpq_1"

# Measure the standard-cell area against the free core
set block [ord::get_db_block]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set free_area [expr {$core_area - $sram_area}]
set growth $::env(AREA_GROWTH)
set limit $::env(MAX_UTILIZATION_PCT)
set expected [expr {100.0 * $growth * $cell_area / $free_area}]
set die [$block getDieArea]
set margins [ord::dbu_to_microns [expr {[$die dx] - [$core dx]}]]
set smallest [expr {sqrt($growth * $cell_area / ($limit / 100.0) + $sram_area) + $margins}]
puts [format "Floorplan: cell area %.0f um2 after scan, free core %.0f um2 (core %.0f less SRAMs %.0f)" \
  $cell_area $free_area $core_area $sram_area]
puts [format "Floorplan: %.2f x cell area is %.1f%% of the free core, limit %s%%" $growth $expected $limit]
puts [format "Floorplan: smallest square outline for the limit is %.0f um, outline is %s um" \
  $smallest $::env(PARTITION_SIZE)]
if {$expected > $limit} {
  error "Floorplan: outline too small for the synthesized area"
}
