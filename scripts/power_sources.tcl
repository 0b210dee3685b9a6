# Top supply feed points

# Write the [power] table of signoff/knifefish.toml. The chip's supply meets this block only at the west and east die
# edges, so each TopMetal2 line of a rail is fed at every end that reaches an edge. A line that ends inside the die,
# such as the one that the grid lays along the SRAM block to tie its TopMetal1 stripes, is fed through the grid.
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_west [ord::dbu_to_microns [$die xMin]]
set die_east [ord::dbu_to_microns [$die xMax]]
set edge_gap $::env(POWER_EDGE_GAP_UM)
set inset 4.0
set faults {}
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
      if { $x_low - $die_west <= $edge_gap } {
        lappend points [format {["TopMetal2", %.2f, %.2f]} [expr {$x_low + $inset}] $y]
      }
      if { $die_east - $x_high <= $edge_gap } {
        lappend points [format {["TopMetal2", %.2f, %.2f]} [expr {$x_high - $inset}] $y]
      }
    }
  }
  if { [llength $points] == 0 } {
    lappend faults "$net_name has no TopMetal2 line that reaches a die edge"
  }
  lappend table "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
}

# Check a sign-off configuration's feed points against the die edges
if { [info exists ::env(POWER_CHECK_CONFIG)] } {
  set channel [open $::env(POWER_CHECK_CONFIG)]
  set text [read $channel]
  close $channel
  set checked 0
  foreach {match layer x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $text] {
    incr checked
    set distance [expr {min($x - $die_west, $die_east - $x)}]
    if { $distance > $edge_gap } {
      lappend faults [format "%s feed point at (%.2f, %.2f) is %.2f um inside the die edge" $layer $x $y $distance]
    }
  }
  if { $checked == 0 } {
    lappend faults "no feed point in $::env(POWER_CHECK_CONFIG)"
  }
  puts "Power sources: $checked feed points in $::env(POWER_CHECK_CONFIG) read"
}

# Refuse a feed point that the chip's supply cannot reach
if { [llength $faults] } {
  foreach fault $faults {
    puts "Power sources: $fault"
  }
  puts "CHECK FAIL power_sources: [llength $faults] feed points or rails away from the west and east die edges"
  exit 1
}
set channel [open $::env(POWER_SOURCES_OUT) w]
puts $channel "\[power\]"
puts $channel [join $table "\n"]
close $channel
puts "Power sources: [llength $table] rails written to $::env(POWER_SOURCES_OUT)"
