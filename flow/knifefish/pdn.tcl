# Top power grid

# Connect cells, SRAMs and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Spine cells and the die-wide TopMetal2 straps
# The TopMetal2 straps are 8 um wide, so a VDD and a VSS strap keep at least 22 um between them.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
# The TopMetal1 offset puts a stripe into the 20 um gap between the SRAM columns, whose rails have no other feed.
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 9.0 -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal2 -width 8.0 -pitch 60.0 -offset 15.0 -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Ring between the core and the die edge
# The partitions cut the rows of strip port buffers in the north and south margins off from the spine. The ring
# feeds them through short TopMetal1 stripes run down to it, and the die-wide TopMetal2 straps feed the ring where
# they cross it at the west and east edges. It keeps 2 um from the partitions' outline.
add_pdn_ring -grid top -layers {TopMetal2 TopMetal1} -widths 2.5 -spacings 2.0 -core_offsets 2.0

# Partitions, joined from TopMetal2 to their TopMetal1 supply pins
define_pdn_grid -name partition -macro -cells channel_partition -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SRAMs, with Metal5 straps across their Metal4 supply pins
# A 15 um pitch puts at least two straps of each net over the periphery supply pins, which end 38.8 um up.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 4.0
add_pdn_stripe -grid sram -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}
