# Specification targets that sign-off does not measure, and flat timing

# Leave the including Makefile's first target as the default goal
targets_saved_default_goal := $(.DEFAULT_GOAL)

# Databases
# The final run reads 6_final. An earlier stage can stand in while the levels are built, for example
# TARGETS_PARTITION_STAGE=4_cts TARGETS_TOP_STAGE=3_place, with the wires estimated from the placement.
TARGETS_PARTITION_STAGE ?= 6_final
TARGETS_TOP_STAGE ?= 6_final
TARGETS_BUILD = $(abspath build/targets)
TARGETS_PARTITION_RESULTS = $(abspath build/channel_partition/results/ihp-sg13g2/channel_partition/base)
TARGETS_TOP_RESULTS = $(abspath build/knifefish/$(if $(filter 6_final,$(TARGETS_TOP_STAGE)),eco/results,results))
TARGETS_PARTITION_DB = $(TARGETS_PARTITION_RESULTS)/$(TARGETS_PARTITION_STAGE).odb
TARGETS_TOP_DB = $(TARGETS_TOP_RESULTS)/$(TARGETS_TOP_STAGE).odb
TARGETS_PARTITION_VIEWS ?= $(or $(TOP_PARTITION_VIEWS),$(abspath build/channel_partition/views))
TARGETS_THREADS ?= 2
TARGETS_OPENROAD = FLOW_LIBRARY=$(abspath flow/lib) nice -n 10 openroad -no_init -no_splash -threads $(TARGETS_THREADS) -exit
TARGETS_STA = FLOW_LIBRARY=$(abspath flow/lib) nice -n 10 sta -no_splash -threads $(TARGETS_THREADS) -exit
TARGETS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Limits from the specification
TARGET_UTILIZATION_PCT ?= 52
TARGET_CHANNEL_UM ?= 40
TARGET_INSERTION_NS ?= 5.1
TARGET_SKEW_NS ?= 0.8
TARGET_TAP_SPREAD_NS ?= 0.1
TARGET_HOLD_AREA_PCT ?= 8
TARGET_IR_DROP_PCT ?= 3
TARGET_TOPMETAL2_SPACE_UM ?= 5

# Sign-off reports that hold each level's static drop
TARGET_IR_PARTITION_REPORT ?= build/signoff/channel_partition/report.json
TARGET_IR_TOP_REPORT ?= build/signoff/knifefish/report.json

# Netlists and parasitics for flat timing
# Each netlist is written from the level's database with its antenna diodes, since the extracted networks run through
# the diodes' pins, which the flow's own netlist leaves out. Stages before 6_final have no extraction, so their wires
# are estimated from the placement. A SPEF path may hold % for the kit's corner name, to read each corner's own
# extraction, for example FLAT_TOP_SPEF=build/signoff/knifefish/parasitics/%.spef after a sign-off run.
FLAT_PARTITION_NETLIST ?= $(TARGETS_BUILD)/channel_partition/$(TARGETS_PARTITION_STAGE).v
FLAT_TOP_NETLIST ?= $(TARGETS_BUILD)/knifefish/$(TARGETS_TOP_STAGE).v
ifeq ($(TARGETS_PARTITION_STAGE),6_final)
FLAT_PARTITION_SPEF ?= $(TARGETS_PARTITION_RESULTS)/6_final.spef
else
FLAT_PARTITION_SPEF ?= $(TARGETS_BUILD)/channel_partition/$(TARGETS_PARTITION_STAGE).spef
endif
ifeq ($(TARGETS_TOP_STAGE),6_final)
FLAT_TOP_SPEF ?= $(TARGETS_TOP_RESULTS)/6_final.spef
TARGETS_TOP_SPEF ?= $(FLAT_TOP_SPEF)
else
FLAT_TOP_SPEF ?= $(TARGETS_BUILD)/knifefish/$(TARGETS_TOP_STAGE).spef
TARGETS_TOP_SPEF ?=
endif
FLAT_FILES = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF)

TARGET_CHECKS = target-utilization target-channels target-clock-taps target-hold-buffers target-ir-drop \
  target-topmetal2 target-clock-slew flat-timing
TARGET_FAILURES = target-utilization-fail target-channels-fail target-clock-taps-fail target-hold-buffers-fail \
  target-ir-drop-fail target-topmetal2-fail target-clock-slew-fail flat-timing-fail flat-clock-fail

.PHONY: targets targets-fail $(TARGET_CHECKS) $(TARGET_FAILURES) flat-views

# Run every check, and fail at the end if any failed
targets:
	@passed=0; failed=0; \
	for check in $(TARGET_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "targets: $$check failed"; fi; \
	done; \
	echo "targets: $$passed passed, $$failed failed"; test $$failed -eq 0

# Show that every check fails on a wrong limit, a doctored input or a missing file
targets-fail:
	@passed=0; failed=0; \
	for check in $(TARGET_FAILURES); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "targets-fail: $$check did not fail as it should"; fi; \
	done; \
	echo "targets-fail: $$passed passed, $$failed failed"; test $$failed -eq 0

# Partition utilization
# Standard cells (fill and decap excluded) over the core less the SRAM footprints. The outline is sized for 52%, and
# the specification gives no tolerance, so the routed partition must be at or under it.
target-utilization:
	PARTITION_DB=$(TARGETS_PARTITION_DB) UTILIZATION_LIMIT_PCT=$(TARGET_UTILIZATION_PCT) \
	  $(TARGETS_OPENROAD) scripts/targets/partition_utilization.tcl

target-utilization-fail:
	@mkdir -p $(TARGETS_BUILD)/fail
	! $(MAKE) --no-print-directory target-utilization TARGET_UTILIZATION_PCT=30 > $(TARGETS_BUILD)/fail/utilization.log 2>&1
	grep "CHECK FAIL utilization: .* against at most 30%" $(TARGETS_BUILD)/fail/utilization.log

# Channels between side-by-side partitions at the top
target-channels:
	TOP_DB=$(TARGETS_TOP_DB) CHANNEL_LIMIT_UM=$(TARGET_CHANNEL_UM) $(TARGETS_OPENROAD) scripts/targets/partition_channels.tcl

target-channels-fail:
	@mkdir -p $(TARGETS_BUILD)/fail
	! $(MAKE) --no-print-directory target-channels TARGET_CHANNEL_UM=30 > $(TARGETS_BUILD)/fail/channels.log 2>&1
	grep "CHECK FAIL channels: .* against at most 30 um" $(TARGETS_BUILD)/fail/channels.log

# Tap arrivals at the four partition clock pins, at the top, slow, typical and fast
target-clock-taps:
	@mkdir -p $(TARGETS_BUILD)
	@status=0; for corner in slow typ fast; do \
	  TAP_CORNER=$$corner TOP_DB=$(TARGETS_TOP_DB) TOP_SPEF=$(TARGETS_TOP_SPEF) \
	  TOP_SDC=$(abspath constraints/knifefish_func.sdc) PARTITION_VIEWS=$(TARGETS_PARTITION_VIEWS) \
	  TAP_SPREAD_LIMIT_NS=$(TARGET_TAP_SPREAD_NS) $(TARGETS_OPENROAD) scripts/targets/clock_taps.tcl \
	    > $(TARGETS_BUILD)/clock_taps_$$corner.log 2>&1 || status=1; \
	  grep -E "^(Clock taps|CHECK)" $(TARGETS_BUILD)/clock_taps_$$corner.log || status=1; \
	done; exit $$status

target-clock-taps-fail:
	@mkdir -p $(TARGETS_BUILD)/fail
	! $(MAKE) --no-print-directory target-clock-taps TARGET_TAP_SPREAD_NS=0.001 > $(TARGETS_BUILD)/fail/clock_taps.log 2>&1
	grep "CHECK FAIL clock_taps_slow: .* against at most 0.001 ns" $(TARGETS_BUILD)/fail/clock_taps.log

# Hold buffer share of the cell area at each level
target-hold-buffers:
	@status=0; \
	LEVEL=channel_partition LEVEL_DB=$(TARGETS_PARTITION_DB) HOLD_AREA_LIMIT_PCT=$(TARGET_HOLD_AREA_PCT) \
	  $(TARGETS_OPENROAD) scripts/targets/hold_buffers.tcl || status=1; \
	LEVEL=knifefish LEVEL_DB=$(TARGETS_TOP_DB) HOLD_AREA_LIMIT_PCT=$(TARGET_HOLD_AREA_PCT) \
	  $(TARGETS_OPENROAD) scripts/targets/hold_buffers.tcl || status=1; \
	exit $$status

target-hold-buffers-fail:
	@mkdir -p $(TARGETS_BUILD)/fail
	! $(MAKE) --no-print-directory target-hold-buffers TARGET_HOLD_AREA_PCT=0 > $(TARGETS_BUILD)/fail/hold_buffers.log 2>&1
	grep "CHECK FAIL hold_buffers_channel_partition: .* against under 0%" $(TARGETS_BUILD)/fail/hold_buffers.log

# Static IR drop of both levels on each rail
target-ir-drop:
	$(TARGETS_PYTHON) scripts/targets/ir_drop.py --partition $(TARGET_IR_PARTITION_REPORT) --top $(TARGET_IR_TOP_REPORT) \
	  --limit $(TARGET_IR_DROP_PCT)

target-ir-drop-fail:
	@mkdir -p $(TARGETS_BUILD)/fail
	! $(MAKE) --no-print-directory target-ir-drop TARGET_IR_PARTITION_REPORT=tests/cases/ir_drop_channel_partition.json \
	  TARGET_IR_TOP_REPORT=tests/cases/ir_drop_knifefish.json > $(TARGETS_BUILD)/fail/ir_drop.log 2>&1
	grep "CHECK FAIL ir_drop: VDD .* against at most 3%" $(TARGETS_BUILD)/fail/ir_drop.log

# TopMetal2 spacing at the top, from the layout, or from the database before there is one
ifeq ($(TARGETS_TOP_STAGE),6_final)
TARGETS_TOPMETAL2 = --gds $(TARGETS_TOP_RESULTS)/6_final.gds
else
TARGETS_TOPMETAL2 = --rectangles $(TARGETS_BUILD)/knifefish/$(TARGETS_TOP_STAGE).topmetal2
endif
TOPMETAL2_CHECK = $(TARGETS_PYTHON) scripts/targets/topmetal2_spacing.py --space $(TARGET_TOPMETAL2_SPACE_UM)

target-topmetal2:
ifneq ($(TARGETS_TOP_STAGE),6_final)
	@mkdir -p $(TARGETS_BUILD)/knifefish
	TOP_DB=$(TARGETS_TOP_DB) TOPMETAL2_SHAPES=$(TARGETS_BUILD)/knifefish/$(TARGETS_TOP_STAGE).topmetal2 \
	  $(TARGETS_OPENROAD) scripts/targets/topmetal2_shapes.tcl
endif
	$(TOPMETAL2_CHECK) $(TARGETS_TOPMETAL2)

target-topmetal2-fail:
	@mkdir -p $(TARGETS_BUILD)/fail
	! $(TOPMETAL2_CHECK) --rectangles tests/cases/topmetal2_close_straps.txt > $(TARGETS_BUILD)/fail/topmetal2.log 2>&1
	grep "CHECK FAIL topmetal2_spacing: 2 places .* against none" $(TARGETS_BUILD)/fail/topmetal2.log

# Clock-path slew limits in the constraints, which no script here measures
target-clock-slew:
	$(TARGETS_PYTHON) scripts/targets/clock_slew_limit.py $(wildcard constraints/*.sdc)

target-clock-slew-fail:
	@mkdir -p $(TARGETS_BUILD)/fail
	! $(TARGETS_PYTHON) scripts/targets/clock_slew_limit.py $(wildcard constraints/*.sdc) tests/cases/clock_slew_limit.sdc \
	  > $(TARGETS_BUILD)/fail/clock_slew.log 2>&1
	grep "CHECK FAIL clock_slew_limit: 1 clock-path" $(TARGETS_BUILD)/fail/clock_slew.log

# Netlists, and estimated parasitics of stages before 6_final
$(TARGETS_BUILD)/channel_partition/%.v: $(TARGETS_PARTITION_RESULTS)/%.odb
	@mkdir -p $(dir $@)
	LEVEL_DB=$< LEVEL_NETLIST=$@ $(TARGETS_OPENROAD) scripts/targets/level_views.tcl

$(TARGETS_BUILD)/channel_partition/%.spef: $(TARGETS_PARTITION_RESULTS)/%.odb
	@mkdir -p $(dir $@)
	LEVEL_DB=$< LEVEL_SPEF=$@ $(TARGETS_OPENROAD) scripts/targets/level_views.tcl

$(TARGETS_BUILD)/knifefish/%.v: $(TARGETS_TOP_RESULTS)/%.odb
	@mkdir -p $(dir $@)
	LEVEL_DB=$< LEVEL_NETLIST=$@ $(TARGETS_OPENROAD) scripts/targets/level_views.tcl

$(TARGETS_BUILD)/knifefish/%.spef: $(TARGETS_TOP_RESULTS)/%.odb
	@mkdir -p $(dir $@)
	LEVEL_DB=$< LEVEL_SPEF=$@ \
	  LEVEL_LIBS="$(TARGETS_PARTITION_VIEWS)/channel_partition_slow.lib" $(TARGETS_OPENROAD) scripts/targets/level_views.tcl

flat-views: $(filter $(TARGETS_BUILD)/%,$(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF))

# Flat timing, one mode and corner a session
# The slow functional session also measures the clk insertion delay and skew at every flip-flop and SRAM. Each
# session writes the worst path of every path group beside its log.
flat-timing:
	-@$(MAKE) --no-print-directory flat-views
	@mkdir -p $(TARGETS_BUILD)/flat
	@status=0; for session in func:slow shift:slow func:fast shift:fast; do \
	  mode=$${session%%:*}; corner=$${session##*:}; \
	  limits=""; if [ $$session = func:slow ]; then \
	    limits="INSERTION_LIMIT_NS=$(TARGET_INSERTION_NS) SKEW_LIMIT_NS=$(TARGET_SKEW_NS)"; fi; \
	  echo "flat-timing: $$mode at the $$corner corner, log in $(TARGETS_BUILD)/flat/$${mode}_$$corner.log"; \
	  env $(FLAT_FILES) $$limits FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(abspath constraints)/knifefish_$$mode.sdc \
	    FLAT_GROUP_REPORT=$(TARGETS_BUILD)/flat/$${mode}_$${corner}_groups.rpt \
	    $(TARGETS_STA) scripts/flat_timing.tcl > $(TARGETS_BUILD)/flat/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E "^(Flat timing|CHECK)" $(TARGETS_BUILD)/flat/$${mode}_$$corner.log || status=1; \
	done; exit $$status

# Show that flat timing fails without a netlist or a SPEF, and on a path group left without a timed path
# The trigger outputs lose their output delays in a copy of the functional constraints.
flat-timing-fail:
	-@$(MAKE) --no-print-directory flat-views
	@mkdir -p $(TARGETS_BUILD)/fail
	for missing in FLAT_TOP_NETLIST FLAT_PARTITION_SPEF; do \
	  ! env $(FLAT_FILES) $$missing=$(TARGETS_BUILD)/fail/missing FLAT_MODE=func FLAT_CORNER=slow \
	    FLAT_SDC=$(abspath constraints/knifefish_func.sdc) $(TARGETS_STA) scripts/flat_timing.tcl \
	    > $(TARGETS_BUILD)/fail/flat_$$missing.log 2>&1 || exit 1; \
	  grep "CHECK FAIL flat_timing_func_slow: no .* at '$(TARGETS_BUILD)/fail/missing'" $(TARGETS_BUILD)/fail/flat_$$missing.log \
	    || exit 1; \
	done
	grep -v 'trigger_outputs$$' constraints/knifefish_func.sdc > $(TARGETS_BUILD)/fail/flat_no_trigger_budget.sdc
	! env $(FLAT_FILES) FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=$(TARGETS_BUILD)/fail/flat_no_trigger_budget.sdc \
	  FLAT_GROUP_REPORT=$(TARGETS_BUILD)/fail/flat_groups.rpt $(TARGETS_STA) scripts/flat_timing.tcl \
	  > $(TARGETS_BUILD)/fail/flat_groups.log 2>&1
	grep "CHECK FAIL flat_groups_func_slow: no timed path in trigger_outputs against" $(TARGETS_BUILD)/fail/flat_groups.log

# Show that the insertion delay and skew checks fail on limits below the built tree's
flat-clock-fail:
	-@$(MAKE) --no-print-directory flat-views
	@mkdir -p $(TARGETS_BUILD)/fail
	! env $(FLAT_FILES) INSERTION_LIMIT_NS=0.5 SKEW_LIMIT_NS=0.01 FLAT_MODE=func FLAT_CORNER=slow \
	  FLAT_SDC=$(abspath constraints/knifefish_func.sdc) FLAT_GROUP_REPORT=$(TARGETS_BUILD)/fail/flat_clock_groups.rpt \
	  $(TARGETS_STA) scripts/flat_timing.tcl > $(TARGETS_BUILD)/fail/flat_clock.log 2>&1
	grep "CHECK FAIL insertion_delay: .* against at most 0.5 ns" $(TARGETS_BUILD)/fail/flat_clock.log
	grep "CHECK FAIL clock_skew: .* against at most 0.01 ns" $(TARGETS_BUILD)/fail/flat_clock.log

.DEFAULT_GOAL := $(targets_saved_default_goal)
