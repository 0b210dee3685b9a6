# Channel partition flow settings

export DESIGN_NAME = channel_partition
export DESIGN_NICKNAME = channel_partition
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PARTITION_FLOW := $(PROJECT_ROOT)/flow/channel_partition
export FLOW_LIBRARY = $(PROJECT_ROOT)/flow/lib

# Sources
# Take the source list from the design description, so that the flow and sign-off read the same files
PARTITION_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/channel_partition.json'))['files']))")
export VERILOG_FILES ?= $(foreach name,$(PARTITION_RTL),$(PROJECT_ROOT)/$(name))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/channel_partition_func.sdc

# SRAM views
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# Corners
export CORNERS = slow fast

# Synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8316
export REMOVE_ABC_BUFFERS = 1
ifdef DELAY_DEPTH
export VERILOG_TOP_PARAMS = DELAY_DEPTH $(DELAY_DEPTH)
endif

# Floorplan
export PARTITION_SIZE ?= 1064
# Start the core on the site grid, 16 sites in and 2 rows up, and end it on a whole number of sites and rows
CORE_X0 = 7.68
CORE_Y0 = 7.56
CORE_X1 = $(shell echo "$(CORE_X0) + 0.48 * (($(PARTITION_SIZE) - 2 * $(CORE_X0)) / 0.48)" | bc)
CORE_Y1 = $(shell echo "$(CORE_Y0) + 3.78 * (($(PARTITION_SIZE) - 2 * $(CORE_Y0)) / 3.78)" | bc)
export DIE_AREA = 0 0 $(PARTITION_SIZE) $(PARTITION_SIZE)
export CORE_AREA = $(CORE_X0) $(CORE_Y0) $(CORE_X1) $(CORE_Y1)
export MAX_UTILIZATION_PCT = 52
export AREA_GROWTH = 1.2
export SRAM_CHANNEL_UM = 90
# The inner-edge pin zone is 170 um wide and ends 10 um from the east edge, with the clock pin in its middle
PIN_ZONE_WIDTH_UM = 170
PIN_ZONE_EAST_GAP_UM = 10
export PIN_ZONE_X = $(shell echo "$(PARTITION_SIZE) - $(PIN_ZONE_EAST_GAP_UM) - $(PIN_ZONE_WIDTH_UM)" | bc) \
  $(shell echo "$(PARTITION_SIZE) - $(PIN_ZONE_EAST_GAP_UM)" | bc)
export CLOCK_PIN_X = $(shell echo "$(PARTITION_SIZE) - $(PIN_ZONE_EAST_GAP_UM) - $(PIN_ZONE_WIDTH_UM) / 2" | bc)
export MAKE_TRACKS = $(PARTITION_FLOW)/tracks.tcl
export POST_FLOORPLAN_TCL = $(PARTITION_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(PARTITION_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PARTITION_FLOW)/macros.tcl
export SRAM_HALO_UM = 10
export PDN_TCL = $(PARTITION_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = 4
export POST_GLOBAL_PLACE_TCL = $(PARTITION_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PARTITION_FLOW)/detail_place.tcl
# About 280 flip-flops without an asynchronous reset tie RESET_B high, a tie cell each (7.3 um2) from the floorplan.
# Ties within this distance share a cell.
export TIE_SHARE_DISTANCE_UM = 50
# Repair slew and capacitance with wide margins, here and at global routing. Against the extracted layout, the
# global-route estimate read the slew at SRAM inputs 40 to 60% low and missed the SRAMs' 0.6 ns input limit.
export SLEW_MARGIN = 45
export CAP_MARGIN = 25

# Clock tree
# The cells' fanout limit of 8 binds the tree too, so leaf clusters hold at most 8 sinks.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CTS_SNAPSHOTS = 1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PARTITION_FLOW)/post_cts.tcl
export PARTITION_SDC = $(SDC_FILE)
# The histogram read clock leads its write clock by at least 0.45 ns at the clock tree's estimate, which routing has
# raised by 0.08 to 0.19 ns. The read data to the histogram's overflow flag needed 0.53 ns of lead at sign-off. The
# upper end of the range follows the skew limit, which the same check holds directly over every sink.
export READ_CLOCK_LEAD = 0.45
export READ_CLOCK_BUFFERS = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
export READ_CLOCK_LEAD_RANGE = 0.35 0.7
export CLOCK_ENTRY_BUFFER = sg13g2_buf_16
export PARTITION_LATENCY_BUDGET = 1.8
export SKEW_LIMIT = 0.8
# Repair to a margin at both corners. Sign-off reads slow-corner wires with 12% more capacitance and fast-corner
# wires with 12% less than the flow's estimate.
export SETUP_SLACK_MARGIN = 0.15
export HOLD_SLACK_MARGIN = 0.15
# The main reset's paths get this much more from the clock tree on (post_cts.tcl)
export RESET_REPAIR_MARGIN = 0.4
# Reset pins left under this much removal slack by hold repair get delay cells of their own (post_cts.tcl)
export RESET_REMOVAL_MARGIN = 0.05
# After repair, cells with this much setup slack may be downsized (post_cts.tcl)
export AREA_RECOVERY_SETUP_MARGIN = 0.5

# Post-route repair (flow/knifefish/eco.tcl, the top's repair)
# The repair reads each corner's extraction as sign-off makes it, and estimates new nets with the top's scaled wire
# figures, which lie above the platform's. The margins cover the new nets and the typical corner, which it does not
# load. In one run the routed partition missed setup by up to 0.243 ns at sign-off where the flow, on its global-route
# estimate, had read -0.139 ns.
export ECO_SDC = $(SDC_FILE)
export ECO_PARASITICS_FILE = $(PROJECT_ROOT)/flow/knifefish/parasitics.tcl
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.03
export ECO_SPLIT_BUFFER = sg13g2_buf_4
export ECO_CLOCK_PIN_SLEW = 0.12
export ECO_CLOCK_PIN_BUFFER = sg13g2_buf_2
export ECO_READ_SOURCE_BUFFER = sg13g2_buf_16
export ECO_READ_LOAD_BUFFER = sg13g2_buf_4

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SUPPLY_TOP_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(PARTITION_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PARTITION_FLOW)/global_route.tcl
# The global-route hook repairs antennas with a margin, in place of the stock repair without one
export SKIP_ANTENNA_REPAIR = 1

# Fill
# Decap cells break Metal1 spacing rules (M1.b) on this kit, so the rows are filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
