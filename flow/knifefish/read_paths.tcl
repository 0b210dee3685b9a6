# Ring SRAM read paths at global routing

source $::env(FLOW_LIBRARY)/query.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -global_routing

# Report the worst setup path from each ring SRAM output at the slow corner
set block [ord::get_db_block]
set paths 0
set worst 1e9
set failing 0
foreach inst [instances_of_master RM_IHPSG13_1P_512x32_c2_bm_bist] {
  foreach iterm [$inst getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set path_end [lindex [find_timing_paths -through $pin -path_delay max -corner slow -group_path_count 1] 0]
    if { $path_end eq "" } {
      utl::error FLW 931 "Read paths: no timed path from [get_full_name $pin]"
    }
    set slack [$path_end slack]
    set load [get_full_name [$path_end pin]]
    incr paths
    set worst [expr {min($worst, $slack)}]
    if { $slack < 0 } {
      incr failing
    }
    puts [format "Read path: %s to %s, slack %.3f ns" [get_full_name $pin] $load [sta::time_sta_ui $slack]]
  }
}
puts [format "Read paths: %d from the ring SRAM outputs at global routing, slow corner, worst slack %.3f ns, %d failing" \
  $paths [sta::time_sta_ui $worst] $failing]
