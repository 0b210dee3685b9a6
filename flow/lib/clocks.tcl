# Clock arrival measurement

# Late or early arrival of the clock's rising edge at a pin, in ns, at one corner.
proc clock_arrival {pin corner side} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock} [$path tag] -> scene] || $scene ne $corner} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    error "Clocks: no clock arrival at $pin in corner $corner"
  }
  return $found
}

# Late arrival at every register and macro clock pin, at one corner, as a list of {pin ns}.
proc clock_sink_arrivals {corner} {
  set arrivals {}
  foreach pin [get_pins [all_registers -clock_pins]] {
    if {[catch {clock_arrival [get_full_name $pin] $corner max} time]} {
      continue
    }
    lappend arrivals [list [get_full_name $pin] $time]
  }
  return $arrivals
}

# Print the insertion delay and skew over all sinks, and each histogram SRAM's read-clock lead, at every corner.
# Return the number of figures at the first corner that are over their limits. The latency budget is printed only.
proc report_clock_tree {corners srams latency_budget skew_limit lead_min lead_max} {
  set misses 0
  foreach corner $corners {
    set arrivals [lsort -real -index 1 [clock_sink_arrivals $corner]]
    set times [lmap entry $arrivals {lindex $entry 1}]
    lassign [lindex $arrivals 0] first_pin first
    lassign [lindex $arrivals end] last_pin last
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$last - $first}]
    puts [format "Clocks: %s %d sinks, earliest %.3f ns (%s), mean %.3f ns, latest %.3f ns (%s), skew %.3f ns" \
      $corner [llength $times] $first $first_pin $mean $last $last_pin $skew]
    if {$corner eq [lindex $corners 0]} {
      if {$last > $latency_budget} {
        puts [format "Clocks: latest sink %.3f ns is over the partition budget of %.2f ns" $last $latency_budget]
      }
      if {$skew > $skew_limit} {
        puts [format "Clocks: skew %.3f ns is over the limit of %.2f ns" $skew $skew_limit]
        incr misses
      }
    }
    foreach sram $srams {
      set read [clock_arrival $sram/A_CLK $corner max]
      set write [clock_arrival $sram/B_CLK $corner max]
      set lead [expr {$write - $read}]
      puts [format "Clocks: %s %s A_CLK %.3f ns, B_CLK %.3f ns, read clock lead %.3f ns" $corner $sram $read $write $lead]
      if {$corner eq [lindex $corners 0] && ($lead < $lead_min || $lead > $lead_max)} {
        puts [format "Clocks: read clock lead of %s is outside %.2f to %.2f ns" $sram $lead_min $lead_max]
        incr misses
      }
    }
  }
  return $misses
}
