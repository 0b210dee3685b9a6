# Libraries by corner

# Read the technology and cell views, and the Liberty of the cells and the histogram SRAM at one corner.
proc read_corner_views {corner} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set sram RM_IHPSG13_2P_512x32_c2_bm_bist
  set files [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
  lassign [dict get $files $corner] cell_library sram_corner
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $sram_views/lef/$sram.lef
  define_corners $corner
  read_liberty -corner $corner $platform/lib/$cell_library.lib
  read_liberty -corner $corner $sram_views/lib/${sram}_$sram_corner.lib
}

# Read the partition constraints at one corner, with the built tree and the corner's role, and the test controls
# held low (held) or left free. Without a SPEF the parasitics are estimated from the placement.
proc read_corner_constraints {corner sdc spef controls} {
  set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $corner]
  set ::env(TEST_CONTROLS) $controls
  set ::clock_tree_built 1
  if {$spef eq ""} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    return
  }
  read_spef $spef
  read_sdc $sdc
  read_spef $spef
  set_propagated_clock [all_clocks]
}
