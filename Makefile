# Knifefish-LBS build

ifneq ($(wildcard flow/knifefish/rules.mk),)
include flow/knifefish/rules.mk
endif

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
PARTITION_FLOW = nice -n 10 $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PARTITION_CONFIG) WORK_HOME=$(PARTITION_BUILD) NUM_CORES=$(NUM_CORES)
PARTITION_OPENROAD = FLOW_LIBRARY=$(PROJECT_ROOT)/flow/lib nice -n 10 openroad -no_init -threads $(NUM_CORES) -exit
PARTITION_FLOORPLAN_CHECK = $(PYTHON_EXE) scripts/check_floorplan.py --db $(PARTITION_RESULTS)/3_3_place_gp.odb

.PHONY: partition-synth partition-floorplan partition-global-place partition-place partition-timing \
	partition-checks partition-checks-fail partition-early ci-partition partition-clean

partition-synth:
	$(PARTITION_FLOW) synth

partition-floorplan: partition-synth
	$(PARTITION_FLOW) floorplan

partition-global-place: partition-floorplan
	$(PARTITION_FLOW) $(PARTITION_RESULTS)/3_3_place_gp.odb

partition-place: partition-floorplan
	$(PARTITION_FLOW) place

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
		$(PARTITION_CHECKS)
