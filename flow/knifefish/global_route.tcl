# Top clock routes and global routing report

source $::env(FLOW_LIBRARY)/slack.tcl

# Lay in the clock routes found alone
# The global router gives its clock layer range to every clock net that drives no register, the inner nets of the
# trees below the trunk too, and those overflowed TopMetal1 over the SRAM grid. So the clock nets take the signal
# layers here, and clock_route.tcl routes alone the H-tree trunk, on Metal5 and TopMetal1, and the clock nets that
# cross the SRAMs. Their routes replace these nets' guides, which the detailed router follows. The estimate in this
# session still reads the routes found here, with the rest.
proc read_clock_routes { path } {
  set routes [dict create]
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^(\d+) (\d+) (\S+) (\d+) (\d+) (\S+)$} $line -> x_a y_a layer_a x_b y_b layer_b] } {
      dict lappend routes $name [list $x_a $y_a $layer_a $x_b $y_b $layer_b]
    } elseif { [regexp {^(\S+)$} $line -> word] && $word ne "(" && $word ne ")" } {
      set name $word
      dict set routes $name {}
    }
  }
  close $channel
  return $routes
}

# Turn route segments into guides on the global routing grid, each as {lower layer, upper layer, box}
proc segment_guides { segments } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set grid_x [concat [$grid getGridX] [[$block getDieArea] xMax]]
  set grid_y [concat [$grid getGridY] [[$block getDieArea] yMax]]
  set guides {}
  foreach segment $segments {
    lassign $segment x_a y_a layer_a x_b y_b layer_b
    set low [$tech findLayer $layer_a]
    set high [$tech findLayer $layer_b]
    if { [$low getRoutingLevel] > [$high getRoutingLevel] } {
      lassign [list $high $low] low high
    }
    set box [list]
    foreach value [list [expr {min($x_a, $x_b)}] [expr {min($y_a, $y_b)}]] lines [list $grid_x $grid_y] {
      lappend box [lindex $lines [expr {[lsearch -sorted -integer -bisect $lines $value]}]]
    }
    foreach value [list [expr {max($x_a, $x_b)}] [expr {max($y_a, $y_b)}]] lines [list $grid_x $grid_y] {
      lappend box [lindex $lines [expr {[lsearch -sorted -integer -bisect $lines $value] + 1}]]
    }
    lappend guides [list $low $high $box]
  }
  return $guides
}

# Wire length of guides, in um, counting each wire guide's long side
proc guides_length { guides } {
  set length 0
  foreach guide $guides {
    lassign $guide low high box
    if { $low eq $high } {
      lassign $box x_low y_low x_high y_high
      incr length [expr {max($x_high - $x_low, $y_high - $y_low)}]
    }
  }
  return [ord::dbu_to_microns $length]
}

proc net_guides { net } {
  return [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$guide getLayer] [$guide getViaLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }]
}

# Replace a net's guides
proc lay_in_guides { name guides } {
  set net [[ord::get_db_block] findNet $name]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide $guides {
    lassign $guide low high box
    set guide [odb::dbGuide_create $net $low $high [odb::new_Rect {*}$box] 0]
    $guide setIsConnectedToTerm [expr {[$low getName] eq "Metal1"}]
  }
  return $net
}

set block [ord::get_db_block]
set clock_nets [lmap {name segments} [read_clock_routes $::env(CLOCK_SEGMENTS)] {
  lay_in_guides $name [segment_guides $segments]
}]

# Route alone each other clock net that the router took far round
# In one run the router took clknet_5_30_0_clk_top_regs, whose pins lie within 1,078 um along the channel between the
# SRAM block and partition 1, 4,269 um round the partition, and the registers of its westmost leaf arrived 0.3 ns
# after every other top register, past the skew limit. Alone on Metal5 and TopMetal1 it took 1,216 um. A net whose
# guides run over CLOCK_DETOUR_RATIO times its pins' half perimeter, and CLOCK_DETOUR_UM more, is routed so, and takes
# that route if it is a quarter shorter. A net with many pins can be long by nature (clknet_0_hclk, 17 pins, 749 um
# against 756 um alone).
proc pin_span { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if { [llength $xs] < 2 } {
    return 0
  }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

set routed_alone [lmap net $clock_nets {$net getName}]
set detours {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net getName] in $routed_alone } {
    continue
  }
  set span [pin_span $net]
  set length [guides_length [net_guides $net]]
  if { $length > $::env(CLOCK_DETOUR_RATIO) * $span && $length > $span + $::env(CLOCK_DETOUR_UM) } {
    lappend detours [$net getName]
    puts [format "Global route: clock net %s runs %.0f um for pins %.0f um apart" [$net getName] $length $span]
  }
}
if { [llength $detours] } {
  set net_file $::env(RESULTS_DIR)/5_1_clock_detours.nets
  set channel [open $net_file w]
  puts $channel [join $detours "\n"]
  close $channel
  set detour_segments $::env(RESULTS_DIR)/5_1_clock_detours.segments
  set log $::env(LOG_DIR)/5_1_clock_detours.log
  set script [file join [file dirname [info script]] clock_route.tcl]
  if { [catch {exec env CLOCK_ROUTE_NET_FILE=$net_file CLOCK_SEGMENTS=$detour_segments \
    openroad -exit -no_init -threads 2 $script > $log 2>@1}] || [catch {exec grep -q "^Clock routes:" $log}] } {
    utl::error FLW 924 "Global route: the clock nets that ran far round could not be routed alone, see $log"
  }
  dict for {name segments} [read_clock_routes $detour_segments] {
    set guides [segment_guides $segments]
    set length [guides_length [net_guides [$block findNet $name]]]
    set alone [guides_length $guides]
    if { $alone > 0.75 * $length } {
      puts [format "Global route: clock net %s keeps its route of %.0f um, %.0f um alone" $name $length $alone]
      continue
    }
    lappend clock_nets [lay_in_guides $name $guides]
    puts [format "Global route: clock net %s now runs %.0f um alone, was %.0f um" $name $alone $length]
  }
}
puts "Global route: [llength $detours] clock nets ran far round"

# Report the layers of the clock trunk
foreach net $clock_nets {
  if { ![string match htree_* [$net getName]] } {
    continue
  }
  set layers {}
  foreach guide [$net getGuides] {
    if { [$guide getLayer] eq [$guide getViaLayer] } {
      dict incr layers [[$guide getLayer] getName]
    }
  }
  puts "Global route: [$net getName] runs on [lsort [dict keys $layers]]"
}
puts "Global route: guides laid in for [llength $clock_nets] clock nets"

# Report timing with global-route parasitics
set corners {slow fast}
estimate_parasitics -global_routing
report_corner_slack "Global route" $corners
report_hold_buffers "Global route"
report_checks -scenes slow -path_delay max -group_path_count 5 -format end
report_checks -scenes fast -path_delay min -group_path_count 5 -format end
