# Release 1.1: the strip mask, an ECO on release 1.0's routed databases

STRIP_MASK_PATCH = eco/strip_mask.patch
STRIP_MASK_SOURCE = build/strip_mask/source
STRIP_MASK_SOURCE_STAMP = $(STRIP_MASK_SOURCE)/.applied

# Patched copy of the RTL, reference model and testbench
# The frozen files stay as they are, so that make still rebuilds release 1.0.
strip-mask-source: $(STRIP_MASK_SOURCE_STAMP)

# Files whose content is unchanged keep their dates, so that a change to the testbench alone does not start the
# patched partition's synthesis again.
$(STRIP_MASK_SOURCE_STAMP): $(STRIP_MASK_PATCH) $(wildcard rtl/*.sv tb/*.sv model/*.py tests/*.py)
	rm -rf $(STRIP_MASK_SOURCE).new
	mkdir -p $(STRIP_MASK_SOURCE).new $(STRIP_MASK_SOURCE)
	cp -r rtl tb model tests $(STRIP_MASK_SOURCE).new/
	patch -p1 -s -d $(STRIP_MASK_SOURCE).new < $(STRIP_MASK_PATCH)
	rsync -rc --delete --exclude .applied $(STRIP_MASK_SOURCE).new/ $(STRIP_MASK_SOURCE)/
	rm -rf $(STRIP_MASK_SOURCE).new
	touch $@
	@echo "strip-mask-source: patched copy in $(STRIP_MASK_SOURCE)"

# Partition ECO
STRIP_MASK_PARTITION_BUILD = $(CURDIR)/build/channel_partition_strip_mask
STRIP_MASK_START = $(CURDIR)/build/channel_partition/results/ihp-sg13g2/channel_partition/base
STRIP_MASK_PARTITION_RESULTS = $(STRIP_MASK_PARTITION_BUILD)/results/ihp-sg13g2/channel_partition/base
STRIP_MASK_PARTITION_LOGS = $(STRIP_MASK_PARTITION_BUILD)/logs/ihp-sg13g2/channel_partition/base
STRIP_MASK_PARTITION_VIEWS = $(STRIP_MASK_PARTITION_BUILD)/views
STRIP_MASK_PARTITION_RTL = $(foreach name,$(shell $(PYTHON_EXE) -c "import json; \
  print(' '.join(json.load(open('designs/$(PARTITION).json'))['files']))"),$(CURDIR)/$(STRIP_MASK_SOURCE)/$(name))
STRIP_MASK_PARTITION_FLOW = nice -n 10 $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PARTITION_CONFIG) WORK_HOME=$(STRIP_MASK_PARTITION_BUILD) NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(STRIP_MASK_PARTITION_RTL)"
STRIP_MASK_KIT_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
RELEASE_PARTITION_SPEF = build/signoff/$(PARTITION)/parasitics

.PHONY: strip-mask-source strip-mask-partition-synth strip-mask-partition strip-mask-partition-views \
	strip-mask-partition-clock-check

# Synthesis of the patched RTL with release 1.0's settings, and its netlist for the patch planner
strip-mask-partition-synth: $(STRIP_MASK_SOURCE_STAMP)
	$(STRIP_MASK_PARTITION_FLOW) synth
	$(MAKE) --no-print-directory $(STRIP_MASK_PARTITION_RESULTS)/1_2_yosys.json

$(STRIP_MASK_PARTITION_RESULTS)/1_2_yosys.json: $(STRIP_MASK_PARTITION_RESULTS)/1_2_yosys.v
	nice -n 10 yosys -q -p "$(foreach lib,$(STRIP_MASK_KIT_LIBS),read_liberty -lib $(lib);) \
	  read_verilog $<; write_json $@"

# The ECO round on the routed database: the patch and its global routes, then detailed routing, the final report
# and the layout, each a step of its own
STRIP_MASK_ROUTE_ITERATIONS ?= 8
STRIP_MASK_CLOCK_RULES_OFF ?= 1
strip-mask-partition: strip-mask-partition-synth
	$(MAKE) --no-print-directory $(STRIP_MASK_PARTITION_RESULTS)/6_final.gds

$(STRIP_MASK_PARTITION_RESULTS)/5_4_strip_mask_global_route.odb: $(STRIP_MASK_START)/6_final.odb \
  $(STRIP_MASK_PARTITION_RESULTS)/1_2_yosys.json flow/channel_partition/strip_mask.tcl flow/lib/eco.tcl \
  scripts/functional_eco.py scripts/spef_without.py
	$(STRIP_MASK_PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/channel_partition/strip_mask.tcl \
	  RUN_LOG_NAME_STEM=5_4_strip_mask ECO_START_DB=$(STRIP_MASK_START)/6_final.odb \
	  ECO_SLOW_SPEF=$(CURDIR)/$(RELEASE_PARTITION_SPEF)/slow_1p08V_125C.spef \
	  ECO_FAST_SPEF=$(CURDIR)/$(RELEASE_PARTITION_SPEF)/fast_1p32V_m40C.spef \
	  ECO_PATCHED_JSON=$(STRIP_MASK_PARTITION_RESULTS)/1_2_yosys.json ECO_PLANNER=$(CURDIR)/scripts/functional_eco.py \
	  ECO_SPEF_FILTER=$(CURDIR)/scripts/spef_without.py ECO_HOLD_MARGIN=0.1 ECO_HOLD_CELL=sg13g2_dlygate4sd3_1 \
	  ECO_AREA_SETUP_MARGIN=1.0 ECO_AREA_HOLD_MARGIN=0.1 \
	  PYTHON_EXE=$(PYTHON_EXE)
	@grep "^ECO" $(STRIP_MASK_PARTITION_LOGS)/5_4_strip_mask.log

$(STRIP_MASK_PARTITION_RESULTS)/6_final.gds: $(STRIP_MASK_PARTITION_RESULTS)/5_4_strip_mask_global_route.odb \
  flow/channel_partition/strip_mask_route.tcl flow/lib/eco.tcl
	$(STRIP_MASK_PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/channel_partition/strip_mask_route.tcl \
	  RUN_LOG_NAME_STEM=5_5_strip_mask_route ECO_START_SDC=$(STRIP_MASK_START)/6_final.sdc \
	  ECO_ROUTE_ITERATIONS=$(STRIP_MASK_ROUTE_ITERATIONS) ECO_CLOCK_RULES_OFF=$(STRIP_MASK_CLOCK_RULES_OFF)
	$(STRIP_MASK_PARTITION_FLOW) do-6_report do-gds
	@grep "^ECO" $(STRIP_MASK_PARTITION_LOGS)/5_5_strip_mask_route.log
	@echo "strip-mask-partition: layout in $@"

# Timing views and abstract for the top, one corner a session, as for release 1.0
strip-mask-partition-views: strip-mask-partition
	$(MAKE) --no-print-directory $(STRIP_MASK_PARTITION_VIEWS)/channel_partition.gds

$(STRIP_MASK_PARTITION_VIEWS)/channel_partition.gds: $(STRIP_MASK_PARTITION_RESULTS)/6_final.gds flow/channel_partition/views.tcl
	mkdir -p $(STRIP_MASK_PARTITION_VIEWS)
	for corner in slow typ fast; do \
		VIEW_CORNER=$$corner PARTITION_VIEWS=$(STRIP_MASK_PARTITION_VIEWS) \
		PARTITION_DB=$(STRIP_MASK_PARTITION_RESULTS)/6_final.odb PARTITION_SDC=$(PARTITION_SDC) \
		PARTITION_SPEF=$(STRIP_MASK_PARTITION_RESULTS)/6_final.spef \
		$(PARTITION_OPENROAD) flow/$(PARTITION)/views.tcl -log $(STRIP_MASK_PARTITION_VIEWS)/$$corner.log || exit 1; \
	done
	cp $(STRIP_MASK_PARTITION_RESULTS)/6_final.v $(STRIP_MASK_PARTITION_VIEWS)/$(PARTITION).v
	cp $(STRIP_MASK_PARTITION_RESULTS)/6_final.spef $(STRIP_MASK_PARTITION_VIEWS)/$(PARTITION).spef
	cp $(STRIP_MASK_PARTITION_RESULTS)/6_final.gds $@

# Skew, read-clock lead and hold buffer share of the patched partition, with release 1.0's limits
strip-mask-partition-clock-check: strip-mask-partition
	mkdir -p $(STRIP_MASK_PARTITION_BUILD)/checks
	for corner in slow fast; do \
		CHECK_CORNER=$$corner PARTITION_DB=$(STRIP_MASK_PARTITION_RESULTS)/6_final.odb PARTITION_SDC=$(PARTITION_SDC) \
		PARTITION_SPEF=$(STRIP_MASK_PARTITION_RESULTS)/6_final.spef $(PARTITION_CLOCK_LIMITS) \
		$(PARTITION_OPENROAD) flow/$(PARTITION)/clock_check.tcl \
		-log $(STRIP_MASK_PARTITION_BUILD)/checks/clock_$$corner.log || exit 1; \
	done

# Top ECO
# Release 1.0's routed top, timed with the patched partition's views, and its layout written again with the patched
# partition inside
STRIP_MASK_TOP_BUILD = $(CURDIR)/build/knifefish_strip_mask
STRIP_MASK_TOP_START = $(CURDIR)/build/knifefish/eco/results
RELEASE_TOP_SPEF = build/signoff/knifefish/parasitics
STRIP_MASK_TOP_FLOW = nice -n 10 $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/knifefish/config.mk \
	WORK_HOME=$(STRIP_MASK_TOP_BUILD) RESULTS_DIR=$(STRIP_MASK_TOP_BUILD)/results LOG_DIR=$(STRIP_MASK_TOP_BUILD)/logs \
	REPORTS_DIR=$(STRIP_MASK_TOP_BUILD)/reports OBJECTS_DIR=$(STRIP_MASK_TOP_BUILD)/objects NUM_CORES=$(NUM_CORES) \
	PARTITION_VIEWS=$(STRIP_MASK_PARTITION_VIEWS)

.PHONY: strip-mask-top

strip-mask-top: strip-mask-partition-views
	$(MAKE) --no-print-directory $(STRIP_MASK_TOP_BUILD)/results/6_final.gds

$(STRIP_MASK_TOP_BUILD)/results/6_final.gds: $(STRIP_MASK_TOP_START)/6_final.odb \
  $(STRIP_MASK_PARTITION_VIEWS)/channel_partition.gds flow/knifefish/strip_mask.tcl
	mkdir -p $(STRIP_MASK_TOP_BUILD)/results $(STRIP_MASK_TOP_BUILD)/logs $(STRIP_MASK_TOP_BUILD)/reports \
	  $(STRIP_MASK_TOP_BUILD)/objects
	$(STRIP_MASK_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/knifefish/strip_mask.tcl RUN_LOG_NAME_STEM=7_strip_mask \
	  ECO_START_DB=$(STRIP_MASK_TOP_START)/6_final.odb ECO_START_SDC=$(STRIP_MASK_TOP_START)/6_1_fill.sdc \
	  ECO_START_PARTITION_LEF=$(CURDIR)/build/channel_partition/views/channel_partition.lef \
	  ECO_SLOW_SPEF=$(CURDIR)/$(RELEASE_TOP_SPEF)/slow_1p08V_125C.spef \
	  ECO_FAST_SPEF=$(CURDIR)/$(RELEASE_TOP_SPEF)/fast_1p32V_m40C.spef
	$(STRIP_MASK_TOP_FLOW) do-6_report do-gds
	@grep "^ECO" $(STRIP_MASK_TOP_BUILD)/logs/7_strip_mask.log
	@echo "strip-mask-top: layout in $@"

# Four-state reset simulation of the patched RTL
.PHONY: strip-mask-xcheck
strip-mask-xcheck: $(STRIP_MASK_SOURCE_STAMP)
	$(XCHECK) --rtl-root $(STRIP_MASK_SOURCE) --out $(XCHECK_BUILD)/strip_mask

# Close-up of the patched partition, with the ECO's new cells outlined
.PHONY: strip-mask-pictures
strip-mask-pictures:
	$(PICTURE) -rd gds=$(STRIP_MASK_PARTITION_RESULTS)/6_final.gds \
	  -rd marks=$(STRIP_MASK_PARTITION_RESULTS)/strip_mask_new_cells.txt -rd out=runs/channel_partition_strip_mask.png
