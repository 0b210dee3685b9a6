# Knifefish-LBS channel partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the planned 16,000 cells
cells = 32000

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.316
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[limits]
# Half of the 3% static drop; the top level takes the other half
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_histogram_updates_per_crossing"
min = 6.0

# Outline at 52% utilization, added at RTL freeze: 1,064 x 1,064 um. The routed standard-cell area of the frozen RTL,
# 412,337 um2, fills 51.8% of this outline's free core (core less the two SRAM footprints); 1,062 um fills 52.2%.
[[goal]]
figure = "die_area_um2"
max = 1132096.0
