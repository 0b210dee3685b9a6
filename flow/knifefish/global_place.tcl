# Global placement

# Take the port buffers off the strips, which run straight into their partition 10 um inside the die edge
# The edge margin has no rows, so a strip buffer sits in the spine and doubles the wire. The buffers are taken off
# by hand, because remove_buffers strips every buffer in the design when it is given a list.
set block [ord::get_db_block]
set strip_buffers {}
foreach port [$block getBTerms] {
  if { [string match strip_* [$port getName]] } {
    foreach iterm [[$port getNet] getITerms] {
      if { [[[$iterm getInst] getMaster] getName] ne "channel_partition" } {
        lappend strip_buffers [list [$port getNet] [$iterm getInst]]
      }
    }
  }
}
foreach entry $strip_buffers {
  lassign $entry port_net buffer
  foreach iterm [$buffer getITerms] {
    if { [$iterm isOutputSignal] } {
      set buffered_net [$iterm getNet]
    }
  }
  set loads {}
  foreach iterm [$buffered_net getITerms] {
    if { [$iterm getInst] ne $buffer } {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffered_net
}
puts "Global placement: [llength $strip_buffers] strip port buffers taken off"

# Stitch the top's own chains by location, now that the flops are placed
source [file join [file dirname [info script]] scan.tcl]
stitch_top_chains
