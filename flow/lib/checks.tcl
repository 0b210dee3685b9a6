# Flow checks

set ::check_failures 0

proc check_result {name failures detail} {
  if {$failures} {
    puts "CHECK FAIL $name: $detail"
    incr ::check_failures
  } else {
    puts "CHECK PASS $name: $detail"
  }
}

# Run a command and return what it printed, still printing it.
proc captured {command} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $command} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    append text "\nERROR $message"
  }
  return $text
}

# Read the constraints and fail on any timer warning, such as a name that matches nothing.
proc check_constraints {sdc_files} {
  set warnings {}
  foreach sdc $sdc_files {
    foreach line [split [captured [list read_sdc $sdc]] "\n"] {
      if {[regexp {WARNING STA-|ERROR} $line]} {
        lappend warnings [string trim $line]
      }
    }
  }
  check_result constraints [llength $warnings] "[llength $warnings] warnings reading [join $sdc_files]"
  foreach line $warnings {
    puts "  $line"
  }
}

# Fail on unconstrained endpoints, unclocked registers, loops and ports without delays.
proc check_constrained {} {
  set text [captured {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -loops -generated_clocks -multiple_clock}]
  set lines [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*$}]
  check_result constrained [llength $lines] "check_setup reported [llength $lines] lines"
}

# Macros lie inside the core, on the manufacturing grid, fixed, and apart from each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
  }] ""]
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  check_result macros [llength $faults] "[llength $macros] macros, [llength $faults] faults"
  foreach fault $faults {
    puts "  $fault"
  }
}

# Every supply pin is on a supply net, and each supply net's grid is in one piece.
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  check_result supply_pins $open "$open of $pins supply pins unconnected"
  set supplies [lsearch -all -inline -not [lmap net [$block getNets] {
    expr {[$net getSigType] in {POWER GROUND} ? $net : ""}
  }] ""]
  check_result supply_nets [expr {[llength $supplies] < 2}] "[llength $supplies] supply nets"
  foreach net $supplies {
    set failed [catch {check_power_grid -net [$net getName] -floorplanning} message]
    check_result grid_[$net getName] $failed [expr {$failed ? $message : "check_power_grid passed"}]
  }
}

proc finish_checks {} {
  if {$::check_failures} {
    error "$::check_failures checks failed"
  }
  puts "All checks passed"
}
