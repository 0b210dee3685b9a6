# TopMetal2 shapes of a database

# Write every TopMetal2 rectangle of the supply wires and the ports as 'x0 y0 x1 y1' in um, for the spacing check of
# a database that has no layout yet. Signal routing stops at TopMetal1, so no signal wire is written.
set database $::env(TOP_DB)
if {![file isfile $database]} {
  puts "CHECK FAIL topmetal2_spacing: no top database at '$database'"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set output [open $::env(TOPMETAL2_SHAPES) w]
puts $output "# TopMetal2 of $database, written by [file tail [info script]]"

proc write_box {output box {x 0} {y 0}} {
  puts $output [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [expr {$x + [$box xMin]}]] \
    [ord::dbu_to_microns [expr {$y + [$box yMin]}]] [ord::dbu_to_microns [expr {$x + [$box xMax]}]] \
    [ord::dbu_to_microns [expr {$y + [$box yMax]}]]]
}

# Write the supply wires and their vias
set count 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach part [$via getBoxes] {
          if {[$part getTechLayer] eq $layer} {
            write_box $output $part $x $y
            incr count
          }
        }
      } elseif {[$box getTechLayer] eq $layer} {
        write_box $output $box
        incr count
      }
    }
  }
}
puts "TopMetal2: $count supply wire and via shapes"

# Write the port shapes
set count 0
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        write_box $output $box
        incr count
      }
    }
  }
}
puts "TopMetal2: $count port shapes"

# Refuse macros with TopMetal2 of their own
# Their shapes come into the check only from the layout, so a database with such a macro is checked from its GDS.
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $masters} {
    continue
  }
  set boxes [$master getObstructions]
  foreach terminal [$master getMTerms] {
    foreach pin [$terminal getMPins] {
      lappend boxes {*}[$pin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] eq $layer} {
      lappend masters [$master getName]
      break
    }
  }
}
close $output
if {[llength $masters]} {
  puts "CHECK FAIL topmetal2_spacing: macros with TopMetal2 of their own ([join $masters]) need the GDS"
  exit 1
}
puts "TopMetal2: no macro has TopMetal2 of its own"
