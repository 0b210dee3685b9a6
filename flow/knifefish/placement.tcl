# Placement settings

source $::env(FLOW_LIBRARY)/query.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]

# Walk back from a port through buffers and inverters to the register that drives it
proc port_register { port } {
  set net [$port getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    if { [[$driver getMaster] isSequential] } {
      return $driver
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Place the trigger and DAQ output registers in the east strip, each in the row of its port
# They are fixed, so that the rest of the logic settles around them.
set strip_east [expr {$die_width - 15.0}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [ord::dbu_to_microns [$box xMin]] < $strip_east - 50.0 && [ord::dbu_to_microns [$box xMax]] >= $strip_east } {
    lappend rows [list [ord::dbu_to_microns [$box yMin]] $row]
  }
}
set site_width 0.48
set taken [dict create]
set output_registers {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if { ![string match trig_* $name] && ![string match daq_* $name] || [$port getIoType] ne "OUTPUT" } {
    continue
  }
  set register [port_register $port]
  if { $register eq "" } {
    utl::error FLW 902 "Placement: no register drives $name"
  }
  lassign [$port getFirstPinLocation] found port_x port_y
  set port_y [ord::dbu_to_microns $port_y]
  set best ""
  foreach entry $rows {
    lassign $entry row_y row
    if { $best eq "" || abs($row_y - $port_y) < abs([lindex $best 0] - $port_y) } {
      set best $entry
    }
  }
  lassign $best row_y row
  set width [ord::dbu_to_microns [[$register getMaster] getWidth]]
  set used [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : 0.0}]
  set x [expr {floor(($strip_east - $used - $width) / $site_width) * $site_width}]
  dict set taken $row_y [expr {$used + $width + 2 * $site_width}]
  $register setOrient [$row getOrient]
  $register setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $row_y]
  $register setPlacementStatus FIRM
  lappend output_registers $register
}
puts "Placement: [llength $output_registers] trigger and DAQ output registers placed next to their ports"

# Place the clk registers that talk to the hclk side in a block of rows at the keep-out's east edge
# These are the clk side of the AHB bridge and the main reset synchronizer with its output register. Left free,
# placement pulls them west to the hclk side, about 1.5 mm from the root of the top's clock tree, where they arrive
# about 0.25 ns after every other top register. They are fixed like the output registers.
set die_height [ord::dbu_to_microns [$die yMax]]
set midline [expr {$die_height / 2.0}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [ord::dbu_to_microns [$box yMin]] < $midline && [ord::dbu_to_microns [$box yMax]] > $midline } {
    set keepout_east [ord::dbu_to_microns [$box xMax]]
  }
}
set crossing_registers {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  if { [[$inst getMaster] isSequential] && ([string match u_ahb_bridge/* $name] || [string match u_main_reset_sync/* $name]
       || [string match main_reset_q* $name]) } {
    lappend crossing_registers $inst
  }
}
set block_west [expr {ceil(($keepout_east + 5.0) / $site_width) * $site_width}]
set block_width 120.0
set crossing_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [ord::dbu_to_microns [$box yMin]]
  if { [ord::dbu_to_microns [$box xMin]] <= $block_west && [ord::dbu_to_microns [$box xMax]] >= $block_west + $block_width
       && $row_y >= $midline } {
    lappend crossing_rows [list $row_y $row]
  }
}
set crossing_rows [lsort -real -index 0 $crossing_rows]
set row_index 0
set used 0.0
foreach inst [lsort -command compare_instance_names $crossing_registers] {
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  if { $used + $width > $block_width } {
    incr row_index
    set used 0.0
  }
  lassign [lindex $crossing_rows $row_index] row_y row
  $inst setOrient [$row getOrient]
  $inst setLocation [ord::microns_to_dbu [expr {$block_west + $used}]] [ord::microns_to_dbu $row_y]
  $inst setPlacementStatus FIRM
  set used [expr {$used + $width + $site_width}]
}
puts [format "Placement: %d clk registers of the bridge and the main reset in %d rows from (%.2f, %.2f)" [llength $crossing_registers] \
  [expr {$row_index + 1}] $block_west [lindex $crossing_rows 0 0]]

# Place the registers that sample each ring SRAM's outputs beside its pin row
# The SRAM access takes 6.8 ns of the 8.3 ns cycle at the slow corner, while each of these registers has most of a
# cycle to reach the DAQ buffer. Left free, global placement pulled them towards the DAQ buffer, above or below the
# SRAM rows, and the global router then took some SRAM outputs round the whole block. Each register goes under its
# own pin in the middle channel, set back from the pin row so that the SRAM's pins keep their access, in two rows that
# take alternate bits. They are fixed like the output registers, and an exclusive fence on the
# global placer diverged (GPL-0304).
set read_gap $::env(READ_REGISTER_GAP_UM)
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set placed_reads 0
foreach sram [instances_of_master RM_IHPSG13_1P_512x32_c2_bm_bist] {
  set macro [$sram getBBox]
  set reads {}
  foreach iterm [$sram getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set pin_low [expr {[$pin yMin] < ([$macro yMin] + [$macro yMax]) / 2}]
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if { [$load isInputSignal] && [[$inst getMaster] isSequential] } {
        lappend reads [list $pin_x $inst]
      }
    }
  }
  if { [llength $reads] != 32 } {
    utl::error FLW 903 "Placement: [$sram getName] drives [llength $reads] registers, expected 32"
  }

  # Take the two rows nearest the pin row, past the gap
  if { $pin_low } {
    set first_y [expr {$core_y + floor(([ord::dbu_to_microns [$macro yMin]] - $read_gap - $core_y) / $row_height - 1) * $row_height}]
    set row_ys [list $first_y [expr {$first_y - $row_height}]]
  } else {
    set first_y [expr {$core_y + ceil(([ord::dbu_to_microns [$macro yMax]] + $read_gap - $core_y) / $row_height) * $row_height}]
    set row_ys [list $first_y [expr {$first_y + $row_height}]]
  }
  set index 0
  set row_ends [list -1e9 -1e9]
  foreach entry [lsort -real -index 0 $reads] {
    lassign $entry pin_x inst
    set row_index [expr {$index % 2}]
    set row_y [lindex $row_ys $row_index]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set x [expr {max(round(($pin_x - $width / 2.0) / $site_width) * $site_width, [lindex $row_ends $row_index])}]
    foreach row [$block getRows] {
      if { abs([ord::dbu_to_microns [[$row getBBox] yMin]] - $row_y) < 0.01 } {
        $inst setOrient [$row getOrient]
        break
      }
    }
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $row_y]
    $inst setPlacementStatus FIRM
    lset row_ends $row_index [expr {$x + $width + $site_width}]
    incr index
  }
  incr placed_reads $index
  puts [format "Placement: 32 read registers of %s in rows at y = %.2f and %.2f" [$sram getName] {*}$row_ys]
}
puts "Placement: $placed_reads ring read registers placed under their SRAM pins"
