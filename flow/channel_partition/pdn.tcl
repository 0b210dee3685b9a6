# Channel partition power grid

# Connect supplies
# VDDARRAY! is the SRAM bit array's supply. The partition has one supply, so it joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# TopMetal1 straps run north to south over the whole partition and are its supply pins, for the top to join from
# TopMetal2. Metal5 is the top signal layer, so it carries supply straps only over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 75.6 -offset 13.6 -spacing 34.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAM supply pins with Metal5
# VDD!, VDDARRAY! and VSS! run north to south on Metal4. VDD! covers only the 47 um of each SRAM next to its
# pin row, so the straps repeat every 20 um to cross it at least twice.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -voltage_domains CORE \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.0 -offset 4.0 -spacing 7.8
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
