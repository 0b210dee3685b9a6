# Stand-alone constraints of one level, mode and corner

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_SDC)
puts "Hand-off SDC: $level, $mode mode, $corner corner"

# Read the cells, SRAMs and any block at this corner alone
# With several corners loaded, the mean register arrival and every referenced port delay would mix them.
set kit_corners [dict create \
  slow {slow_1p08V_125C slow_1p08V_125C slow} \
  typ {typ_1p20V_25C typ_1p20V_25C typical} \
  fast {fast_1p32V_m40C fast_1p32V_m55C fast}]
lassign [dict get $kit_corners $corner] cell_corner sram_corner role
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib \
  $sram_views/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib \
  $sram_views/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib]
if {[info exists ::env(HANDOFF_LIBS)]} {
  lappend libraries {*}$::env(HANDOFF_LIBS)
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
puts "Hand-off SDC: $::env(HANDOFF_DB)"

# Read the extraction
# The extractor writes '|' as the hierarchy divider, and OpenSTA reads that only while it is the path divider too.
proc read_extraction {spef} {
  set channel [open $spef]
  while {[gets $channel line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
  close $channel
  if {![info exists divider]} {
    error "no *DIVIDER line in $spef"
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}
read_extraction $::env(HANDOFF_SPEF)

# Source the committed constraints as sign-off does
# The mode's variables come first, and the tree is built, so that each port budget is referred to the register
# nearest the mean clock arrival.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $cell_corner
set ::env(SIGNOFF_ROLE) $role
if {[info exists ::env(HANDOFF_MODE_VARS)]} {
  foreach assignment $::env(HANDOFF_MODE_VARS) {
    lassign [split $assignment =] name value
    set ::env($name) $value
  }
}
set ::clock_tree_built 1
source $::env(HANDOFF_SDC_SOURCE)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
read_extraction $::env(HANDOFF_SPEF)

# Measure the mean register arrival of each clock
set arrival {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set arrival $name [mean_clock_arrival $name]
  puts [format "Hand-off SDC: mean %s arrival %.4f ns" $name [dict get $arrival $name]]
}

# Write the constraints as read
set written $output.written
write_sdc -digits 4 $written
set channel [open $written]
set text [read $channel]
close $channel
file delete $written

# Replace each reference pin by its clock arrival
# Sign-off refers a budget to the register nearest the mean arrival, and the 5% derates put that register's late
# arrival, which -max delays count from, and its early arrival, which -min delays count from, on either side of the
# mean. Those two arrivals are written into the numbers, so that the file times every port path as sign-off did. An
# input delay adds the arrival, and an output delay subtracts it, since its capture edge moves by as much.
set lines {}
set references {}
set plain 0
foreach line [split [regsub -all {\\\n\s*} $text " "] "\n"] {
  set pattern {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
  if {[regexp $pattern $line -> command direction budget before pin_name after]} {
    if {![regexp {^-clock \[get_clocks \{(\S+)\}\] -(min|max) } $before -> name side]} {
      error "no clock and side in '$line'"
    }
    set pin [sta::find_pin $pin_name]
    set latency [get_property $pin arrival_${side}_rise]
    set delay [expr {$direction eq "input" ? $budget + $latency : $budget - $latency}]
    set sign [expr {$direction eq "input" ? "+" : "-"}]
    set edge [dict get {min early max late} $side]
    set line [format "%s %.4f %s %s ;# budget %.4f %s %s arrival %.4f (mean %.4f)" \
      $command $delay $before $after $budget $sign $edge $latency [dict get $arrival $name]]
    dict set references $name $pin_name [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  } elseif {[regexp {^set_(input|output)_delay } $line]} {
    incr plain
  }
  lappend lines $line
}

# Write the header
set header [list \
  "# $level constraints, $mode mode, $corner corner ($cell_corner)" \
  "# Written by scripts/handoff/sdc.tcl from $::env(HANDOFF_SDC_SOURCE) on $::env(HANDOFF_DB)" \
  "# with the parasitics of [file tail $::env(HANDOFF_SPEF)]." \
  "#" \
  "# Every port delay is a number from the clock edge at the clock port. Each budget counts from the mean register" \
  "# arrival of its clock. As in sign-off, it is referred to the register nearest that mean, at its late arrival for" \
  "# -max and its early arrival for -min. Input delays add that arrival and output delays subtract it." \
  "#"]
dict for {name mean} $arrival {
  if {![dict exists $references $name]} {
    lappend header [format "#   %s: mean arrival %.4f ns, no port delay" $name $mean]
    continue
  }
  dict for {pin_name latencies} [dict get $references $name] {
    lassign $latencies early late
    lappend header [format "#   %s: mean arrival %.4f ns, register %s at %.4f ns early and %.4f ns late" \
      $name $mean $pin_name $early $late]
  }
}
set text [join [concat $header $lines] "\n"]
puts "Hand-off SDC: [llength [lsearch -all $lines {*;# budget*}]] port delays written as numbers"

# Check that the file stands alone
# Every port delay must have counted from a mean arrival, since one written from the clock port edge alone would
# not hold the budget.
foreach {pattern what} {
  {-reference_pin} "a reference pin"
  {(^|\n)\s*source\s} "a source command"
  {/opt} "a path under /opt"
  {(at_mean_arrival|mean_clock_arrival)} "a call of the arrival helper"
} {
  if {[regexp -- $pattern $text]} {
    puts "CHECK FAIL handoff_sdc: $output would hold $what"
    exit 1
  }
}
if {$plain || ![dict size $references]} {
  puts "CHECK FAIL handoff_sdc: $plain port delays in $level $mode count from no mean arrival"
  exit 1
}

# Write the file
set channel [open $output.partial w]
puts $channel $text
close $channel
file rename -force $output.partial $output
puts "Hand-off SDC: wrote $output"
