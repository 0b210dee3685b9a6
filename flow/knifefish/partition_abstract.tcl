# Partition abstract

set output_dir $::env(ABSTRACT_DIR)
file mkdir $output_dir

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(PARTITION_MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(PARTITION_LIBS) {
  read_liberty $lib
}

# Build a temporary view of the intended outline, pins and grid from the port list
proc build_intended_view { netlist size } {
  read_verilog $netlist
  link_design channel_partition
  initialize_floorplan -die_area "0 0 $size $size" -core_area "10 10 [expr {$size - 10}] [expr {$size - 10}]" \
    -site CoreSite
  make_tracks

  # Place strips on the outer edge, strip order west to east
  set strip_pitch [expr {$size / 24.0}]
  for {set strip 0} {$strip < 24} {incr strip} {
    set centre [expr {($strip + 0.5) * $strip_pitch}]
    set names [list "strip_hit\[$strip\]"]
    for {set bit 0} {$bit < 5} {incr bit} {
      lappend names "strip_phase\[[expr {5 * $strip + $bit}]\]"
    }
    set slot 0
    foreach name $names {
      set x [expr {$centre + ($slot - 2.5) * 2.88}]
      place_pin -pin_name $name -layer Metal2 -location "$x $size" -pin_size {0.3 0.6}
      incr slot
    }
  }

  # Place the rest in the inner pin zone, clock at its middle
  set zone_names {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if { [string match strip_* $name] || $name eq "clk" } {
      continue
    }
    lappend zone_names $name
  }
  place_pin -pin_name clk -layer Metal4 -location "975 0" -pin_size {0.3 0.6}
  set zone_pitch [expr {170.0 / ([llength $zone_names] + 2)}]
  set slot 1
  foreach name $zone_names {
    set x [expr {890 + $slot * $zone_pitch}]
    if { abs($x - 975) < 1.0 } {
      incr slot
      set x [expr {890 + $slot * $zone_pitch}]
    }
    set layer [expr {$slot % 2 ? "Metal2" : "Metal4"}]
    place_pin -pin_name $name -layer $layer -location "$x 0" -pin_size {0.3 0.6}
    incr slot
  }

  # Build the intended straps with supply pins on TopMetal1, leaving out the rails of an empty view
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name partition -voltage_domains CORE -pins TopMetal1
  add_pdn_stripe -grid partition -layer Metal5 -width 2.2 -pitch 75.6 -offset 13.6
  add_pdn_stripe -grid partition -layer TopMetal1 -width 5.0 -pitch 75.6 -offset 13.6
  add_pdn_connect -grid partition -layers {Metal5 TopMetal1}
  pdngen

  # Obstruct the routing layers inside the pin ring, as placed logic would
  set block [ord::get_db_block]
  set edge [ord::microns_to_dbu 2.0]
  set far [ord::microns_to_dbu [expr {$size - 2.0}]]
  foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $edge $edge $far $far
  }
}

# Write the LEF abstract from the partition flow's database where there is one
if { $::env(ABSTRACT_VIEW) eq "lef" } {
  if { $::env(PARTITION_DB) ne "" } {
    puts "Partition abstract: LEF from $::env(PARTITION_DB)"
    read_db $::env(PARTITION_DB)
    write_abstract_lef -bloat_occupied_layers $output_dir/channel_partition.lef
  } else {
    puts "Partition abstract: no partition database, temporary LEF from the intended outline and pins"
    build_intended_view $::env(PARTITION_NETLIST) $::env(PARTITION_SIZE)
    write_abstract_lef $output_dir/channel_partition.lef
  }
  puts "Partition abstract: wrote $output_dir/channel_partition.lef"
  exit
}

# Write a timing view of one corner from a database with its clock tree
# Before the tree, the clock pin drives every register unbuffered, and the model's clock arcs come out several
# nanoseconds long. Until then the view is made from a register at every pin, as the partition has them.
if { $::env(PARTITION_TIMING_DB) ne "" } {
  puts "Partition abstract: $::env(ABSTRACT_CORNER) timing view from $::env(PARTITION_TIMING_DB)"
  read_db $::env(PARTITION_TIMING_DB)
  set ::clock_tree_built 1

  # Give the partition constraints the corner's role, as sign-off does, and hold their test controls low
  set ::env(SIGNOFF_ROLE) [dict get {slow slow fast fast typ typical} $::env(ABSTRACT_CORNER)]
  set ::env(TEST_CONTROLS) held
  read_sdc $::env(PARTITION_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  puts "Partition abstract: no clock tree yet, temporary $::env(ABSTRACT_CORNER) view with a register at every pin"
  read_verilog $::env(PARTITION_NETLIST)
  link_design channel_partition
  set block [ord::get_db_block]
  set flop [[ord::get_db] findMaster sg13g2_dfrbpq_1]
  set clock_net [[$block findBTerm clk] getNet]

  # Capture every input in a register and drive every output from one
  foreach port [$block getBTerms] {
    set name [$port getName]
    if { $name eq "clk" || [$port getSigType] in {POWER GROUND} } {
      continue
    }
    set register [odb::dbInst_create $block $flop "pin_register_[regsub -all {[^A-Za-z0-9]} $name _]"]
    [$register findITerm CLK] connect $clock_net
    [$register findITerm [expr {[$port getIoType] eq "INPUT" ? "D" : "Q"}]] connect [$port getNet]
  }
  create_clock -name clk -period 8.316 [get_ports clk]
}
write_timing_model -library_name channel_partition_$::env(ABSTRACT_CORNER) \
  $output_dir/channel_partition_$::env(ABSTRACT_CORNER).lib
puts "Partition abstract: wrote $output_dir/channel_partition_$::env(ABSTRACT_CORNER).lib"
