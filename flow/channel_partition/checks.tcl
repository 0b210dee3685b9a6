# Channel partition checks

source $::env(FLOW_LIBRARY)/checks.tcl

# Load the placed partition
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
puts "Checks: $::env(PARTITION_DB)"

# Check constraints, macros and supplies
check_constraints $::env(PARTITION_SDC)
check_constrained
check_macros
check_supplies

finish_checks
