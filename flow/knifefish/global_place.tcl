# Global placement

# Put each register that samples an SRAM output beside that output pin, in the channel that the pins face
# The SRAM access takes 6.8 ns of the 8.3 ns cycle at the slow corner, while the register's outputs to the DAQ buffer
# have most of a cycle. Global placement pulled most of these registers towards the DAQ buffer, above or below the
# SRAM rows, and the global router then took some SRAM outputs round the whole block (about 1.4 mm).
set block [ord::get_db_block]
set gap [ord::microns_to_dbu 10.0]
set moved 0
foreach inst [$block getInsts] {
  set data [$inst findITerm D]
  if { ![[$inst getMaster] isSequential] || $data eq "NULL" || [$data getNet] eq "NULL" } {
    continue
  }
  foreach iterm [[$data getNet] getITerms] {
    set source [[$iterm getInst] getMaster]
    if { ![$iterm isOutputSignal] || [$source getType] ne "BLOCK" || [$source getName] eq "channel_partition" } {
      continue
    }
    set pin [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax] - [[$inst getMaster] getWidth]) / 2}]
    if { [$pin yMin] < ([$macro yMin] + [$macro yMax]) / 2 } {
      set y [expr {[$macro yMin] - $gap - [[$inst getMaster] getHeight]}]
    } else {
      set y [expr {[$macro yMax] + $gap}]
    }
    $inst setLocation $x $y
    incr moved
  }
}
puts "Global placement: $moved registers put beside the SRAM outputs that they sample"

# Stitch the top's own chains by location, now that the flops are placed
source [file join [file dirname [info script]] scan.tcl]
stitch_top_chains
