# Channel partition scan stitching

source $::env(FLOW_LIBRARY)/pins.tcl
source $::env(FLOW_LIBRARY)/scan.tcl

# Collect the scan flops
# A chain must not end on the reset synchronizer's first stage, whose output may be metastable in capture.
set flops {}
set first_stages {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend flops $inst
    if {[string match *stage1* [$inst getName]]} {
      lappend first_stages $inst
    }
  }
}
puts "Scan: [llength $flops] scan flops, [llength $first_stages] synchronizer first stages"

# Stitch the chains by location, in serpentine bands of eight rows
set band [ord::microns_to_dbu 30.24]
set lengths [stitch_scan_chains $flops [bus_bits scan_in $::env(SCAN_CHAINS)] [bus_bits scan_out $::env(SCAN_CHAINS)] \
  scan_en $band $first_stages]
puts "Scan: chain lengths $lengths"

# Buffer the chain outputs
# The last flop of a chain also drives its functional loads, so each scan_out gets a buffer of its own at the pin.
foreach port [bus_bits scan_out $::env(SCAN_CHAINS)] {
  buffer_output_port [[ord::get_db_block] findBTerm $port] sg13g2_buf_2
}
puts "Scan: buffered [llength [bus_bits scan_out $::env(SCAN_CHAINS)]] chain outputs"

# Connect the supplies of buffers added by timing-driven placement
global_connect
