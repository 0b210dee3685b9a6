# Channel partition, functional mode

source /opt/signoff/sdc.tcl

# Main clock
create_clock -name clk -period 8.316 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Histogram read clock
# Each SRAM read port is clocked about 0.4 ns ahead of its write port. Until the tree is built, model that lead as
# ideal latency on A_CLK, so that the histogram loop is timed as it will be built. The built tree replaces it.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set histogram_srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"]
    set_clock_latency -0.4 [get_pins -of_objects $histogram_srams -filter "lib_pin_name == A_CLK"]
}

# Scan controls
# Sign-off holds scan_en and test_mode low in this mode. The flow leaves them free, so that placement and hold
# repair also see the shift paths.
set test_controls [get_ports {scan_en test_mode}]
set controls_held [expr {[info exists ::env(TEST_CONTROLS)] && $::env(TEST_CONTROLS) eq "held"}]
if {$controls_held} {
    set_case_analysis 0 $test_controls
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set outside [at_mean_arrival clk]

# Strip inputs
# The samplers may change strip data right after the edge at the chip clock port, which reaches this partition's
# clock pin one tap arrival later. Refer the minimum delay to the chip port by subtracting the tap arrival of the
# corner being timed, with its 5% late derate. A session with several corners takes the slow figure, the largest.
set tap_arrival [dict create slow 1.25 typical 0.85 fast 0.65]
set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)] && [dict exists $tap_arrival $::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
}
set strip_inputs [get_ports {strip_hit[*] strip_phase[*]}]
set_input_delay {*}$outside -max 3.9 $strip_inputs
set_input_delay {*}$outside -min [expr {-[dict get $tap_arrival $corner_role]}] $strip_inputs

# Top and neighbour inputs
# These paths launch on another tap with about 4 ns of unshared clock path, so OCV adds about 0.4 ns of hold that
# the receiving partition pays.
set partition_inputs [get_ports {rst_n bx_crossing bus_valid bus_write bus_addr[*] bus_wdata[*] edge_lo_in[*] edge_hi_in[*]}]
set_input_delay {*}$outside -max 4.5 $partition_inputs
set_input_delay {*}$outside -min -0.4 $partition_inputs

# Trigger, edge strip and bus outputs
set partition_outputs [get_ports {hit_out[*] edge_lo_out[*] edge_hi_out[*] bus_rdata[*] bus_rvalid}]
set_output_delay {*}$outside -max 4.5 $partition_outputs
set_output_delay {*}$outside -min 0.0 $partition_outputs

# Scan ports
set_input_delay {*}$outside -max 4.5 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -0.4 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4.5 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Free scan controls
# scan_en and test_mode change only between shift and capture cycles of the 40 ns test clock, so in the flow their
# own paths get the whole period rather than the 4.5 ns budget of a functional input.
if {!$controls_held} {
    set_input_delay {*}$outside -max 0.0 $test_controls
    set_input_delay {*}$outside -min -0.4 $test_controls
}
