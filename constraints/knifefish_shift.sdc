# Knifefish-LBS top, scan shift mode

# Shift clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# test_mode stays high through the whole scan test. It bypasses both reset synchronizers, so the tester drives the
# resets. scan_en is left free and timed as a test port of the shift clock below: its tree reaches every scan
# flip-flop's select pin, every clock gate's test enable and each partition's scan_en pin, and with it free the
# capture cycle after it falls is timed as well, through the functional paths.
set_case_analysis 1 [get_ports test_mode]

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

# hclk domain ports
set hclk_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready hresetn
  scan_in[18]}]
set hclk_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[18]}]
set_input_delay {*}$hclk_outside -max 10.0 $hclk_inputs
set_input_delay {*}$hclk_outside -min 0.0 $hclk_inputs
set_output_delay {*}$hclk_outside -max 10.0 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0.0 $hclk_outputs

# clk domain ports
# Every other input, scan_en and the clk chains' scan_in among them, is an input of clk.
set clk_inputs {}
foreach port [all_inputs] {
  if { [lsearch -exact [concat [get_ports {clk hclk}] $hclk_inputs] $port] < 0 } {
    lappend clk_inputs $port
  }
}
set clk_outputs {}
foreach port [all_outputs] {
  if { [lsearch -exact $hclk_outputs $port] < 0 } {
    lappend clk_outputs $port
  }
}
set_input_delay {*}$clk_outside -max 10.0 $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max 10.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# Crossings between clk and hclk
# Chains never mix clocks, and the bridge synchronizers hold every other field while req is up, so each path between
# the clocks' registers only needs a bound on its delay. The tester pulses both clocks on the same edges in shift, and
# one clock at a time in capture, so no register captures data launched by the other clock's edge in the same cycle,
# and the hold check between their registers is meaningless. The exceptions start at each clock's registers, not at
# the clock, because scan_en, an input of clk, also drives the select pins of the hclk chain's flip-flops, and that
# path keeps the ordinary setup and hold checks of one 40 ns period.
set clk_registers [all_registers -clock clk]
set hclk_registers [all_registers -clock hclk]
set_max_delay 8.0 -ignore_clock_latency -from $clk_registers -to [get_clocks hclk]
set_max_delay 8.0 -ignore_clock_latency -from $hclk_registers -to [get_clocks clk]

# No hold check between the clocks' registers, as above
set_false_path -hold -from $clk_registers -to [get_clocks hclk]
set_false_path -hold -from $hclk_registers -to [get_clocks clk]
