# Top scan chains

source $::env(FLOW_LIBRARY)/pins.tcl
source $::env(FLOW_LIBRARY)/scan.tcl

# Swap the top's flops for mux-scan flops
# Runs before the power grid, which scan_replace does not survive on this kit.
proc replace_top_flops {} {
  scan_replace
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      incr count
    }
  }
  puts "Scan: $count top flops replaced by scan flops"
}

# Put a buffer between an input port and every load on its net, inside the core level with the pin
proc buffer_input_port {port cell} {
  set block [ord::get_db_block]
  set net [$port getNet]
  set name "[string map {[ _ ] _} [$port getName]]buffer"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set load_net [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $load_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $load_net
  set core [$block getCoreArea]
  set pin [$port getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Stitch two clk chains on scan ports 16 and 17 and one hclk chain on port 18
# Chains 0 to 15 belong to the partitions. Each chain holds flops of one clock only, and none ends on a
# synchronizer's first stage, whose output may be metastable in capture.
proc stitch_top_chains {} {
  set block [ord::get_db_block]
  set by_clock [dict create clk {} hclk {}]
  set first_stages {}
  foreach clock {clk hclk} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        continue
      }
      dict lappend by_clock $clock $inst
      if {[string match *stage1* [$inst getName]]} {
        lappend first_stages $inst
      }
    }
  }
  puts "Scan: [llength [dict get $by_clock clk]] clk and [llength [dict get $by_clock hclk]] hclk scan flops,\
    [llength $first_stages] synchronizer first stages"

  set band [ord::microns_to_dbu 30.24]
  set clk_lengths [stitch_scan_chains [dict get $by_clock clk] {scan_in[16] scan_in[17]} \
    {scan_out[16] scan_out[17]} scan_en $band $first_stages]
  set hclk_lengths [stitch_scan_chains [dict get $by_clock hclk] {scan_in[18]} {scan_out[18]} scan_en $band \
    $first_stages]
  puts "Scan: clk chain lengths $clk_lengths, hclk chain length $hclk_lengths"

  # Buffer the chain ends at their ports, since the stitching joins them straight to flops
  # The chain outputs' last flops also drive functional loads.
  foreach port {scan_out[16] scan_out[17] scan_out[18]} {
    buffer_output_port [$block findBTerm $port] sg13g2_buf_2
  }
  foreach port {scan_in[16] scan_in[17] scan_in[18]} {
    buffer_input_port [$block findBTerm $port] sg13g2_buf_2
  }
  global_connect
}
