# Scan chain trace and netlist

# Cells that a chain or a clock passes straight through
proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|dlygate)} $master]
}

proc is_inverter {master} {
  return [regexp {^sg13g2_inv_} $master]
}

proc is_clock_gate {master} {
  return [regexp {^sg13g2_s?lgcp_} $master]
}

proc is_flop {master} {
  return [regexp {^sg13g2_s?df} $master]
}

proc instance_master {inst} {
  return [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a net forward through buffers and inverters to the scan inputs and scan output ports it reaches.
# Each result is {kind object inverted}, kind being flop, block or port.
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [instance_master $inst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [is_flop $master]} {
        lappend found [list flop $inst $inverted]
      } elseif {$master eq $::block_master && [string match scan_in* $pin]} {
        lappend found [list block $iterm $inverted]
      } elseif {[is_buffer $master] || [is_inverter $master]} {
        set next [[output_iterm $inst] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inverted ^ [is_inverter $master]}]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inverted]
      }
    }
  }
  return $found
}

# Follow a pin back through buffers, inverters and clock gates to the input port that drives it.
proc source_port {iterm} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "open"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [instance_master $inst]
    if {[is_buffer $master] || [is_inverter $master]} {
      set iterm [$inst findITerm A]
    } elseif {[is_clock_gate $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      return "cell:$master"
    }
  }
  return "too deep"
}

# The cell driving a pin, through buffers and inverters
proc driving_cell {iterm} {
  for {set depth 0} {$depth < 50} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [instance_master $inst]
    if {[is_buffer $master] || [is_inverter $master]} {
      set iterm [$inst findITerm A]
    } else {
      return $inst
    }
  }
  return NULL
}

proc flop_clock {inst} {
  return [source_port [$inst findITerm CLK]]
}

# Load the database, which carries its own technology and cell views
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
puts "Scan trace: [$block getName] from $::env(SCAN_DB)"

# Read the chains of a hardened block placed in this level
set ::block_master [expr {[info exists ::env(SCAN_BLOCK_MASTER)] ? $::env(SCAN_BLOCK_MASTER) : ""}]
set block_chains {}
if {$::block_master ne ""} {
  set report [open $::env(SCAN_BLOCK_REPORT)]
  foreach line [split [read $report] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "chain"} {
      dict set block_chains [dict get [lrange $fields 2 end] in] [lrange $fields 2 end]
    }
  }
  close $report
  puts "Scan trace: [dict size $block_chains] chains of $::block_master from $::env(SCAN_BLOCK_REPORT)"
}

# Change the database first for a test case
if {[info exists ::env(SCAN_DB_EDIT)] && $::env(SCAN_DB_EDIT) ne ""} {
  puts "Scan trace: database edit $::env(SCAN_DB_EDIT)"
  source $::env(SCAN_DB_EDIT)
}

# Count flops and latches
set flops {}
set plain_flops {}
set latches {}
foreach inst [$block getInsts] {
  set master [instance_master $inst]
  if {[is_flop $master]} {
    lappend flops $inst
    if {[$inst findITerm SCD] eq "NULL"} {
      lappend plain_flops $inst
    }
  } elseif {[regexp {^sg13g2_dl[hl]} $master]} {
    lappend latches $inst
  }
}
puts "Scan trace: [llength $flops] flops, [llength $plain_flops] without scan, [llength $latches] latches"

# Find synchronizer first stages: a flop fed straight from a flop on another clock, a reset synchronizer's first
# flop, whose data input is tied and whose reset comes from a port, or a flop named as a first stage
set sync_first {}
foreach inst $flops {
  if {[regexp {sync[^./]*[./]stage1} [$inst getName]]} {
    dict set sync_first [$inst getName] "named"
  }
  set clock [flop_clock $inst]
  set source [driving_cell [$inst findITerm D]]
  set reset [$inst findITerm RESET_B]
  if {$source eq "NULL"} {
    continue
  }
  set source_master [instance_master $source]
  if {[is_flop $source_master] && [flop_clock $source] ne $clock} {
    dict set sync_first [$inst getName] "from [flop_clock $source]"
  } elseif {[string match *tie* $source_master] && $reset ne "NULL"} {
    set reset_port [source_port $reset]
    if {[$block findBTerm $reset_port] ne "NULL"} {
      dict set sync_first [$inst getName] "reset from $reset_port"
    }
  }
}
puts "Scan trace: [dict size $sync_first] synchronizer first stages"

# Trace every chain from its scan input port
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set ::scan_chains {}
set results {}
set on_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port "scan_in\[$chain\]"
  set net [[$block findBTerm $in_port] getNet]
  set length 0
  set inverted 0
  set clocks {}
  set members {}
  set last -
  set last_sync 0
  set error ""
  set out_port -
  while {$error eq ""} {
    if {$net eq "NULL"} {
      set error "open after $last"
      break
    }
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      if {$length == 0} {
        set error "$in_port reaches no scan flop and no scan output"
      } else {
        set error "ends after $last without reaching a scan output"
      }
      break
    }
    if {[llength $loads] > 1} {
      set names [lmap load $loads {[lindex $load 1] getName}]
      set error "forks after $last to [join $names {, }]"
      break
    }
    lassign [lindex $loads 0] kind object load_inverted
    set inverted [expr {$inverted ^ $load_inverted}]
    if {$kind eq "port"} {
      set out_port [$object getName]
      break
    }
    if {$kind eq "flop"} {
      if {[dict exists $on_chain [$object getName]]} {
        set error "meets [$object getName] a second time"
        break
      }
      dict set on_chain [$object getName] $chain
      lappend members $object
      incr length
      set clock [flop_clock $object]
      set last [$object getName]
      set last_sync [dict exists $sync_first $last]
      set net [[$object findITerm Q] getNet]
    } else {
      set pin [[$object getMTerm] getName]
      if {![dict exists $block_chains $pin]} {
        set error "enters [[$object getInst] getName]/$pin, which has no chain"
        break
      }
      set segment [dict get $block_chains $pin]
      set instance [$object getInst]
      dict set on_chain "[$instance getName]/$pin" $chain
      lappend members $object
      incr length [dict get $segment length]
      set inverted [expr {$inverted ^ [dict get $segment inverted]}]
      set clock [join [lmap pin [split [dict get $segment clocks] ,] {source_port [$instance findITerm $pin]}] ,]
      if {[dict get $segment error] ne ""} {
        set error "in [$instance getName]: [dict get $segment error]"
      }
      set last "[$instance getName]/[dict get $segment last]"
      set last_sync [dict get $segment last_sync]
      set net [[$instance findITerm [dict get $segment out]] getNet]
    }
    foreach name [split $clock ,] {
      if {[lsearch -exact $clocks $name] < 0} {
        lappend clocks $name
      }
    }
  }
  lappend ::scan_chains $members
  lappend results [list chain $chain in $in_port out $out_port length $length inverted $inverted \
    clocks [join $clocks ,] last $last last_sync $last_sync error $error]
  puts "Scan trace: chain $chain from $in_port to $out_port, $length flops, clocks [join $clocks ,]\
    [expr {$error eq {} ? {} : "error: $error"}]"
}

# Write the report
set report [open $::env(SCAN_REPORT) w]
puts $report "# Generated by scripts/scan_chains.tcl from $::env(SCAN_DB)"
puts $report "design\t[$block getName]"
foreach result $results {
  puts $report [join $result "\t"]
}
set off_chain {}
foreach inst $flops {
  if {![dict exists $on_chain [$inst getName]]} {
    lappend off_chain [$inst getName]
  }
}
puts $report [join [list flops [llength $flops] plain [llength $plain_flops] latches [llength $latches] \
  off_chain [llength $off_chain]] "\t"]
foreach name [lrange $off_chain 0 19] {
  puts $report "off_chain_flop\t$name"
}
dict for {name reason} $sync_first {
  puts $report "sync_first\t$name\t$reason"
}
close $report

# Change the netlist only for a test case, after the chains were counted from the database
if {[info exists ::env(SCAN_NETLIST_EDIT)] && $::env(SCAN_NETLIST_EDIT) ne ""} {
  puts "Scan trace: netlist edit $::env(SCAN_NETLIST_EDIT)"
  source $::env(SCAN_NETLIST_EDIT)
}

# Write the netlist
write_verilog $::env(SCAN_NETLIST)
puts "Scan trace: netlist $::env(SCAN_NETLIST)"
