# Knifefish-LBS top, functional mode

# Main clock
create_clock -name clk -period 8.316 [get_ports clk]

# AHB clock
create_clock -name hclk -period 20.0 [get_ports hclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# The flow leaves scan_en and test_mode free so that shift paths get hold repair. Sign-off holds both low, as the
# partition's sign-off does, which takes the reset synchronizer bypass and the scan enables out of functional timing.
if { [info exists ::env(SIGNOFF_MODE)] } {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean register arrival of each clock
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Strips
set strip_inputs [get_ports {strip_hit[*] strip_phase[*]}]
set_input_delay {*}$clk_outside -max 3.7 $strip_inputs
set_input_delay {*}$clk_outside -min 0.0 $strip_inputs

# Bunch strobe, level-1 accept, main reset and DAQ ready
# rst_n is timed as an input at the first stages of its synchronizer, so its release keeps recovery and removal
# checks there.
set crossing_inputs [get_ports {bx_strobe l1a rst_n daq_ready}]
set_input_delay {*}$clk_outside -max 4.5 $crossing_inputs
set_input_delay {*}$clk_outside -min 0.0 $crossing_inputs

# Trigger
# The budget counts from the mean register arrival, and the output registers are clocked with the rest of the top's
# logic, so they keep 3.87 ns from their own edge.
set trigger_outputs [get_ports {trig_data[*] trig_valid trig_first}]
set_output_delay {*}$clk_outside -max 4.2 $trigger_outputs
set_output_delay {*}$clk_outside -min 0.0 $trigger_outputs

# DAQ
set daq_outputs [get_ports {daq_data[*] daq_valid daq_last}]
set_output_delay {*}$clk_outside -max 3.3 $daq_outputs
set_output_delay {*}$clk_outside -min 0.0 $daq_outputs

# AHB-Lite slave
# hresetn is synchronous to hclk, as AHB-Lite has it. The slave's data phase leaves reset on its release, so it keeps
# recovery and removal checks there as well as at the bridge's reset synchronizer.
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready
  hresetn}]
set_input_delay {*}$hclk_outside -max 8.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$hclk_outside -max 9.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# Scan ports
# Chain 18 is the hclk chain, and the other chains and the test controls are timed on clk.
set scan_clk_inputs [get_ports {scan_en test_mode}]
set scan_clk_outputs {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend scan_clk_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_clk_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max 2.0 $scan_clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $scan_clk_inputs
set_output_delay {*}$clk_outside -max 2.0 $scan_clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $scan_clk_outputs
set_input_delay {*}$hclk_outside -max 2.0 [get_ports {scan_in[18]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[18]}]
set_output_delay {*}$hclk_outside -max 2.0 [get_ports {scan_out[18]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[18]}]

# Crossings between clk and hclk
# The AHB bridge passes req and ack through two-stage synchronizers and holds every other field while req is up,
# so each path between the clocks only needs a bound on its delay, not a relation between the edges.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# The edges of the two clocks have no fixed phase, so a hold check between them is meaningless.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Reset bypass in the flow
# With test_mode free, the flow would time rst_n through the bypass to every register at the main clock period.
# The bypass only carries the tester's reset in scan shift, which the shift constraints time at 40 ns, so the flow
# drops the setup checks from rst_n and keeps its hold checks. The functional path from rst_n is one gate to the
# synchronizer, which sign-off times, and sign-off never reads this, because it holds test_mode low.
if { ![info exists ::env(SIGNOFF_MODE)] } {
  set_false_path -setup -from [get_ports rst_n]
}

# Scan enable in the flow
# Each partition's views keep its scan enable tree, which fans out to every scan flip-flop and needs about 5.4 ns of
# setup at the partition pin. scan_en changes only between shift and capture cycles of the 40 ns test clock. The shift
# constraints leave it free and time its setup and hold there, at both levels, so the flow drops its setup checks at
# the main clock period and keeps its hold checks. Sign-off never reads this, because it holds scan_en low.
if { ![info exists ::env(SIGNOFF_MODE)] } {
  set_false_path -setup -from [get_ports scan_en]
}
