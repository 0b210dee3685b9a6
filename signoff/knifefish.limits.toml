# Knifefish-LBS top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the planned 10,000 top-level cells
cells = 20000

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.316
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Strips from the sampler macros
[[timing.port]]
name = ["strip_*"]
modes = ["func"]
input_ns = [0.0, 3.7]

# Bunch strobe, level-1 accept, main reset, DAQ ready
[[timing.port]]
name = ["bx_strobe", "l1a", "rst_n", "daq_ready"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["trig_*"]
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["daq_data*", "daq_valid", "daq_last"]
modes = ["func"]
output_ns = [0.0, 3.3]

# AHB-Lite, on hclk
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hwdata*", "hready", "hresetn"]
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp"]
modes = ["func"]
output_ns = [0.0, 9.0]

# Scan ports while functional, where only the chain ends move
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan shift at 25 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

[limits]
# Half of the 3% static drop; each partition takes the other half
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_trigger_strips_per_crossing"
min = 96.0

[[goal]]
figure = "bench_histogram_updates_per_crossing"
min = 6.0

# Die outline from the 52% partition outline, added at RTL freeze: 2,188 x 2,818 um, two 1,064 um partitions with the
# 40 um channel and 10 um west and east margins across, and two partitions with the 640 um spine and 25 um strip
# margins up. The monitor keep-out, 670 x 460 um, is 5.0% of it.
[[goal]]
figure = "die_area_um2"
max = 6165784.0
