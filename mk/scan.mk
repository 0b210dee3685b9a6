# Scan chain and unknown-output checks

# Leave the including Makefile's first target as the default goal
scan_saved_default_goal := $(.DEFAULT_GOAL)

SCAN_BUILD = build/scan
SCAN_CHECK = nice -n 10 $(or $(PYTHON_EXE),python3) scripts/scan_shift.py --threads 2 --jobs 3
SCAN_PARTITION_RESULTS = build/channel_partition/results/ihp-sg13g2/channel_partition/base
SCAN_TOP_RESULTS = build/knifefish/results

# Take the latest stage after scan stitching, or the one given (SCAN_PARTITION_STAGE=3_place)
scan_latest_stage = $(or $(basename $(notdir $(firstword $(wildcard \
  $(addprefix $(1)/,$(addsuffix .odb,6_final 5_route 4_cts 3_place 3_3_place_gp)))))),3_place)
SCAN_PARTITION_STAGE ?= $(call scan_latest_stage,$(SCAN_PARTITION_RESULTS))
SCAN_TOP_STAGE ?= $(call scan_latest_stage,$(SCAN_TOP_RESULTS))
SCAN_PARTITION_DB = $(SCAN_PARTITION_RESULTS)/$(SCAN_PARTITION_STAGE).odb
# The top's final database is the one repaired after routing
SCAN_TOP_DB = $(if $(filter 6_final,$(SCAN_TOP_STAGE)),build/knifefish/eco/results,$(SCAN_TOP_RESULTS))/$(SCAN_TOP_STAGE).odb

.PHONY: scan-check scan-check-partition scan-check-top scan-check-fail xcheck xcheck-fail

scan-check: scan-check-partition scan-check-top

# The partition has one synchronizer first stage, in its reset synchronizer
scan-check-partition:
	$(SCAN_CHECK) --db $(SCAN_PARTITION_DB) --out $(SCAN_BUILD)/channel_partition --sync-stages 1

# The top has five synchronizer first stages: the two reset synchronizers, and the request, acknowledge and
# main-reset synchronizers of the AHB bridge. Chains 0 to 17 shift on clk and chain 18 on hclk.
scan-check-top: scan-check-partition
	$(SCAN_CHECK) --top --db $(SCAN_TOP_DB) --out $(SCAN_BUILD)/knifefish \
	  --block-report $(SCAN_BUILD)/channel_partition/chains.txt \
	  --block-netlist $(SCAN_BUILD)/channel_partition/netlist.v \
	  --sync-stages 5 --clock clk --chain-clock 18=hclk

# Show the checks failing on a netlist with two chains crossed, and on a chain that mixes clocks and ends on a
# synchronizer's first stage
scan-check-fail:
	@mkdir -p $(SCAN_BUILD)/cases
	$(SCAN_CHECK) --db $(SCAN_PARTITION_DB) --out $(SCAN_BUILD)/cases/crossed_chains --sync-stages 1 \
	  --only scan_shift --netlist-edit tests/cases/scan_crossed_chains.tcl \
	  > $(SCAN_BUILD)/cases/crossed_chains.log 2>&1; \
	  status=$$?; cat $(SCAN_BUILD)/cases/crossed_chains.log; test $$status -eq 1 && \
	  grep -q "^CHECK FAIL scan_shift: scan_out.0. delivers the pattern of chain 1" $(SCAN_BUILD)/cases/crossed_chains.log
	$(SCAN_CHECK) --db $(SCAN_PARTITION_DB) --out $(SCAN_BUILD)/cases/second_clock --sync-stages 1 \
	  --only scan_clocks,scan_ends --db-edit tests/cases/scan_second_clock.tcl \
	  > $(SCAN_BUILD)/cases/second_clock.log 2>&1; \
	  status=$$?; cat $(SCAN_BUILD)/cases/second_clock.log; test $$status -eq 1 && \
	  grep -q "^CHECK FAIL scan_clocks: chain 0 mixes clocks" $(SCAN_BUILD)/cases/second_clock.log && \
	  grep -q "^CHECK FAIL scan_ends: .*chain 0 ends on synchronizer" $(SCAN_BUILD)/cases/second_clock.log
	@echo "scan-check-fail: every case failed as it should"

XCHECK_BUILD = build/xcheck
XCHECK = nice -n 10 $(or $(PYTHON_EXE),python3) scripts/xcheck.py

xcheck:
	$(XCHECK) --out $(XCHECK_BUILD)/knifefish

# Show the check failing on a copy of the RTL whose DAQ output flags have no reset
xcheck-fail:
	rm -rf $(XCHECK_BUILD)/no_daq_valid_reset
	mkdir -p $(XCHECK_BUILD)/no_daq_valid_reset
	cp -r rtl $(XCHECK_BUILD)/no_daq_valid_reset/
	patch -s -p1 -d $(XCHECK_BUILD)/no_daq_valid_reset < tests/cases/xcheck_no_daq_valid_reset.patch
	$(XCHECK) --rtl-root $(XCHECK_BUILD)/no_daq_valid_reset --out $(XCHECK_BUILD)/no_daq_valid_reset/sim \
	  > $(XCHECK_BUILD)/no_daq_valid_reset.log 2>&1; \
	  status=$$?; cat $(XCHECK_BUILD)/no_daq_valid_reset.log; test $$status -eq 1 && \
	  grep -q "^CHECK FAIL xcheck: .*daq_valid" $(XCHECK_BUILD)/no_daq_valid_reset.log
	@echo "xcheck-fail: the check failed as it should"

.DEFAULT_GOAL := $(scan_saved_default_goal)
