# Physical checks that sign-off does not make: supply current density, and antennas across the partitions' edges

# Leave the including Makefile's first target as the default goal
physical_saved_default_goal := $(.DEFAULT_GOAL)

PHYSICAL_BUILD = $(abspath build/physical)
PHYSICAL_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: supply-em supply-em-fail top-antenna-strict top-antenna-strict-fail

# Supply current density at both levels
# A bound from sign-off's static drop analysis (its branch currents of each supply net) against the technology LEF's
# average limits, taking every wire at its layer's minimum width and every via as one cut. The partition's analysis
# feeds it over its TopMetal1 pins, so its whole current bounds that layer (scripts/targets/em_bound.py).
SUPPLY_EM_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
# SUPPLY_EM_RUN=_strip_mask reads the sign-off runs of release 1.1.
SUPPLY_EM_RUN ?=
SUPPLY_EM_PARTITION_REPORT ?= build/signoff/channel_partition$(SUPPLY_EM_RUN)/report.json
SUPPLY_EM_CURRENTS ?= $(foreach level,channel_partition knifefish,$(foreach net,VDD VSS,\
  $(level):$(net):build/signoff/$(level)$(SUPPLY_EM_RUN)/ir/$(net).current.csv))
SUPPLY_EM = $(PHYSICAL_PYTHON) scripts/targets/em_bound.py --lef $(SUPPLY_EM_LEF)

supply-em:
	$(SUPPLY_EM) --currents $(SUPPLY_EM_CURRENTS) --whole channel_partition:TopMetal1:$(SUPPLY_EM_PARTITION_REPORT)

# Show that it fails on a branch current over the Metal1 limit
supply-em-fail:
	@mkdir -p $(PHYSICAL_BUILD)/fail
	! $(SUPPLY_EM) --currents knifefish:VDD:tests/cases/em_overcurrent.csv > $(PHYSICAL_BUILD)/fail/em.log 2>&1
	grep "CHECK FAIL em_bound: 1 bound(s) over the limit: knifefish VDD Metal1 6.2500 mA/um against 1" \
	  $(PHYSICAL_BUILD)/fail/em.log

# Antennas in the top's layout, partitions included, by a stricter reading of the kit's antenna deck
# The deck is written at run time from the kit's own (scripts/targets/antenna_strict.py). One run takes about
# 8 minutes and uses one core, whatever the thread count.
ANTENNA_KIT_DECK ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_KIT_CELLS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
ANTENNA_GDS ?= build/knifefish/eco/results/6_final.gds
ANTENNA_THREADS ?= 4
ANTENNA_STRICT = $(PHYSICAL_PYTHON) scripts/targets/antenna_strict.py
ANTENNA_DECK = $(PHYSICAL_BUILD)/antenna/strict.drc

# Run the deck on one layout: $(1) GDS, $(2) top cell, $(3) report stem
antenna_run = rm -f $(3).lyrdb; \
  klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(1)) -rd topcell=$(2) -rd report=$(3).lyrdb \
    -rd threads=$(ANTENNA_THREADS) > $(3).log 2>&1 \
  || { tail -5 $(3).log; echo "CHECK FAIL antenna_strict: the deck stopped on $(1)"; exit 1; }

$(ANTENNA_DECK): scripts/targets/antenna_strict.py
	@mkdir -p $(dir $@)
	$(ANTENNA_STRICT) deck $(ANTENNA_KIT_DECK) $@

top-antenna-strict: $(ANTENNA_DECK)
	$(call antenna_run,$(ANTENNA_GDS),knifefish,$(PHYSICAL_BUILD)/antenna/knifefish)
	$(ANTENNA_STRICT) judge $(PHYSICAL_BUILD)/antenna/knifefish.lyrdb

# Show that it fails on an inverter whose input carries 300 um of Metal1 and whose diode only Metal2 joins, which
# the kit's deck as shipped passes
top-antenna-strict-fail: $(ANTENNA_DECK)
	@mkdir -p $(PHYSICAL_BUILD)/fail
	$(ANTENNA_STRICT) long-wire $(ANTENNA_KIT_CELLS) $(PHYSICAL_BUILD)/fail/antenna_long_wire.gds
	$(call antenna_run,$(PHYSICAL_BUILD)/fail/antenna_long_wire.gds,antenna_long_wire,$(PHYSICAL_BUILD)/fail/antenna)
	! $(ANTENNA_STRICT) judge $(PHYSICAL_BUILD)/fail/antenna.lyrdb > $(PHYSICAL_BUILD)/fail/antenna_judge.log 2>&1
	cat $(PHYSICAL_BUILD)/fail/antenna_judge.log
	grep "Antenna strict: Ant.b_Metal1 2 finding(s)" $(PHYSICAL_BUILD)/fail/antenna_judge.log
	grep "CHECK FAIL antenna_strict: 14 finding(s) over a metal ratio of 220 or of another rule: Ant.b_Metal1 at" $(PHYSICAL_BUILD)/fail/antenna_judge.log

.DEFAULT_GOAL := $(physical_saved_default_goal)
