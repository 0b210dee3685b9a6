include = "signoff/channel_partition.limits.toml"
design = "designs/channel_partition_strip_mask.json"

# Release 1.1: the strip mask, an ECO on release 1.0's routed partition (make strip-mask-partition)
[files]
synth = "build/channel_partition_strip_mask/results/ihp-sg13g2/channel_partition/base/1_2_yosys.v"
odb = "build/channel_partition_strip_mask/results/ihp-sg13g2/channel_partition/base/6_final.odb"
gds = "build/channel_partition_strip_mask/results/ihp-sg13g2/channel_partition/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The partition is tested inside the top's bench, whose level-1 ring holds the single-port SRAM
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["bus_wdata[22]", "bus_wdata[23]", "bus_wdata[24]", "bus_wdata[25]", "bus_wdata[26]",
         "bus_wdata[27]", "bus_wdata[28]", "bus_wdata[29]", "bus_wdata[30]", "bus_wdata[31]"]
reason = "The bus is 32 bits wide, and no partition register has a field there: STRIP_CFG ends at bit 21"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "The partition has no reset bypass or clock mux of its own, since the top's reset synchronizer takes the bypass; the port is kept so that every partition has the same test ports as the top"

# Runs beyond the bench's twelve: a main reset early and late within each cycle of a histogram update
[[extra_bench]]
top = "knifefish_tb"
files = ["build/strip_mask/source/rtl/sram_1p_512x32.sv", "build/strip_mask/source/rtl/sync_2ff.sv",
         "build/strip_mask/source/rtl/reset_sync.sv", "build/strip_mask/source/rtl/ahb_slave.sv",
         "build/strip_mask/source/rtl/ahb_bridge.sv", "build/strip_mask/source/rtl/register_bus.sv",
         "build/strip_mask/source/rtl/calibration_engine.sv", "build/strip_mask/source/rtl/trigger_output.sv",
         "build/strip_mask/source/rtl/l1_ring.sv", "build/strip_mask/source/rtl/daq_readout.sv",
         "build/strip_mask/source/rtl/knifefish.sv", "build/strip_mask/source/tb/knifefish_tb.sv"]
plusargs = ["+test=reset_within_cycle"]

# Modes
# The flow times the functional SDC with scan_en and test_mode free; sign-off holds them low here.
[[mode]]
name = "func"
sdc = ["constraints/channel_partition_func.sdc"]
vars = { TEST_CONTROLS = "held" }

[[mode]]
name = "shift"
sdc = ["constraints/channel_partition_shift.sdc"]

# Port budgets
# A first split gives the top 4.5 ns of every registered partition port and the strips 3.9 ns at the pins.
[[timing.port]]
name = "*"
input_ns = [0.0, 3.9]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"
load_ff = 20

# Strip data may change right after the edge at the chip clock port, one tap arrival before the partition's clock
# pin sees it: 1.25 ns at the slow corner and 0.65 ns at the fast one. The bound is the fast figure, which every
# corner's SDC meets.
[[timing.port]]
name = ["strip_hit*", "strip_phase*"]
input_ns = [-0.65, 3.9]

# Paths from the top and the neighbours have about 4 ns of unshared clock path, and the receiver pays its 0.4 ns
# of OCV hold.
[[timing.port]]
name = ["rst_n", "bx_crossing", "bus_valid", "bus_write", "bus_addr*", "bus_wdata*", "edge_lo_in*", "edge_hi_in*",
        "scan_in*"]
input_ns = [-0.4, 4.5]

# The chains and the scan enable go straight to the top's test ports, which have 10 ns of the 40 ns shift period at
# the chip pins.
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [-0.4, 20.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 20.0]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-scan flops replace the plain ones at the floorplan, and the chains are stitched after global placement"

# The layout against release 1.0's, written as DEF by the release's own final report
# Release 1.0's start cells stay where they are, the clock tree keeps every cell and gains only the new flops as
# sinks, and the supply pins and straps on TopMetal1 are untouched.
[frozen]
start = "build/channel_partition/results/ihp-sg13g2/channel_partition/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1"]
except = [
  # New sinks of the clock tree
  "u_registers.g_strip*.strip_mask$_DFF_PN0_",
  "u_registers.request_mask$_DFF_PN0_",
  "u_registers.register_mask$_DFF_PN0_",
  # Removed: the OR gate of the old bus_rdata[15] input, which nothing reads once the mask's read register joins it
  "_14296_",
]
reason = "The strip mask adds 26 flip-flops (24 MASK bits, the request bit and the read bit) as new clock sinks, and replaces the 3-input OR gate in front of bus_rdata[15] by the patch's gate, which also takes the MASK read bit"

# Targets of the ECO, written before it was built
# The patch's synthesis puts 153 cells in the new and changed logic (make strip-mask-partition prints the estimate),
# so the ECO may add at most twice that, fill cells aside.
[[goal]]
figure = "cells_added"
max = 306
