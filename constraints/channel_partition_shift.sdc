# Channel partition, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Scan controls
# test_mode stays high through the whole scan test; the partition has no logic on it. scan_en is left free and timed
# as an input of the shift clock: its tree reaches every scan flip-flop's select pin and every clock gate's test
# enable, and with it free the capture cycle after it falls is timed as well, through the functional paths.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set outside [at_mean_arrival clk]

# Scan ports
# The top wires the chains straight to its own test ports, which have 10 ns at the chip pins, so the top takes
# half the shift period here.
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -0.4 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Scan enable
# The top drives scan_en from its own test port, which has 10 ns at the chip pins, so the top takes half the shift
# period here too, and the partition keeps the other half for its tree. The top lets scan_en change from its own mean
# register arrival, and reaches the pin through its buffer tree, so the partition keeps the -0.4 ns minimum of the
# other top inputs, which lies below that.
set_input_delay {*}$outside -max 20.0 [get_ports scan_en]
set_input_delay {*}$outside -min -0.4 [get_ports scan_en]

# Strip inputs
# Referred to the chip clock port as in the functional mode, by the tap arrival of the corner being timed.
set tap_arrival [dict create slow 1.25 typical 0.85 fast 0.65]
set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)] && [dict exists $tap_arrival $::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
}
set strip_inputs [get_ports {strip_hit[*] strip_phase[*]}]
set_input_delay {*}$outside -max 3.9 $strip_inputs
set_input_delay {*}$outside -min [expr {-[dict get $tap_arrival $corner_role]}] $strip_inputs

# Top and neighbour inputs
# These launch on another tap with about 4 ns of unshared clock path, so OCV adds about 0.4 ns of hold here.
set partition_inputs [get_ports {rst_n bx_crossing bus_valid bus_write bus_addr[*] bus_wdata[*] edge_lo_in[*] edge_hi_in[*]}]
set_input_delay {*}$outside -max 4.5 $partition_inputs
set_input_delay {*}$outside -min -0.4 $partition_inputs

# Trigger, edge strip and bus outputs
set partition_outputs [get_ports {hit_out[*] edge_lo_out[*] edge_hi_out[*] bus_rdata[*] bus_rvalid}]
set_output_delay {*}$outside -max 4.5 $partition_outputs
set_output_delay {*}$outside -min 0.0 $partition_outputs
