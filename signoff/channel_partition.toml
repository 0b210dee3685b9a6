include = "signoff/channel_partition.limits.toml"
design = "designs/channel_partition.json"

[files]
synth = "build/channel_partition/results/ihp-sg13g2/channel_partition/base/1_2_yosys.v"
odb = "build/channel_partition/results/ihp-sg13g2/channel_partition/base/6_final.odb"
gds = "build/channel_partition/results/ihp-sg13g2/channel_partition/base/6_final.gds"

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
files = ["rtl/sram_1p_512x32.sv", "rtl/reset_sync.sv", "rtl/ahb_slave.sv", "rtl/ahb_bridge.sv",
         "rtl/register_bus.sv", "rtl/calibration_engine.sv", "rtl/trigger_output.sv", "rtl/l1_ring.sv",
         "rtl/daq_readout.sv", "rtl/knifefish.sv", "tb/knifefish_tb.sv"]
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
