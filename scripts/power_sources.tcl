# Top supply feed points

# Print the [power] table of signoff/knifefish.toml. The chip's supply meets this block only at the west and east die
# edges, so every TopMetal2 line of each rail is fed at both of its ends, and an end that stops short of the edge
# stops the script.
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_west [ord::dbu_to_microns [$die xMin]]
set die_east [ord::dbu_to_microns [$die xMax]]
set edge_gap $::env(POWER_EDGE_GAP_UM)
set inset 4.0
set interior {}
set table {}
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" } {
        continue
      }
      set x_low [ord::dbu_to_microns [$box xMin]]
      set x_high [ord::dbu_to_microns [$box xMax]]
      set y [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2.0}]
      foreach end [list $x_low $x_high] distance [list [expr {$x_low - $die_west}] [expr {$die_east - $x_high}]] {
        if { $distance > $edge_gap } {
          lappend interior [format "%s TopMetal2 end at (%.2f, %.2f), %.2f um inside the die edge" $net_name $end $y \
            $distance]
        }
      }
      lappend points [format {["TopMetal2", %.2f, %.2f]} [expr {$x_low + $inset}] $y]
      lappend points [format {["TopMetal2", %.2f, %.2f]} [expr {$x_high - $inset}] $y]
    }
  }
  if { [llength $points] == 0 } {
    lappend interior "$net_name has no TopMetal2 line"
  }
  lappend table "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
}

# Refuse a feed point that the chip's supply cannot reach
if { [llength $interior] } {
  foreach line $interior {
    puts "Power sources: $line"
  }
  puts "CHECK FAIL power_sources: [llength $interior] TopMetal2 ends more than $edge_gap um from the west and east die edges"
  exit 1
}
puts "\[power\]"
puts [join $table "\n"]
