# Top level flow targets

# Leave the including Makefile's first target as the default goal
top_saved_default_goal := $(.DEFAULT_GOAL)

TOP_BUILD = $(abspath build/knifefish)
TOP_CONFIG = $(abspath flow/knifefish/config.mk)
TOP_THREADS ?= 8
KIT_VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2
ABSTRACT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/%/RM_IHPSG13_2P_512x32_c2_bm_bist

# Partition views: the partition's own hand-off once it has one, else temporary views built here
PARTITION_HANDOFF = $(abspath build/channel_partition/views)
PARTITION_ABSTRACT = $(TOP_BUILD)/abstract
TOP_PARTITION_VIEWS = $(if $(wildcard $(PARTITION_HANDOFF)/channel_partition.lef),$(PARTITION_HANDOFF),$(PARTITION_ABSTRACT))
ABSTRACT_STAGES = $(abspath build/channel_partition)/results/ihp-sg13g2/channel_partition/base
ABSTRACT_SOURCE_DB ?= $(firstword $(wildcard $(addprefix $(ABSTRACT_STAGES)/,6_final.odb 5_route.odb 4_cts.odb \
  3_place.odb 3_3_place_gp.odb 2_floorplan.odb)))
ABSTRACT_TIMING_DB ?= $(firstword $(wildcard $(addprefix $(ABSTRACT_STAGES)/,6_final.odb 5_route.odb 4_cts.odb)))
ABSTRACT_SDC ?= $(abspath constraints/channel_partition_func.sdc)
ABSTRACT_NETLIST ?= $(TOP_BUILD)/stub/channel_partition.v
ABSTRACT_RTL = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/channel_partition.json"))["files"]))')

TOP_FLOW = nice -n 10 $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_BUILD) RESULTS_DIR=$(TOP_BUILD)/results LOG_DIR=$(TOP_BUILD)/logs \
  REPORTS_DIR=$(TOP_BUILD)/reports OBJECTS_DIR=$(TOP_BUILD)/objects NUM_CORES=$(TOP_THREADS) \
  PARTITION_VIEWS=$(TOP_PARTITION_VIEWS)

.PHONY: partition-abstract top-synth top-floorplan top-place top-check-floorplan top-check-floorplan-fails top-early \
  top-clean top-cts top-global-route top-read-paths top-route top-final top-eco top-do-eco top-signoff

# Port-only partition netlist, for a view before the partition has a database
$(ABSTRACT_NETLIST): $(wildcard rtl/channel_partition.sv)
	@echo "partition-abstract: port-only netlist from the partition RTL"
	@mkdir -p $(dir $@)
	nice -n 10 yosys -q -p "read_liberty -lib $(KIT_VIEWS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  read_liberty -lib $(subst %,lib,$(ABSTRACT_SRAM))_typ_1p20V_25C.lib; \
	  read_slang -D SYNTHESIS --top channel_partition $(ABSTRACT_RTL); hierarchy -top channel_partition; proc; \
	  delete channel_partition/c:*; opt_clean -purge; select channel_partition; write_verilog -noattr -selected $@"

# Partition LEF and one Liberty view a corner, each in a session of its own
# A temporary view without a partition database takes the partition flow's outline.
ABSTRACT_OUTLINE_UM = $(shell awk '$$2 == "PARTITION_SIZE" { print $$NF }' flow/channel_partition/config.mk)

partition-abstract: $(PARTITION_ABSTRACT)/channel_partition.lef

$(PARTITION_ABSTRACT)/channel_partition.lef: $(or $(ABSTRACT_SOURCE_DB),$(ABSTRACT_NETLIST)) $(ABSTRACT_TIMING_DB) \
  $(ABSTRACT_NETLIST) flow/knifefish/partition_abstract.tcl
	@echo "partition-abstract: views into $(PARTITION_ABSTRACT)"
	@mkdir -p $(PARTITION_ABSTRACT)
	@for view in lib_slow lib_fast lib_typ lef; do \
	  case $$view in \
	    lib_fast) corner=fast; libs="$(KIT_VIEWS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(subst %,lib,$(ABSTRACT_SRAM))_fast_1p32V_m55C.lib" ;; \
	    lib_typ) corner=typ; libs="$(KIT_VIEWS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(subst %,lib,$(ABSTRACT_SRAM))_typ_1p20V_25C.lib" ;; \
	    *) corner=slow; libs="$(KIT_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(subst %,lib,$(ABSTRACT_SRAM))_slow_1p08V_125C.lib" ;; \
	  esac; \
	  ABSTRACT_VIEW=$${view%%_*} ABSTRACT_DIR=$(PARTITION_ABSTRACT) ABSTRACT_CORNER=$$corner PARTITION_DB=$(ABSTRACT_SOURCE_DB) \
	  PARTITION_TIMING_DB=$(ABSTRACT_TIMING_DB) PARTITION_NETLIST=$(ABSTRACT_NETLIST) PARTITION_SDC=$(ABSTRACT_SDC) \
	  PARTITION_SIZE=$(ABSTRACT_OUTLINE_UM) PLATFORM_DIR=$(KIT_VIEWS) TECH_LEF=$(KIT_VIEWS)/lef/sg13g2_tech.lef \
	  SC_LEF=$(KIT_VIEWS)/lef/sg13g2_stdcell.lef PARTITION_MACRO_LEFS=$(subst %,lef,$(ABSTRACT_SRAM)).lef \
	  PARTITION_LIBS="$$libs" \
	  nice -n 10 openroad -exit -no_init -threads $(TOP_THREADS) flow/knifefish/partition_abstract.tcl \
	    > $(PARTITION_ABSTRACT)/abstract_$$view.log 2>&1 || { tail -20 $(PARTITION_ABSTRACT)/abstract_$$view.log; exit 1; }; \
	  grep "^Partition abstract" $(PARTITION_ABSTRACT)/abstract_$$view.log; \
	done

# Top synthesis, with the partition as a black box
top-synth: $(TOP_PARTITION_VIEWS)/channel_partition.lef
	@echo "top-synth: partition views from $(TOP_PARTITION_VIEWS)"
	$(TOP_FLOW) synth
	@awk '/=== design hierarchy ===/ { found = 1 } found && $$NF == "knifefish" { \
	  print "top-synth: " $$1 " cells, " $$2 " um2 with the SRAMs, partitions as black boxes"; exit }' \
	  $(TOP_BUILD)/reports/synth_stat.txt
	@echo "top-synth: netlist in $(TOP_BUILD)/results/1_2_yosys.v"

# Floorplan, macros, pins and power grid
top-floorplan: top-synth
	$(TOP_FLOW) floorplan
	@echo "top-floorplan: database in $(TOP_BUILD)/results/2_floorplan.odb"

# Placement with ideal clocks
top-place: top-floorplan
	$(TOP_FLOW) place
	@echo "top-place: database in $(TOP_BUILD)/results/3_place.odb"

# H-tree, the trees below it, and repair at both corners
top-cts: top-place
	$(TOP_FLOW) cts
	@echo "top-cts: database in $(TOP_BUILD)/results/4_cts.odb"

top-global-route: top-cts
	$(TOP_FLOW) grt
	@echo "top-global-route: database in $(TOP_BUILD)/results/5_1_grt.odb"

# Timing of every ring SRAM read path on the global routes
top-read-paths: top-global-route
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/knifefish/read_paths.tcl) RUN_LOG_NAME_STEM=5_1_read_paths
	@grep "^Read paths:" $(TOP_BUILD)/logs/5_1_read_paths.log

# Detailed route and fill
top-route: top-global-route
	$(TOP_FLOW) route
	@echo "top-route: database in $(TOP_BUILD)/results/5_route.odb"

# Final database, parasitics and layout
# Written only when the final database or the partition's layout is newer, since the flow's finish target
# writes the layout again on every call and the post-route repair below would then start again.
top-final: top-route
	$(TOP_FLOW) $(TOP_BUILD)/logs/6_report.log $(TOP_BUILD)/results/6_final.v $(TOP_BUILD)/results/6_final.sdc
	$(MAKE) --no-print-directory $(TOP_BUILD)/results/6_final.gds

$(TOP_BUILD)/results/6_final.gds: $(TOP_BUILD)/results/6_final.def $(wildcard $(TOP_PARTITION_VIEWS)/channel_partition.gds)
	$(TOP_FLOW) finish
	@echo "top-final: layout in $(TOP_BUILD)/results/6_final.gds"

# Rerun one stage from the database that the stage before it saved, for example make top-do-cts
top-do-%:
	$(TOP_FLOW) do-$*

# Repair the routed top on its extracted wires, then write the final report and layout of the repaired database
# The repair runs in two rounds. Each round's antenna repair reroutes nets after its electrical repair has judged them,
# so the second round extracts the first round's result and repairs that again.
TOP_ECO_FIRST = $(TOP_BUILD)/eco_first
TOP_ECO = $(TOP_BUILD)/eco
top_eco_flow = nice -n 10 $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(1) RESULTS_DIR=$(1)/results LOG_DIR=$(1)/logs REPORTS_DIR=$(1)/reports OBJECTS_DIR=$(1)/objects \
  NUM_CORES=$(TOP_THREADS) PARTITION_VIEWS=$(TOP_PARTITION_VIEWS)

top-eco: top-final
	$(MAKE) $(TOP_ECO)/results/6_final.gds

$(TOP_ECO)/results/6_final.gds: $(TOP_BUILD)/results/6_final.gds flow/knifefish/eco.tcl \
  flow/knifefish/corner_extraction.tcl flow/knifefish/config.mk
	$(MAKE) top-do-eco

# One post-route repair round of either level:
# $(call post_route_round,FOLDER,SOURCE_DB,SOURCE_SDC,FLOW,THREADS,TIMING_ARGS)
# It extracts SOURCE_DB into FOLDER/extraction the way sign-off does, scales each corner's wire capacitance by
# sign-off's spread, and runs eco.tcl through the flow command FLOW, whose RESULTS_DIR receives 6_1_fill.odb and
# whose LOG_DIR must be FOLDER/logs. TIMING_ARGS go to its timing repair. The second round of each level resizes
# and inserts hold cells but does not rebuffer (POST_ROUTE_LATER_ROUND).
POST_ROUTE_LATER_ROUND = -skip_buffering -skip_gate_cloning
POST_ROUTE_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define post_route_round
	mkdir -p $(1)/results $(1)/logs $(1)/reports $(1)/objects $(1)/extraction
	EXTRACTION_DB=$(2) EXTRACTION_RULES=$(POST_ROUTE_RCX_RULES) \
	  EXTRACTION_TECH_LEF=$(KIT_VIEWS)/lef/sg13g2_tech.lef EXTRACTION_SPEF=$(1)/extraction/nominal.spef \
	  nice -n 10 openroad -no_init -exit -threads $(5) flow/knifefish/corner_extraction.tcl \
	  -log $(1)/extraction/extraction.log
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 1.12 PF/' $(1)/extraction/nominal.spef > $(1)/extraction/slow.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 0.88 PF/' $(1)/extraction/nominal.spef > $(1)/extraction/fast.spef
	grep -q '^\*C_UNIT 1.12 PF' $(1)/extraction/slow.spef && grep -q '^\*C_UNIT 0.88 PF' $(1)/extraction/fast.spef
	$(4) run RUN_SCRIPT=$(abspath flow/knifefish/eco.tcl) RUN_LOG_NAME_STEM=7_eco \
	  ECO_SOURCE_DB=$(2) ECO_SOURCE_SDC=$(3) ECO_SLOW_SPEF=$(1)/extraction/slow.spef \
	  ECO_FAST_SPEF=$(1)/extraction/fast.spef ECO_TIMING_ARGS="$(6)"
	@grep "^ECO:" $(1)/logs/7_eco.log
endef

top-do-eco:
	$(call post_route_round,$(TOP_ECO_FIRST),$(TOP_BUILD)/results/6_final.odb,$(TOP_BUILD)/results/6_final.sdc,$(call top_eco_flow,$(TOP_ECO_FIRST)),$(TOP_THREADS))
	$(call post_route_round,$(TOP_ECO),$(TOP_ECO_FIRST)/results/6_1_fill.odb,$(TOP_ECO_FIRST)/results/6_1_fill.sdc,$(call top_eco_flow,$(TOP_ECO)),$(TOP_THREADS),$(POST_ROUTE_LATER_ROUND))
	$(call top_eco_flow,$(TOP_ECO)) do-6_report do-gds
	@echo "top-eco: layout in $(TOP_ECO)/results/6_final.gds"

top-signoff: top-eco
	signoff run signoff/knifefish.toml -j $(TOP_THREADS) --out build/signoff/knifefish -D partition_views=$(TOP_PARTITION_VIEWS)

# Supply feed points for signoff/knifefish.toml, from the top's floorplan
TOP_POWER_DB = $(TOP_BUILD)/results/2_floorplan.odb
TOP_POWER_CONFIG ?= signoff/knifefish.toml
POWER_SOURCES = POWER_EDGE_GAP_UM=10 nice -n 10 openroad -no_init -no_splash -exit scripts/power_sources.tcl
.PHONY: top-power-sources top-power-sources-check top-power-sources-fail

top-power-sources: top-floorplan
	TOP_DB=$(TOP_POWER_DB) POWER_SOURCES_OUT=$(TOP_BUILD)/power_sources.toml $(POWER_SOURCES) > $(TOP_BUILD)/power_sources.log 2>&1 \
	  || { cat $(TOP_BUILD)/power_sources.log; exit 1; }
	@echo "top-power-sources: table in $(TOP_BUILD)/power_sources.toml"

# Show that the feed points in the sign-off configuration are the floorplan's, every one at a die edge
top-power-sources-check: top-power-sources
	TOP_DB=$(TOP_POWER_DB) POWER_CHECK_CONFIG=$(TOP_POWER_CONFIG) POWER_SOURCES_OUT=$(TOP_BUILD)/power_sources_check.toml \
	  $(POWER_SOURCES) > $(TOP_BUILD)/power_sources_check.log 2>&1 \
	  || { grep "^Power sources\|^CHECK" $(TOP_BUILD)/power_sources_check.log; exit 1; }
	sed -n '/^\[power\]/,$$p' $(TOP_POWER_CONFIG) | diff - $(TOP_BUILD)/power_sources.toml
	@echo "top-power-sources-check: the feed points match the floorplan and lie at the die edges"

# Show that a feed point inside the die is refused
top-power-sources-fail: top-floorplan
	! TOP_DB=$(TOP_POWER_DB) POWER_CHECK_CONFIG=tests/cases/power_sources_interior.toml \
	  POWER_SOURCES_OUT=$(TOP_BUILD)/power_sources_fail.toml $(POWER_SOURCES) \
	  > $(TOP_BUILD)/power_sources_fail.log 2>&1
	grep "CHECK FAIL power_sources: 1 feed points" $(TOP_BUILD)/power_sources_fail.log

# Check the placed top against the floorplan settings
top-check-floorplan: top-place
	$(PYTHON_EXE) scripts/check_top_floorplan.py --config flow/knifefish/config.mk --db $(TOP_BUILD)/results/3_place.odb

# Show that the floorplan check fails on a wrong settings file
top-check-floorplan-fails: top-place
	! $(PYTHON_EXE) scripts/check_top_floorplan.py --config tests/cases/knifefish_wrong_floorplan.mk \
	  --db $(TOP_BUILD)/results/3_place.odb

# Constraints and taps of the placed top
top-early: top-place
	signoff run signoff/knifefish.toml --early $(TOP_BUILD)/results/3_place.odb -D partition_views=$(TOP_PARTITION_VIEWS)

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects $(TOP_ECO_FIRST) $(TOP_ECO)

.DEFAULT_GOAL := $(top_saved_default_goal)
