# Functional ECO helpers

# Write every signal connection of the block, one line an object, for scripts/functional_eco.py
proc write_connectivity {path} {
  set block [ord::get_db_block]
  set out [open $path w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "sg13g2_fill_*" [$master getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    puts $out [join [list I [$inst getName] [$master getName] [expr {$x + $width / 2}] [expr {$y + $height / 2}] \
      [$inst getPlacementStatus]] "\t"]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
      set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
      puts $out [join [list P [$inst getName] [$mterm getName] $direction $name] "\t"]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $out [join [list B [$bterm getName] [string tolower [$bterm getIoType]] [$net getName] $x $y] "\t"]
  }
  close $out
}

# Find a net by name, and fail on a name that the plan gives but the block lacks
proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

# Steps of a generated patch; each records the nets whose pins change
proc eco_add_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "ECO: net $name exists"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  lappend ::eco_changed_nets $name
  return $net
}

proc eco_add_inst {name master x y} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "ECO: no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::eco_new_insts $name
  return $inst
}

proc eco_connect {inst_name pin net_name} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $inst_name/$pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_changed_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect [eco_net $net_name]
  lappend ::eco_changed_nets $net_name
  lappend ::eco_changed_pins $inst_name/$pin
}

proc eco_connect_port {port net_name} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "ECO: no port $port"
  }
  if {[$bterm getNet] ne "NULL"} {
    error "ECO: port $port is connected"
  }
  $bterm connect [eco_net $net_name]
  lappend ::eco_changed_nets $net_name
}

proc eco_remove_inst {name} {
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend ::eco_changed_nets [$net getName]
    }
  }
  odb::dbInst_destroy $inst
  lappend ::eco_removed_insts $name
}

# Remove a net that the patch leaves without pins
proc eco_remove_net {name} {
  set net [eco_net $name]
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    error "ECO: net $name still has pins"
  }
  odb::dbNet_destroy $net
}

# Write the nets that the patch changed, and read each corner's extraction without them, so that the changed nets
# keep their global-route estimates
proc eco_annotate {corners spefs dir} {
  set out [open $dir/changed_nets.txt w]
  puts $out [join [lsort -unique $::eco_changed_nets] "\n"]
  close $out
  estimate_parasitics -global_routing
  foreach corner $corners spef $spefs {
    exec $::env(PYTHON_EXE) $::env(ECO_SPEF_FILTER) $spef $dir/changed_nets.txt $dir/unchanged_$corner.spef >@ stdout
    read_spef -corner $corner $dir/unchanged_$corner.spef
  }
}

# Worst slack of a pin over every corner, or nothing where no path ends at it
proc eco_pin_slack {name side} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    return {}
  }
  set slack [get_property $pin slack_$side]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
    return {}
  }
  return $slack
}

# Give every new or reconnected register input whose hold slack is under the margin a delay cell beside it
proc eco_repair_hold {pins margin cell prefix corners spefs dir} {
  set block [ord::get_db_block]
  set added 0
  for {set round 1} {$round <= 4} {incr round} {
    set failing {}
    foreach name $pins {
      set slack [eco_pin_slack $name min]
      if {$slack ne "" && $slack < $margin} {
        lappend failing $name
        puts [format "ECO: hold slack %.3f ns at %s" $slack $name]
      }
    }
    if {[llength $failing] == 0} {
      break
    }
    # Delay a reset group at its new buffer's input, once for the whole group
    set targets {}
    foreach name $failing {
      lassign [split $name /] inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$pin_name eq "RESET_B"} {
        set driver [eco_net_driver [[$inst findITerm $pin_name] getNet]]
        if {$driver ne "NULL" && [lsearch -exact $::eco_new_insts [$driver getName]] >= 0
            && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
          set name "[$driver getName]/A"
        }
      }
      if {$name ni $targets} {
        lappend targets $name
      }
    }
    global_route -start_incremental
    foreach name $targets {
      incr added
      lassign [split $name /] inst_name pin_name
      set inst [$block findInst $inst_name]
      lassign [$inst getLocation] x y
      set iterm [$inst findITerm $pin_name]
      set old [[$iterm getNet] getName]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name ${prefix}_hold$added \
        -net_name ${prefix}_hold${added}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

      # Take the names that the buffer and its net were given, which carry a number of the tool's
      set net [$iterm getNet]
      set buffer [[lindex [lmap driver [$net getITerms] {expr {[$driver isOutputSignal] ? $driver : [continue]}}] 0] getInst]
      lappend ::eco_new_insts [$buffer getName]
      lappend ::eco_changed_nets $old [$net getName]
    }
    eco_legalize
    foreach name [lsort -unique $::eco_changed_nets] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    eco_annotate $corners $spefs $dir
  }
  puts "ECO: $added delay cells for hold"
  return $added
}

# The instance that drives a net, or NULL
proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Legalize the new cells with every start cell locked
proc eco_legalize {} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach name $::eco_new_insts {
    dict set new $name 1
  }
  set status [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $new [$inst getName]]} {
      dict set status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }

  # Keep two sites free on each side of a new cell, where the start cells' pin wiring may reach out of their
  # outlines, and keep new cells from under the clock wires on Metal2, which stay as they are and would cover
  # the new pins' only access points
  set blockages [eco_clock_wire_blockages Metal2]
  set_placement_padding -instances [get_cells [dict keys $new]] -left 2 -right 2
  detailed_placement
  set_placement_padding -instances [get_cells [dict keys $new]] -left 0 -right 0
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus [dict get $status [$inst getName]]
    }
  }
}

# Keep guides on the given nets alone, and note every other net's guides so that a later pass can route it again
proc eco_keep_guides {names} {
  set ::eco_saved_guides [dict create]
  set ::eco_rerouted [dict create]
  foreach name $names {
    dict set ::eco_rerouted $name 1
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $::eco_rerouted [$net getName]]} {
      continue
    }
    dict set ::eco_saved_guides [$net getName] [lmap guide [$net getGuides] {
      set box [$guide getBox]
      list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    $net clearGuides
  }
}

# Violations of a detailed-route report, as lists of the nets that each names
proc eco_report_violations {report} {
  set violations {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "*srcs:*" $line]} {
      # Take the names as written, with the backslashes that the database's names carry
      lappend violations [lmap {match name} [regexp -all -inline {net:(\S+)} $line] {set name}]
    }
  }
  close $file
  return $violations
}

# Route, and route again with the wires taken off every unchanged net that a violation of the rerouted nets names.
# A violation between unchanged nets alone is the start's: the same router finds it on the start database, whose
# layout sign-off's DRC passed, so it is counted and left.
proc eco_detailed_route {report_stem iterations passes} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set report ${report_stem}_$pass.rpt
    file delete $report
    detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
    set own 0
    set start 0
    set added {}
    if {[file exists $report]} {
      foreach nets [eco_report_violations $report] {
        set rerouted [lmap name $nets {expr {[dict exists $::eco_rerouted $name] ? $name : [continue]}}]
        if {[llength $rerouted] == 0} {
          incr start
          continue
        }
        incr own
        foreach name $nets {
          set net [$block findNet $name]
          if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $::eco_rerouted $name]} {
            lappend added $name
          }
        }
      }
    }
    set added [lsort -unique $added]
    puts "ECO: detailed route pass $pass, $own violations on rerouted nets, $start between unchanged nets"
    if {$own == 0} {
      return 0
    }
    if {[llength $added] == 0} {
      return 1
    }
    foreach name $added {
      set net [$block findNet $name]
      foreach guide [dict get $::eco_saved_guides $name] {
        lassign $guide layer via_layer x_low y_low x_high y_high
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_low $y_low $x_high $y_high] 0
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set ::eco_rerouted $name 1
    }
    puts "ECO: [llength $added] unchanged nets that the violations name are routed again"
  }
  return 1
}

# Placement blockages over the clock nets' wires on a layer, widened by a site on each side
proc eco_clock_wire_blockages {layer_name} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu 0.48]
  set blockages {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} {
          continue
        }
        lappend blockages [odb::dbBlockage_create $block [expr {[$shape xMin] - $margin}] [$shape yMin] \
          [expr {[$shape xMax] + $margin}] [$shape yMax]]
      }
    }
  }
  puts "ECO: [llength $blockages] placement blockages over clock wires on $layer_name"
  return $blockages
}

# Give back its global route to every net that has lost its wires, as the antenna repair does to the nets of the
# cells that its diodes push aside, so that the next detailed route takes it in
proc eco_guide_open_nets {} {
  set block [ord::get_db_block]
  set restored 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[llength [$net getGuides]] == 0 && [dict exists $::eco_saved_guides [$net getName]]} {
      foreach guide [dict get $::eco_saved_guides [$net getName]] {
        lassign $guide layer via_layer x_low y_low x_high y_high
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_low $y_low $x_high $y_high] 0
      }
    }
    dict set ::eco_rerouted [$net getName] 1
    incr restored
  }
  puts "ECO: $restored nets without wires to route again"
}

# Downsize cells off the critical paths to win back the patch's area. Clock tree cells, hold delay cells, ties,
# antenna diodes and the patch's own cells keep their size, and so does every cell with an output whose setup slack
# (slow corner) or hold slack (fast corner) is under the given margin. The nets of resized cells are routed again.
proc eco_recover_area {setup_margin hold_margin} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach name $::eco_new_insts {
    dict set new $name 1
  }
  set under_clock [eco_cells_under_clock_wires Metal2]
  set kept 0
  set masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller]} {
      continue
    }
    dict set masters [$inst getName] [$master getName]
    set keep [expr {[dict exists $new [$inst getName]] || [dict exists $under_clock [$inst getName]]
                    || [regexp {dlygate|tie|antenna} [$master getName]]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$keep || $net eq "NULL"} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        set keep 1
      } elseif {[$iterm isOutputSignal] && [eco_drives_macro $net]} {
        # An SRAM input's transition limit is tighter than the cells' own, and repair_timing did not hold it
        set keep 1
      } elseif {[$iterm isOutputSignal]} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {([string is double -strict $setup] && $setup < $setup_margin)
            || ([string is double -strict $hold] && $hold < $hold_margin)} {
          set keep 1
        }
      }
    }
    if {$keep} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  set before [eco_cell_area]
  repair_timing -recover_power 100 -setup_margin $setup_margin
  set resized {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      continue
    }
    if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
      lappend resized [$inst getName]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend ::eco_changed_nets [$net getName]
        }
      }
    }
  }
  set ::eco_resized_insts $resized
  puts [format "ECO: %d cells kept their size, %d resized, cell area %.0f to %.0f um2" $kept [llength $resized] \
    $before [eco_cell_area]]
  report_check_types -max_slew -max_capacitance -violators
}

# Cells that a clock net's wire on the layer crosses, as a dictionary of names. Those wires stay as they are, so a
# cell below one keeps its pins where they are.
proc eco_cells_under_clock_wires {layer_name} {
  set block [ord::get_db_block]
  set bin [ord::microns_to_dbu 20]
  set margin [ord::microns_to_dbu 0.48]
  set buckets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend buckets $x,$y $inst
      }
    }
  }
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} {
          continue
        }
        set x_low [expr {[$shape xMin] - $margin}]
        set x_high [expr {[$shape xMax] + $margin}]
        for {set x [expr {$x_low / $bin}]} {$x <= $x_high / $bin} {incr x} {
          for {set y [expr {[$shape yMin] / $bin}]} {$y <= [$shape yMax] / $bin} {incr y} {
            if {![dict exists $buckets $x,$y]} {
              continue
            }
            foreach inst [dict get $buckets $x,$y] {
              set box [$inst getBBox]
              if {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < [$shape yMax]
                  && [$box yMax] > [$shape yMin]} {
                dict set found [$inst getName] 1
              }
            }
          }
        }
      }
    }
  }
  puts "ECO: [dict size $found] cells under clock wires on $layer_name"
  return $found
}

# Whether a net reaches a macro's pin
proc eco_drives_macro {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Standard-cell area without fill, in um2
proc eco_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller]} {
      continue
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}
