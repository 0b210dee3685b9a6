# Channel partition pins

source $::env(FLOW_LIBRARY)/pins.tcl

lassign $::env(PIN_ZONE_X) zone_west zone_east
set clock_x $::env(CLOCK_PIN_X)

# Order the inner-edge pins by the data flow: bus and control west of the clock, read data and the trigger east
set west_pins [concat [bus_bits bus_wdata 32] [bus_bits bus_addr 10] bus_write bus_valid \
  rst_n bx_crossing scan_en test_mode [bus_bits scan_in 4]]
set east_pins [concat bus_rvalid [bus_bits bus_rdata 32] [bus_bits scan_out 4] \
  [bus_bits edge_lo_in 2] [bus_bits edge_lo_out 2] [bus_bits hit_out 24] [bus_bits edge_hi_out 2] \
  [bus_bits edge_hi_in 2]]

# Place the inner-edge zone, clock in its middle
puts "Pins: clock at x = $clock_x on the inner edge"
place_edge_pin clk south $clock_x Metal4
set clock_gap 1.0
set pitch [place_edge_pins $west_pins south $zone_west [expr {$clock_x - $clock_gap}] {Metal2 Metal4}]
puts [format "Pins: %d west of the clock at %.2f um pitch" [llength $west_pins] $pitch]
set pitch [place_edge_pins $east_pins south [expr {$clock_x + $clock_gap}] $zone_east {Metal2 Metal4}]
puts [format "Pins: %d east of the clock at %.2f um pitch" [llength $east_pins] $pitch]

# Place strips on the outer edge, strip order west to east
set strip_pins {}
for {set strip 0} {$strip < 24} {incr strip} {
  lappend strip_pins "strip_hit\[$strip\]"
  for {set bit 0} {$bit < 5} {incr bit} {
    lappend strip_pins "strip_phase\[[expr {5 * $strip + $bit}]\]"
  }
}
set core [[ord::get_db_block] getCoreArea]
set pitch [place_edge_pins $strip_pins north [ord::dbu_to_microns [$core xMin]] \
  [ord::dbu_to_microns [$core xMax]] {Metal2 Metal4}]
puts [format "Pins: %d strip pins on the outer edge at %.2f um pitch" [llength $strip_pins] $pitch]

# Check that every port has a pin
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "Pins: ports without a pin: $unplaced"
}
