# Flat timing across the top and the four partitions

source [file dirname [info script]]/targets/verdict.tcl
source $::env(FLOW_LIBRARY)/clocks.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set name flat_timing_${mode}_$corner
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}

# Name the cells and SRAMs of one corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner_files [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $corner_files $corner]} {
  cannot_run $name "no corner named $corner"
}
lassign [dict get $corner_files $corner] cell_library sram_corner

# Check the inputs before reading any
# A SPEF path may hold % for the kit's corner name (slow_1p08V_125C), so that each corner reads its own extraction.
set kit_corner [string map {sg13g2_stdcell_ ""} $cell_library]
set top_spef [string map [list % $kit_corner] $::env(FLAT_TOP_SPEF)]
set partition_spef [string map [list % $kit_corner] $::env(FLAT_PARTITION_SPEF)]
set inputs [dict create \
  "top netlist" $::env(FLAT_TOP_NETLIST) \
  "partition netlist" $::env(FLAT_PARTITION_NETLIST) \
  "top SPEF" $top_spef \
  "partition SPEF" $partition_spef \
  "$mode constraints" $::env(FLAT_SDC)]
dict for {what path} $inputs {
  require_file $name $path $what
  puts "Flat timing: $what $path"
}
set group_report [expr {[info exists ::env(FLAT_GROUP_REPORT)] ? $::env(FLAT_GROUP_REPORT) : ""}]
if {$group_report eq "" || ![file isdirectory [file dirname $group_report]]} {
  cannot_run $name "no folder for the group report at '$group_report'"
}

# Read the cells and SRAMs
define_corners $corner
read_liberty -corner $corner $platform/lib/$cell_library.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty -corner $corner $sram_views/lib/${sram}_$sram_corner.lib
}

# Link the top over the partition netlist
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design knifefish
foreach partition $partitions {
  if {[get_cells -quiet $partition] eq "" || [get_property [get_cells $partition] ref_name] ne "channel_partition"} {
    cannot_run $name "the top netlist has no channel_partition instance $partition"
  }
}

# Fail on a cell that no Liberty file describes, since it would be timed as a black box
set unbound {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unbound [get_full_name $instance]
  }
}
puts "Flat timing: [llength [sta::network_leaf_instances]] cells, [llength $unbound] without a Liberty cell"
if {[llength $unbound]} {
  cannot_run $name "[llength $unbound] cells without a Liberty cell, such as [lrange $unbound 0 4]"
}

# Read the parasitics of the top and then of each partition instance
# OpenSTA joins a partition's port nets to the top's nets at the partition pins only in this order. Read the other
# way round, the top's SPEF replaces the partitions' part of every net that crosses a partition edge.
proc read_parasitics {top_spef partition_spef partitions} {
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path $partition $partition_spef
  }
}
read_parasitics $top_spef $partition_spef $partitions

# Read the constraints as sign-off does, against the built tree
# The SDC places its port budgets at the mean register arrival, which needs the parasitics, and a load that it sets
# is only timed right once the parasitics are read again.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
read_parasitics $top_spef $partition_spef $partitions
set_propagated_clock [all_clocks]

# Fail on a driver of loads without parasitics, or with parasitics on part of its net
# Tree dummy loads, unused SRAM outputs and unused ports drive nothing, so they are counted apart.
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  cannot_run $name "report_parasitic_annotation gave no count of unannotated drivers"
}
set section ""
set loaded {}
set idle 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> driver]} {
    continue
  }
  set pin [get_pins -quiet $driver]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $driver]
    if {$net eq ""} {
      lappend loaded $driver
      continue
    }
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $driver
  } else {
    incr idle
  }
}
puts "Flat timing: $unannotated drivers without parasitics, $idle of them driving nothing, $partial partly annotated"
if {[llength $loaded] + $partial > 0} {
  cannot_run $name "[llength $loaded] drivers of loads without parasitics ([lrange $loaded 0 4]) and $partial partly\
    annotated"
}

# Report setup and hold
set scene [sta::find_scene $corner]
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
puts [format "Flat timing: %s %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns]
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
if {![string is double -strict $setup_wns] || ![string is double -strict $hold_wns] ||
    abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} {
  cannot_run $name "no constrained path (setup WNS $setup_wns, hold WNS $hold_wns)"
}

judge $name [expr {$setup_wns < 0 || $hold_wns < 0}] \
  [format "setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $setup_wns $setup_tns $hold_wns $hold_tns] \
  "no negative slack"

# Sort the partition pins into edge strips, outputs and inputs from the top
set partition_inputs {}
set partition_outputs {}
set edge_outputs {}
foreach pin [get_pins -of_objects [get_cells $partitions]] {
  set port [lindex [split [get_full_name $pin] /] end]
  if {[regexp {^edge_(lo|hi)_out} $port]} {
    lappend edge_outputs $pin
  } elseif {[get_property $pin direction] eq "output"} {
    lappend partition_outputs $pin
  } elseif {![regexp {^(strip_|edge_|clk$)} $port]} {
    lappend partition_inputs $pin
  }
}

# Name the path groups
# Each group is a list of path filters for find_timing_paths, and its worst path is the worst of them. The bridge
# crossings have no hold check (set_false_path -hold between the clocks), so they keep their max delay at both
# corners.
set path_groups [dict create \
  strip_inputs [list [list -from [get_ports -quiet {strip_hit[*] strip_phase[*]}]]] \
  partition_to_top [list [list -through $partition_outputs]] \
  top_to_partition [list [list -through $partition_inputs]] \
  edge_strips [list [list -through $edge_outputs]] \
  bridge_crossings [list [list -from [get_clocks -quiet clk] -to [get_clocks -quiet hclk]] \
    [list -from [get_clocks -quiet hclk] -to [get_clocks -quiet clk]]] \
  ring_reads [list [list -through [get_pins -quiet {u_l1_ring/g_bank*.u_ram/u_macro/A_DOUT*}]]] \
  trigger_outputs [list [list -to [get_ports -quiet {trig_data[*] trig_valid trig_first}]]] \
  daq_outputs [list [list -to [get_ports -quiet {daq_data[*] daq_valid daq_last}]]] \
  ahb_outputs [list [list -to [get_ports -quiet {hrdata[*] hreadyout hresp}]]]]

# In shift mode scan_en is free, so its tree is timed: to every scan flip-flop's select pin, and to every clock
# gate's test enable, at both levels. The functional constraints hold it low at sign-off, so the group is shift's.
if {$mode eq "shift"} {
  set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
  set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]
  set scan_filters {}
  foreach {what cells} [list "scan select pins" $scan_flops "clock-gate test enables" $clock_gates] {
    set pins [get_pins -quiet -of_objects $cells -filter "lib_pin_name == SCE"]
    set in_partitions {}
    set in_top {}
    foreach pin $pins {
      if {[string match "u_partition*" [get_full_name $pin]]} {
        lappend in_partitions $pin
      } else {
        lappend in_top $pin
      }
    }
    puts "Flat timing: scan_en reaches [llength $in_top] $what in the top and [llength $in_partitions] in the\
      partitions"
    lappend scan_filters [list -from [get_ports -quiet scan_en] -to $in_top] \
      [list -from [get_ports -quiet scan_en] -to $in_partitions]
  }
  dict set path_groups scan_enable $scan_filters
}

# Report the worst path of each group, and fail a group that finds no pin or no timed path
# A search frees the paths of the one before, so the worst filter of a group is searched again for its report.
set check [dict get {slow setup fast hold} $corner]
set report_options {-format full_clock_expanded -fields {slew capacitance fanout input_pins} -digits 3}
sta::parse_report_path_options report_checks report_options full 0
close [open $group_report w]
proc worst_path {delay filter} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay {*}$filter -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}
set empty_groups {}
set worst_group ""
foreach {group filters} $path_groups {
  set delay [expr {$check eq "setup" || $group eq "bridge_crossings" ? "max" : "min"}]
  set label [expr {$group eq "bridge_crossings" ? "max delay" : $check}]
  set worst_filter ""
  set no_objects 0
  foreach filter $filters {
    foreach {option objects} $filter {
      if {![llength $objects]} {
        set no_objects 1
      }
    }
    if {$no_objects} {
      break
    }
    set path [worst_path $delay $filter]
    if {[llength $filters] > 1 && $path ne ""} {
      puts [format "Flat timing: %s %s group %s %s slack %.3f ns to %s" $mode $corner $group $label \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    if {$path ne "" && ($worst_filter eq "" || [get_property $path slack] < $slack)} {
      set worst_filter $filter
      set slack [get_property $path slack]
    }
  }
  if {$no_objects || $worst_filter eq ""} {
    set reason [expr {$no_objects ? "matches no pin, port or clock" : "has no timed path"}]
    puts "Flat timing: $mode $corner group $group $label $reason"
    lappend empty_groups $group
    continue
  }
  set path [worst_path $delay $worst_filter]
  set slack [get_property $path slack]
  puts [format "Flat timing: %s %s group %s %s slack %.3f ns, endpoint %s, startpoint %s" $mode $corner $group $label \
    $slack [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  if {$worst_group eq "" || $slack < $worst_slack} {
    set worst_group $group
    set worst_slack $slack
    set worst_label $label
  }
  sta::redirect_file_append_begin $group_report
  puts "Group $group, $mode mode, $corner corner, $label"
  sta::report_path_ends [list $path]
  puts ""
  sta::redirect_file_end
}
puts "Flat timing: worst path of each group in $group_report"

set group_count [dict size $path_groups]
if {[llength $empty_groups]} {
  set figure "no timed path in [join $empty_groups {, }]"
} else {
  set figure [format "%d groups timed, worst slack %.3f ns (%s) in %s" $group_count $worst_slack $worst_label \
    $worst_group]
}
judge flat_groups_${mode}_$corner [llength $empty_groups] $figure "a timed path in each of $group_count groups"

# Measure insertion and skew of clk at every flip-flop and SRAM
# A clock gate's clock pin is left out, because it passes the clock on rather than taking it.
if {[info exists ::env(INSERTION_LIMIT_NS)] && $::env(INSERTION_LIMIT_NS) ne ""} {
  set arrivals {}
  set gates 0
  set macro_pins 0
  foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
    set instance [$pin instance]
    set passes_clock 0
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set passes_clock 1
      }
    }
    if {$passes_clock} {
      incr gates
      continue
    }
    set sink [get_full_name $pin]
    set level [expr {[regexp {^u_partition\d+/} $sink] ? "partition" : "top"}]
    if {[string match RM_IHPSG13_* [get_property $instance ref_name]]} {
      incr macro_pins
      if {$level eq "top" && [string match {u_l1_ring/g_bank*.u_ram/u_macro/*} $sink]} {
        set kind "ring SRAM"
      } else {
        set kind "$level SRAM"
      }
    } else {
      set kind "$level flop"
    }
    lappend arrivals [list $sink [clock_arrival $sink $corner max] $kind]
  }
  if {![llength $arrivals]} {
    cannot_run insertion_delay "no flip-flop or SRAM clock pin on clk"
  }
  set arrivals [lsort -real -index 1 $arrivals]
  lassign [lindex $arrivals 0] first_pin first
  lassign [lindex $arrivals end] last_pin last
  set times [lmap entry $arrivals {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "Flat timing: clk at %d sinks, %d of them SRAM clock pins, %d clock gates left out" [llength $arrivals] \
    $macro_pins $gates]
  puts [format "Flat timing: clk earliest %.3f ns at %s, mean %.3f ns, latest %.3f ns at %s" $first $first_pin $mean \
    $last $last_pin]
  foreach entry [concat [lrange $arrivals 0 4] [lrange $arrivals end-4 end]] {
    puts [format "Flat timing: clk %.3f ns at %s" [lindex $entry 1] [lindex $entry 0]]
  }
  foreach group [list {*}$partitions top] {
    set members {}
    foreach entry $arrivals {
      lassign $entry pin time
      set owner top
      regexp {^(u_partition\d+)/} $pin -> owner
      if {$owner eq $group} {
        lappend members $time
      }
    }
    if {[llength $members]} {
      puts [format "Flat timing: %s %d sinks from %.3f to %.3f ns" $group [llength $members] \
        [tcl::mathfunc::min {*}$members] [tcl::mathfunc::max {*}$members]]
    }
  }

  # Group the sinks by kind, with each SRAM clock pin apart
  set kinds [dict create]
  foreach entry $arrivals {
    lassign $entry pin time kind
    if {[string match "* SRAM" $kind]} {
      append kind " [lindex [split $pin /] end]"
    }
    dict lappend kinds $kind $entry
  }
  set means [dict create]
  dict for {kind members} $kinds {
    set kind_times [lmap entry $members {lindex $entry 1}]
    dict set means $kind [expr {[tcl::mathop::+ {*}$kind_times] / [llength $kind_times]}]
    puts [format "Flat timing: clk %s, %d sinks, mean %.3f ns, earliest %.3f ns at %s, latest %.3f ns at %s" $kind \
      [llength $members] [dict get $means $kind] [lindex $members 0 1] [lindex $members 0 0] [lindex $members end 1] \
      [lindex $members end 0]]
  }

  # Measure each SRAM clock against the mean flop of its level
  # The SRAM read clocks are built to arrive about 0.4 ns ahead of the registers, to give the read paths that time.
  dict for {kind mean} $means {
    if {![regexp {^(\S+) SRAM} $kind -> level]} {
      continue
    }
    set level [string map {ring top} $level]
    if {[dict exists $means "$level flop"]} {
      set lead [expr {[dict get $means "$level flop"] - $mean}]
      puts [format "Flat timing: clk %s mean %.3f ns %s the mean %s flop" $kind [expr {abs($lead)}] \
        [expr {$lead < 0 ? "after" : "before"}] $level]
    }
  }

  # Compare the spread over flops alone with that over all sinks
  set flop_times {}
  foreach entry $arrivals {
    if {[string match "* flop" [lindex $entry 2]]} {
      lappend flop_times [lindex $entry 1]
    }
  }
  if {![llength $flop_times]} {
    cannot_run clock_skew "no flop on clk"
  }
  set flop_first [tcl::mathfunc::min {*}$flop_times]
  set flop_last [tcl::mathfunc::max {*}$flop_times]
  set flop_spread [expr {$flop_last - $flop_first}]
  set spread [expr {$last - $first}]
  puts [format "Flat timing: clk spread %.3f ns over flops alone, %.3f ns over all sinks, the SRAM clocks add %.3f ns\
    before the earliest flop and %.3f ns after the latest" $flop_spread $spread [expr {$flop_first - $first}] \
    [expr {$last - $flop_last}]]
  puts [format "Flat timing: clk skew margin %.3f ns over flops alone, %.3f ns over all sinks, against at most %s ns" \
    [expr {$::env(SKEW_LIMIT_NS) - $flop_spread}] [expr {$::env(SKEW_LIMIT_NS) - $spread}] $::env(SKEW_LIMIT_NS)]

  judge insertion_delay [expr {$last > $::env(INSERTION_LIMIT_NS)}] \
    [format "latest clk sink %.3f ns at %s" $last $last_pin] "at most $::env(INSERTION_LIMIT_NS) ns"
  set skew [expr {$last - $first}]
  judge clock_skew [expr {$skew > $::env(SKEW_LIMIT_NS)}] [format "clk skew %.3f ns over all sinks" $skew] \
    "at most $::env(SKEW_LIMIT_NS) ns"
}

finish_targets
