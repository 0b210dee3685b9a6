# Channel partition placed timing

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_views/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_views/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
read_db $::env(PARTITION_DB)
read_sdc $::env(PARTITION_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
puts "Timing: $::env(PARTITION_DB)"

# Summarize both corners
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "Timing: %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

# Report the worst setup paths at the slow corner by kind of endpoint
set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"]
set endpoints [dict create \
  sram_write_inputs [get_pins -of_objects $srams -filter "direction == input && lib_pin_name =~ B_*"] \
  sram_read_inputs [get_pins -of_objects $srams -filter "direction == input && lib_pin_name =~ A_*"] \
  flops [lsearch -all -inline -not [lmap pin [all_registers -edge_triggered -data_pins] {
    expr {[get_property [get_cells -of_objects $pin] ref_name] eq "RM_IHPSG13_2P_512x32_c2_bm_bist" ? "" : $pin}
  }] ""] \
  outputs [all_outputs]]
dict for {kind pins} $endpoints {
  puts "Timing: worst setup paths to $kind"
  report_checks -scenes slow -path_delay max -to $pins -group_path_count 10 -format end
  report_checks -scenes slow -path_delay max -to $pins -format full_clock_expanded -fields {slew cap fanout} -digits 3
}

# Report the histogram loop of each half
foreach sram $srams {
  set name [get_full_name $sram]
  puts "Timing: histogram loop of $name"
  report_checks -scenes slow -path_delay max -from [get_pins $name/A_CLK] -to [get_pins $name/B_DIN*] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
}
report_checks -scenes fast -path_delay min -group_path_count 10 -format end
