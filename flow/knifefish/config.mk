# Knifefish top level

export DESIGN_NAME = knifefish
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW_DIR = $(PROJECT_ROOT)/flow/knifefish
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
export PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/knifefish/abstract
export FLOW_LIBRARY = $(PROJECT_ROOT)/flow/lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# Read the top's files from its design description, less the partition's own, which its Liberty view replaces
TOP_FILES := $(shell cd $(PROJECT_ROOT) && $(PYTHON_EXE) -c 'import json; \
  top = json.load(open("designs/knifefish.json"))["files"]; \
  partition = json.load(open("designs/channel_partition.json"))["files"]; \
  common = ["rtl/knifefish_pkg.sv", "rtl/clock_gate.sv", "rtl/sync_2ff.sv"]; \
  print(" ".join(f for f in top if f not in partition or f in common))')
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(TOP_FILES))
export SDC_FILE = $(PROJECT_ROOT)/constraints/knifefish_func.sdc
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8316

# Macro views
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef $(PARTITION_VIEWS)/channel_partition.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib $(PARTITION_VIEWS)/channel_partition_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib $(PARTITION_VIEWS)/channel_partition_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib $(PARTITION_VIEWS)/channel_partition_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/parasitics.tcl

# Floorplan
# The die is derived from the partition outline: two partitions and the west and east margins across, with the
# channel between the west and east partitions, and two partitions and the strip margins up, with the spine between
# the rows. Each strip margin holds two rows for the strip port buffers between the supply ring and the partitions'
# 5 um halo. The core is inset 9.6 um (20 Metal2 pitches) from the die edge for the ring, and the west and east
# partitions stand on its edge.
export EDGE_MARGIN_UM = 10
export STRIP_MARGIN_UM = 25
export CORE_INSET_UM = 9.6
export PARTITION_CHANNEL_UM = 40
export SPINE_UM = 640
PARTITION_OUTLINE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(PARTITION_VIEWS)/channel_partition.lef 2>/dev/null)
ifeq ($(PARTITION_OUTLINE),)
  $(error No partition outline in $(PARTITION_VIEWS)/channel_partition.lef: run make partition-abstract)
endif
DIE_WIDTH := $(shell echo "2 * $(word 1,$(PARTITION_OUTLINE)) + 2 * $(EDGE_MARGIN_UM) + $(PARTITION_CHANNEL_UM)" | bc)
DIE_HEIGHT := $(shell echo "2 * $(word 2,$(PARTITION_OUTLINE)) + 2 * $(STRIP_MARGIN_UM) + $(SPINE_UM)" | bc)
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA := $(CORE_INSET_UM) $(CORE_INSET_UM) $(shell echo "$(DIE_WIDTH) - $(CORE_INSET_UM)" | bc) \
  $(shell echo "$(DIE_HEIGHT) - $(CORE_INSET_UM)" | bc)

# Monitor keep-out, centred on the midline a quarter of the way in from the west edge
export KEEPOUT_UM = 670 460

# Ring SRAM block: the gap between the two columns and the channel between the facing pin rows
# The channel holds the 128 registers that sample the SRAM outputs, in two rows along each pin row, and every read
# word leaves the block through it. With the 120 um channel and 20 um gap of run T5, which carried about half of
# these registers elsewhere, global routing overflowed at the channel's east mouth and at the gap. At about 3.3
# horizontal tracks per um on Metal3 and Metal5 after the reserves, 128 more nets need about 40 um, which the
# spine's 137 um beside the block can give: 30 um to the channel and 10 um to the gap.
export SRAM_GAP_UM = 30
export SRAM_CHANNEL_UM = 150

export MAKE_TRACKS = $(TOP_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export SUPPLY_TOP_LAYER = TopMetal2
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export REMOVE_ABC_BUFFERS = 1

# Macro and pin placement
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_placement.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pin_placement.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Placement
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/placement.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
export PLACE_DENSITY = 0.55
# Each ring SRAM's read registers stand in two rows at least 10 um from its pin row
export READ_REGISTER_GAP_UM = 10
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/detail_place.tcl
# Repair slew and capacitance with wide margins, here and at global routing. The first routed top read up to 1.8
# times the global-route estimate of wire capacitance on nets that go round the SRAM block, and missed the slew limit
# by 1.5 ns.
export SLEW_MARGIN = 45
export CAP_MARGIN = 25

# Clock tree
# The H-tree is built by script and the tree builder runs only below its centre, on the nets that htree.tcl names.
# The west arms run down the partitions' clock pin, 97 um east of the keep-out at the 1,064 um outline, and the
# build stops if an outline change brings them within 90 um.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/htree.tcl
export HTREE_BUFFER = sg13g2_buf_16
export HTREE_TAP_BUFFER = sg13g2_buf_8
export HTREE_SEGMENT_UM = 600
export HTREE_TAP_INSET_UM = 10
export HTREE_KEEPOUT_CLEARANCE_UM = 90
export TOP_DELAY_BUFFER = sg13g2_buf_4
export TOP_DELAY_STAGES = 4
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 150
export CTS_SNAPSHOTS = 1
# A tree buffer whose loads' centroid lies farther than this is moved there (post_cts.tcl)
export TREE_BUFFER_REACH_UM = 300
export SRAM_CLOCK_BUFFERS = sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
export SRAM_READ_LEAD = 0.4
export SRAM_CLOCK_STAGE_NS = 0.25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export TOP_SDC = $(SDC_FILE)
# Repair to a margin at both corners, for the gap between the flow's estimate and the extracted layout
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
# A clock net whose global route runs over twice its pins' half perimeter, and 300 um more, is routed again alone
export CLOCK_DETOUR_RATIO = 2
export CLOCK_DETOUR_UM = 300
# The router's negotiation still moved the last overflowed edges beside the SRAM block at its 30th round, with 71%
# of the capacity free, so it gets 100 rounds.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# Post-route repair (eco.tcl)
# The repair reads each corner's extraction as sign-off makes it. The margins cover the new nets, which it can only
# estimate, and the typical corner, which it does not load.
export ECO_SDC = $(SDC_FILE)
export ECO_PARASITICS_FILE = $(LAYER_PARASITICS_FILE)
export ECO_KEEP_PORTS = strip_*
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.03
export ECO_SPLIT_BUFFER = sg13g2_buf_4
# A register clock pin slower than this at the slow corner gets its own buffer. Sign-off holds these pins to 150 ps
# at the typical corner, where the slew is about 0.85 times the slow corner's. The repair's own rerouting can lengthen
# the tree net: on a trial of the new floorplan a pin at 0.148 ns, beside one that was buffered, left at 0.189 ns.
export ECO_CLOCK_PIN_SLEW = 0.12
export ECO_CLOCK_PIN_BUFFER = sg13g2_buf_2
# A clock buffer driving more loads than the cells' fanout limit gets a copy of itself for half of them.
export ECO_CLOCK_FANOUT = 8
# Hold each ring SRAM's read clock to at most this lead over the top registers' mean after routing, so that the skew
# over all sinks stays within its limit (eco.tcl)
export ECO_READ_CLOCK_LEAD_MAX = 0.3
export ECO_READ_CLOCK_SRAM = $(SRAM)
export ECO_READ_CLOCK_BUFFERS = sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1
# A failing SRAM read path lined with repeaters gets these two in their place, at the SRAM pin and at the register.
export ECO_READ_SOURCE_BUFFER = sg13g2_buf_16
export ECO_READ_LOAD_BUFFER = sg13g2_buf_4

# Final database
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final.tcl

# Fill
# Decap cells break Metal1 spacing (M1.b) on this kit, so the rows take plain fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Layout
# The partition's layout comes from its hand-off, or from its own flow until there is one.
PARTITION_GDS = $(firstword $(wildcard $(PARTITION_VIEWS)/channel_partition.gds \
  $(PROJECT_ROOT)/build/channel_partition/results/ihp-sg13g2/channel_partition/base/6_final.gds))
export ADDITIONAL_GDS += $(PARTITION_GDS)

# Reports
export SKIP_REPORT_METRICS = 1
