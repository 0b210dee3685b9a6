# Hold buffer share check

source [file dirname [info script]]/verdict.tcl

set level $::env(LEVEL)
set database $::env(LEVEL_DB)
set limit $::env(HOLD_AREA_LIMIT_PCT)
set name hold_buffers_$level
require_file $name $database "$level database"
read_db $database
puts "Hold buffers: $database"

# Sum the cell area and the hold repair's share of it
# Hold repair names the buffers it inserts holdN, under the module's path in a hierarchical netlist, and may pick a
# delay cell for them. A delay cell under another name is counted too, so that no hold repair is missed.
set cell_area 0.0
set hold_area 0.0
set named 0
set delay_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
    incr named
  } elseif {[string match sg13g2_dlygate* [$master getName]]} {
    incr delay_cells
  } else {
    continue
  }
  set hold_area [expr {$hold_area + $area}]
}
puts [format "Hold buffers: %d named holdN, %d other delay cells, %.0f of %.0f um2 of cells" $named $delay_cells \
  $hold_area $cell_area]

set share [expr {100.0 * $hold_area / $cell_area}]
judge $name [expr {$share >= $limit}] [format "%.2f%% of the %s cell area" $share $level] "under $limit%"
finish_targets
