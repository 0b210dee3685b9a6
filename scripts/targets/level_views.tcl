# Netlist and estimated parasitics of one level

set database $::env(LEVEL_DB)
if {![file isfile $database]} {
  puts "Views: no database at '$database'"
  exit 1
}
read_db $database
puts "Views: $database"

# Write the netlist without fill and decap
# Antenna diodes stay in, although they are physical cells, because the extracted RC network of a net often runs
# through a diode's pin. A netlist without them breaks that network and leaves the loads beyond it unannotated.
if {[info exists ::env(LEVEL_NETLIST)]} {
  set spacers {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isFiller]} {
        lappend spacers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $spacers $::env(LEVEL_NETLIST)
  puts "Views: wrote $::env(LEVEL_NETLIST)"
}

# Estimate the wires from the placement, for a stage before extraction
# The estimate needs the cells' timing views, and at the top the partition's.
if {[info exists ::env(LEVEL_SPEF)]} {
  set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram_views/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty $sram_views/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
  if {[info exists ::env(LEVEL_LIBS)]} {
    foreach library $::env(LEVEL_LIBS) {
      read_liberty $library
    }
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(LEVEL_SPEF)
  puts "Views: wrote $::env(LEVEL_SPEF), estimated from the placement"
}
