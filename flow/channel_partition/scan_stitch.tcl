# Channel partition scan stitching

source $::env(FLOW_LIBRARY)/pins.tcl
source $::env(FLOW_LIBRARY)/scan.tcl

# Collect the scan flops
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
puts "Scan: [llength $flops] scan flops"

# Stitch the chains by location, in serpentine bands of eight rows
set band [ord::microns_to_dbu 30.24]
set lengths [stitch_scan_chains $flops [bus_bits scan_in $::env(SCAN_CHAINS)] [bus_bits scan_out $::env(SCAN_CHAINS)] \
  scan_en $band]
puts "Scan: chain lengths $lengths"

# Connect the supplies of buffers added by timing-driven placement
global_connect
