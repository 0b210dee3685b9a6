# Top supply feed points

# Print a [power] table for signoff/knifefish.toml that feeds each TopMetal2 strap at both of its ends, where the
# chip's supply meets the block at the die edge. A strap cut short by the monitor keep-out is fed at its end there.
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set inset 4.0
puts "\[power\]"
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      set y [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2.0}]
      lappend points [format {["TopMetal2", %.2f, %.2f]} [expr {[ord::dbu_to_microns [$box xMin]] + $inset}] $y]
      lappend points [format {["TopMetal2", %.2f, %.2f]} [expr {[ord::dbu_to_microns [$box xMax]] - $inset}] $y]
    }
  }
  puts "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
}
