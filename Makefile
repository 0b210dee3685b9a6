# Knifefish-LBS build

ifneq ($(wildcard flow/knifefish/rules.mk),)
include flow/knifefish/rules.mk
endif

# Checks of the project's own, one file a group
include $(sort $(wildcard mk/*.mk))

PROJECT_ROOT := $(abspath .)
NUM_CORES ?= 8
PYTHON_EXE ?= python3

# Channel partition
PARTITION := channel_partition
PARTITION_CONFIG := $(PROJECT_ROOT)/flow/$(PARTITION)/config.mk
PARTITION_SDC := $(PROJECT_ROOT)/constraints/$(PARTITION)_func.sdc
PARTITION_BUILD := $(PROJECT_ROOT)/build/$(PARTITION)
PARTITION_RESULTS := $(PARTITION_BUILD)/results/ihp-sg13g2/$(PARTITION)/base
PARTITION_CHECKS := $(PARTITION_BUILD)/checks
PARTITION_VIEWS := $(PARTITION_BUILD)/views
# Run the stock flow one step at a time. Under the -j of make signoff, its floorplan rules race: the copy of
# 2_1_floorplan.sdc was asked for before the step that writes it had run, and the floorplan stopped.
PARTITION_FLOW = nice -n 10 $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PARTITION_CONFIG) WORK_HOME=$(PARTITION_BUILD) NUM_CORES=$(NUM_CORES)
PARTITION_OPENROAD = FLOW_LIBRARY=$(PROJECT_ROOT)/flow/lib nice -n 10 openroad -no_init -threads $(NUM_CORES) -exit
PARTITION_FLOORPLAN_CHECK = $(PYTHON_EXE) scripts/check_floorplan.py --db $(PARTITION_RESULTS)/3_3_place_gp.odb

.PHONY: partition-synth partition-floorplan partition-global-place partition-place partition-timing \
	partition-checks partition-checks-fail partition-early ci-partition partition-clean partition-cts \
	partition-global-route partition-route partition-final partition-views partition-clock-check \
	partition-clock-check-fail partition-signoff

partition-synth:
	$(PARTITION_FLOW) synth

partition-floorplan: partition-synth
	$(PARTITION_FLOW) floorplan

partition-global-place: partition-floorplan
	$(PARTITION_FLOW) $(PARTITION_RESULTS)/3_3_place_gp.odb

partition-place: partition-floorplan
	$(PARTITION_FLOW) place

partition-cts: partition-place
	$(PARTITION_FLOW) cts

partition-global-route: partition-cts
	$(PARTITION_FLOW) grt

partition-route: partition-global-route
	$(PARTITION_FLOW) route

# The flow's finish target writes the layout again on every call, with a new time stamp in its header, and a
# rewritten layout no longer matches the one that sign-off recorded for the top's LVS. So the layout is written
# only when the final database is newer than it.
PARTITION_LOGS := $(PARTITION_BUILD)/logs/ihp-sg13g2/$(PARTITION)/base
partition-final: partition-route
	$(MAKE) --no-print-directory $(PARTITION_RESULTS)/6_1_fill.odb
	$(PARTITION_FLOW) $(PARTITION_LOGS)/6_report.log $(PARTITION_RESULTS)/6_final.v $(PARTITION_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory $(PARTITION_RESULTS)/6_final.gds

# Repair the routed partition on its extracted wires, in two rounds as the top (flow/knifefish/rules.mk)
# The second round writes the flow's 6_1_fill database in place of its copy of the routed one, and the flow's final
# report and layout follow from it. Each round keeps its extraction and logs in a folder of its own.
PARTITION_ECO_FIRST := $(PARTITION_BUILD)/eco_first
PARTITION_ECO := $(PARTITION_BUILD)/eco
partition_eco_flow = $(PARTITION_FLOW) RESULTS_DIR=$(1) LOG_DIR=$(2)/logs REPORTS_DIR=$(2)/reports \
	OBJECTS_DIR=$(2)/objects

$(PARTITION_RESULTS)/6_1_fill.odb: $(PARTITION_RESULTS)/5_route.odb flow/knifefish/eco.tcl \
  flow/knifefish/corner_extraction.tcl flow/knifefish/parasitics.tcl $(PARTITION_CONFIG)
	$(call post_route_round,$(PARTITION_ECO_FIRST),$(PARTITION_RESULTS)/5_route.odb,$(PARTITION_RESULTS)/5_route.sdc,$(call partition_eco_flow,$(PARTITION_ECO_FIRST)/results,$(PARTITION_ECO_FIRST)),$(NUM_CORES))
	$(call post_route_round,$(PARTITION_ECO),$(PARTITION_ECO_FIRST)/results/6_1_fill.odb,$(PARTITION_ECO_FIRST)/results/6_1_fill.sdc,$(call partition_eco_flow,$(PARTITION_RESULTS),$(PARTITION_ECO)),$(NUM_CORES),$(POST_ROUTE_LATER_ROUND))

$(PARTITION_RESULTS)/6_final.gds: $(PARTITION_RESULTS)/6_final.def
	$(PARTITION_FLOW) finish

# Timing models at each corner, the abstract, and the layout, netlist and parasitics for the top
partition-views: partition-final
	$(MAKE) $(PARTITION_VIEWS)/$(PARTITION).spef $(PARTITION_VIEWS)/$(PARTITION).gds

# The views are written again only when the routed partition or the script changes, since the top's synthesis
# reads their Liberty and would otherwise start again.
$(PARTITION_VIEWS)/$(PARTITION).spef: $(PARTITION_RESULTS)/6_final.odb flow/$(PARTITION)/views.tcl
	mkdir -p $(PARTITION_VIEWS)
	for corner in slow typ fast; do \
		VIEW_CORNER=$$corner PARTITION_VIEWS=$(PARTITION_VIEWS) PARTITION_DB=$(PARTITION_RESULTS)/6_final.odb \
		PARTITION_SDC=$(PARTITION_SDC) PARTITION_SPEF=$(PARTITION_RESULTS)/6_final.spef \
		$(PARTITION_OPENROAD) flow/$(PARTITION)/views.tcl -log $(PARTITION_VIEWS)/$$corner.log || exit 1; \
	done
	cp $(PARTITION_RESULTS)/6_final.v $(PARTITION_VIEWS)/$(PARTITION).v
	cp $(PARTITION_RESULTS)/6_final.spef $(PARTITION_VIEWS)/$(PARTITION).spef

# The top's layout and LVS take this copy, which must be the very file that the partition's sign-off passed
$(PARTITION_VIEWS)/$(PARTITION).gds: $(PARTITION_RESULTS)/6_final.gds
	mkdir -p $(PARTITION_VIEWS)
	cp $< $@

# Check skew, the read-clock lead and the hold buffer share on the routed partition at both corners
PARTITION_CLOCK_LIMITS = PARTITION_LATENCY_BUDGET=1.8 SKEW_LIMIT=0.8 READ_CLOCK_LEAD_RANGE="0.35 0.7" \
	HOLD_AREA_LIMIT_PCT=8
partition-clock-check: partition-final
	mkdir -p $(PARTITION_CHECKS)
	for corner in slow fast; do \
		CHECK_CORNER=$$corner PARTITION_DB=$(PARTITION_RESULTS)/6_final.odb PARTITION_SDC=$(PARTITION_SDC) \
		PARTITION_SPEF=$(PARTITION_RESULTS)/6_final.spef $(PARTITION_CLOCK_LIMITS) \
		$(PARTITION_OPENROAD) flow/$(PARTITION)/clock_check.tcl -log $(PARTITION_CHECKS)/clock_$$corner.log || exit 1; \
	done

# Show that the check fails on the tree before the read-clock lead is built
partition-clock-check-fail: partition-cts
	mkdir -p $(PARTITION_CHECKS)
	CHECK_CORNER=slow PARTITION_DB=$(PARTITION_RESULTS)/4_1_pre_repair_hold_setup.odb PARTITION_SDC=$(PARTITION_SDC) \
		PARTITION_SPEF= $(PARTITION_CLOCK_LIMITS) \
		$(PARTITION_OPENROAD) flow/$(PARTITION)/clock_check.tcl > $(PARTITION_CHECKS)/clock_no_lead.log 2>&1; \
		test $$? -eq 1 && grep "CHECK FAIL clock_tree" $(PARTITION_CHECKS)/clock_no_lead.log

partition-signoff: partition-final
	signoff run signoff/$(PARTITION).toml -j $(NUM_CORES) --out build/signoff/$(PARTITION)

partition-timing: partition-place
	mkdir -p $(PARTITION_CHECKS)
	PARTITION_DB=$(PARTITION_RESULTS)/3_place.odb PARTITION_SDC=$(PARTITION_SDC) \
		$(PARTITION_OPENROAD) flow/$(PARTITION)/timing.tcl -log $(PARTITION_CHECKS)/timing.log

# Check constraints, macros, supplies, pins and chains on the global placement
partition-checks: partition-global-place
	mkdir -p $(PARTITION_CHECKS)
	PARTITION_DB=$(PARTITION_RESULTS)/3_3_place_gp.odb PARTITION_SDC=$(PARTITION_SDC) \
		$(PARTITION_OPENROAD) flow/$(PARTITION)/checks.tcl -log $(PARTITION_CHECKS)/checks.log
	$(PARTITION_FLOORPLAN_CHECK) --config $(PARTITION_CONFIG)

# Show that the checks fail on wrong settings, wrong constraints and an unplaced floorplan
partition-checks-fail: partition-global-place
	mkdir -p $(PARTITION_CHECKS)
	$(PARTITION_FLOORPLAN_CHECK) --config tests/cases/$(PARTITION)_wrong_pins.mk > $(PARTITION_CHECKS)/wrong_pins.log 2>&1; \
		test $$? -eq 1 && grep "FAIL inner_pins" $(PARTITION_CHECKS)/wrong_pins.log
	PARTITION_DB=$(PARTITION_RESULTS)/3_3_place_gp.odb PARTITION_SDC=$(PROJECT_ROOT)/tests/cases/$(PARTITION)_unmatched.sdc \
		$(PARTITION_OPENROAD) flow/$(PARTITION)/checks.tcl > $(PARTITION_CHECKS)/unmatched.log 2>&1; \
		test $$? -eq 1 && grep "CHECK FAIL constraints" $(PARTITION_CHECKS)/unmatched.log && \
		grep "CHECK FAIL constrained" $(PARTITION_CHECKS)/unmatched.log
	PARTITION_DB=$(PARTITION_RESULTS)/2_1_floorplan.odb PARTITION_SDC=$(PARTITION_SDC) \
		$(PARTITION_OPENROAD) flow/$(PARTITION)/checks.tcl > $(PARTITION_CHECKS)/unplaced.log 2>&1; \
		test $$? -eq 1 && grep "CHECK FAIL macros" $(PARTITION_CHECKS)/unplaced.log && \
		grep "CHECK FAIL supply_pins" $(PARTITION_CHECKS)/unplaced.log

partition-early: partition-global-place
	signoff run signoff/$(PARTITION).toml --early $(PARTITION_RESULTS)/3_3_place_gp.odb

ci-partition: partition-checks partition-checks-fail partition-early

partition-clean:
	rm -rf $(PARTITION_BUILD)/results $(PARTITION_BUILD)/logs $(PARTITION_BUILD)/reports $(PARTITION_BUILD)/objects \
		$(PARTITION_CHECKS) $(PARTITION_ECO_FIRST) $(PARTITION_ECO)

# Sign-off of both levels from a clean checkout
# Each level is built to GDS and judged by signoff, which records its figures in runs/signoff.csv; then the
# project's own checks run. make -k carries on past a failed step, so that every miss is reported in one run.
SIGNOFF_JOBS ?= 8
SIGNOFF_LOCK = flock build/.signoff.lock

.PHONY: signoff signoff-partition signoff-top signoff-own-checks

signoff:
	mkdir -p build
	$(MAKE) -k -j2 signoff-own-checks

signoff-partition: partition-views partition-clock-check
	$(SIGNOFF_LOCK) signoff run signoff/$(PARTITION).toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$(PARTITION)

signoff-top: partition-views
	$(MAKE) top-read-paths top-eco
	$(SIGNOFF_LOCK) signoff run signoff/knifefish.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/knifefish

# Flat timing and the tap check read sign-off's extraction of each corner, which the sign-off runs above leave.
SIGNOFF_EXTRACTION = FLAT_TOP_SPEF=build/signoff/knifefish/parasitics/%.spef \
  FLAT_PARTITION_SPEF=build/signoff/channel_partition/parasitics/%.spef \
  TARGETS_TOP_SPEF=build/signoff/knifefish/parasitics/%.spef

signoff-own-checks: signoff-partition signoff-top
	$(MAKE) -k scan-check scan-check-fail xcheck xcheck-fail targets targets-fail top-power-sources-check \
	  top-power-sources-fail supply-em supply-em-fail top-antenna-strict top-antenna-strict-fail $(SIGNOFF_EXTRACTION)

# Layout pictures for runs/, made by scripts/layout_picture.py from each level's GDS
KIT_LAYER_PROPERTIES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
PICTURE = klayout -zz -rd lyp=$(KIT_LAYER_PROPERTIES) -rd pixels=700 -r scripts/layout_picture.py

# The south-west corner of the top, in um, as a variable so that its commas stay inside the argument of $(if)
STRIP_MARGIN_BOX = 0,0,80,80

.PHONY: pictures
pictures:
	$(PICTURE) -rd gds=$(PARTITION_RESULTS)/6_final.gds -rd out=runs/channel_partition_routed.png
	$(if $(wildcard $(TOP_RESULTS)/6_final.gds),$(PICTURE) -rd gds=$(TOP_RESULTS)/6_final.gds \
		-rd out=runs/knifefish_routed.png)
	$(if $(wildcard $(TOP_RESULTS)/6_final.gds),$(PICTURE) -rd gds=$(TOP_RESULTS)/6_final.gds \
		-rd box=$(STRIP_MARGIN_BOX) -rd out=runs/knifefish_strip_margin.png)

# Tests run on every landing
CI_JOBS ?= 12
CI_FUNCTION_JOBS ?= 6
FUNCTION_CHECKS = lock,design,bench,coverage,mutants

.PHONY: test test-model test-histogram test-sram-inputs test-xcheck test-function test-function-partition \
	test-function-top test-flow

test-model:
	python3 tests/test_model.py
	python3 tests/test_model.py --self-test

test-histogram:
	bash tests/run_histogram_unit.sh
	bash tests/run_histogram_unit.sh --self-test

# The top-level testbench across main resets, with a watch on every histogram SRAM input
test-sram-inputs:
	bash tests/run_sram_inputs.sh
	bash tests/run_sram_inputs.sh --self-test

test-function-partition:
	signoff run signoff/channel_partition.toml --only $(FUNCTION_CHECKS) -j $(CI_JOBS) \
		--out build/signoff/channel_partition.function

test-function-top:
	signoff run signoff/knifefish.toml --only $(FUNCTION_CHECKS) -j $(CI_JOBS) \
		--out build/signoff/knifefish.function

# Function sign-off of both levels, side by side
test-function:
	$(MAKE) -j2 --output-sync=target test-function-partition test-function-top CI_JOBS=$(CI_FUNCTION_JOBS)

test-flow:
	$(MAKE) ci-partition
	$(MAKE) scan-check-partition scan-check-fail SCAN_PARTITION_STAGE=3_3_place_gp
	$(MAKE) top-check-floorplan top-check-floorplan-fails top-early top-power-sources-check top-power-sources-fail
	$(MAKE) supply-em-fail
	$(MAKE) scan-check-top SCAN_PARTITION_STAGE=3_3_place_gp SCAN_TOP_STAGE=3_place

test-xcheck:
	$(MAKE) xcheck xcheck-fail

test:
	$(MAKE) test-model
	$(MAKE) test-histogram
	$(MAKE) test-sram-inputs
	$(MAKE) test-xcheck
	$(MAKE) test-function
	$(MAKE) test-flow
	@echo "test: every step passed"
