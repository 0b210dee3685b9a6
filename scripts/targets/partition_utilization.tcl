# Partition utilization check

source [file dirname [info script]]/verdict.tcl

set database $::env(PARTITION_DB)
set limit $::env(UTILIZATION_LIMIT_PCT)
require_file utilization $database "partition database"
read_db $database
set block [ord::get_db_block]
puts "Utilization: $database"

# Sum the standard cells, fill and decap excluded
set cell_area 0.0
set cells 0
set spacers 0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
  } elseif {[$master isFiller]} {
    incr spacers
  } else {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
  }
}
puts [format "Utilization: %d cells of %.0f um2, %d fill and decap cells left out" $cells $cell_area $spacers]

# Take the SRAM footprints out of the core
set core [$block getCoreArea]
set core_area [box_area $core]
set sram_area 0.0
foreach inst $srams {
  set box [$inst getBBox]
  set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  if {$width > 0 && $height > 0} {
    set sram_area [expr {$sram_area + [um $width] * [um $height]}]
  }
  puts [format "Utilization: %s footprint %.2f x %.2f um" [$inst getName] [um [$box getDX]] [um [$box getDY]]]
}
if {[llength $srams] != 2} {
  cannot_run utilization "[llength $srams] SRAMs in the partition, expected 2"
}
set free [expr {$core_area - $sram_area}]
puts [format "Utilization: core %.0f um2, SRAMs %.0f um2, free core %.0f um2" $core_area $sram_area $free]

set utilization [expr {100.0 * $cell_area / $free}]
judge utilization [expr {$utilization > $limit}] [format "%.2f%% of the free core" $utilization] "at most $limit%"
finish_targets
