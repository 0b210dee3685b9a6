# Hand-off views of both levels

# Leave the including Makefile's first target as the default goal
handoff_saved_default_goal := $(.DEFAULT_GOAL)

HANDOFF = build/handoff
HANDOFF_LOGS = $(HANDOFF)_logs
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD = nice -n 10 openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_CHECK = $(or $(PYTHON_EXE),python3) scripts/handoff/manifest.py

# Release run
# The views are taken from the databases and extraction of the last make signoff. Nothing here builds a level, so a
# view that is missing or older than its database fails the hand-off instead.
HANDOFF_RELEASE = 1.4
TOP_RESULTS = build/knifefish/eco/results
HANDOFF_PARTITION_RESULTS = build/channel_partition/results/ihp-sg13g2/channel_partition/base
HANDOFF_PARTITION_VIEWS = build/channel_partition/views
HANDOFF_SIGNOFF_knifefish = build/signoff/knifefish
HANDOFF_SIGNOFF_channel_partition = build/signoff/channel_partition
HANDOFF_TOP_DB = $(TOP_RESULTS)/6_final.odb
HANDOFF_PARTITION_DB = $(HANDOFF_PARTITION_RESULTS)/6_final.odb

# Corners and modes
HANDOFF_CORNERS = slow typ fast
HANDOFF_KIT_slow = slow_1p08V_125C
HANDOFF_KIT_typ = typ_1p20V_25C
HANDOFF_KIT_fast = fast_1p32V_m40C
HANDOFF_MODES = func shift

# Sign-off holds the partition's test controls low in the functional mode, so its hand-off constraints do too
HANDOFF_VARS_channel_partition_func = TEST_CONTROLS=held

# Views
handoff_level_views = $(addprefix $(HANDOFF)/$(1),.gds .v $(HANDOFF_CORNERS:%=_%.spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=_$(mode)_%.sdc)))
HANDOFF_TOP_FILES = $(call handoff_level_views,knifefish) $(HANDOFF)/knifefish.lef
HANDOFF_PARTITION_FILES = $(call handoff_level_views,channel_partition) $(HANDOFF)/channel_partition.lef \
  $(HANDOFF_CORNERS:%=$(HANDOFF)/channel_partition_%.lib)
HANDOFF_SCRIPT_FILES = $(HANDOFF)/htree.tcl

.PHONY: handoff handoff-views handoff-check handoff-fail

# Remove what is no view of this hand-off first, such as a view under an older name, so that nobody takes it for one
handoff:
	@for file in $(wildcard $(HANDOFF)/*); do \
	  case " $(HANDOFF_TOP_FILES) $(HANDOFF_PARTITION_FILES) $(HANDOFF_SCRIPT_FILES) $(HANDOFF)/manifest.txt " in \
	    *" $$file "*) ;; \
	    *) echo "handoff: removed $$file, which is no view of this hand-off"; rm -rf $$file ;; \
	  esac; \
	done
	@status=0; \
	$(MAKE) --no-print-directory -k handoff-views || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	exit $$status

handoff-views: $(HANDOFF_TOP_FILES) $(HANDOFF_PARTITION_FILES) $(HANDOFF_SCRIPT_FILES)

# List the views with the commit, and check each against its database
handoff-check:
	@$(HANDOFF_CHECK) --out $(HANDOFF)/manifest.txt --release $(HANDOFF_RELEASE) \
	  --signoff knifefish=$(HANDOFF_SIGNOFF_knifefish)/report.json \
	  --signoff channel_partition=$(HANDOFF_SIGNOFF_channel_partition)/report.json \
	  $(foreach view,$(HANDOFF_TOP_FILES),$(view)=$(HANDOFF_TOP_DB)) \
	  $(foreach view,$(HANDOFF_PARTITION_FILES),$(view)=$(HANDOFF_PARTITION_DB)) \
	  $(HANDOFF_SCRIPT_FILES)

# Copy a view with its time stamp, so that the check compares the time at which it was written
handoff_copy = @mkdir -p $(@D) && cp -p $< $@ && echo "handoff: $@ from $<"

# Copy the layouts, the partition abstract and timing models, and the H-tree script
$(HANDOFF)/knifefish.gds: $(TOP_RESULTS)/6_final.gds
	$(handoff_copy)

$(HANDOFF)/channel_partition.gds: $(HANDOFF_PARTITION_RESULTS)/6_final.gds
	$(handoff_copy)

$(HANDOFF)/channel_partition.lef: $(HANDOFF_PARTITION_VIEWS)/channel_partition.lef
	$(handoff_copy)

$(HANDOFF)/channel_partition_%.lib: $(HANDOFF_PARTITION_VIEWS)/channel_partition_%.lib
	$(handoff_copy)

$(HANDOFF)/htree.tcl: flow/knifefish/htree.tcl
	$(handoff_copy)

# Copy sign-off's extraction at each corner
define handoff_spef
$(HANDOFF)/$(1)_$(2).spef: $(HANDOFF_SIGNOFF_$(1))/parasitics/$(HANDOFF_KIT_$(2)).spef
	$$(handoff_copy)
endef
$(foreach level,knifefish channel_partition,$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_spef,$(level),$(corner)))))

# Write the netlists with the antenna diodes that the extraction runs through, and the top abstract
define handoff_netlist
$(HANDOFF)/$(1).v: $(2)
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	@echo "handoff: $(1) netlist from $(2)"
	@LEVEL_DB=$(2) LEVEL_NETLIST=$$@.partial $(HANDOFF_OPENROAD) scripts/targets/level_views.tcl \
	  > $(HANDOFF_LOGS)/$(1)_netlist.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/$(1)_netlist.log; exit 1; }
	@mv $$@.partial $$@
endef
$(eval $(call handoff_netlist,knifefish,$(HANDOFF_TOP_DB)))
$(eval $(call handoff_netlist,channel_partition,$(HANDOFF_PARTITION_DB)))

$(HANDOFF)/knifefish.lef: $(HANDOFF_TOP_DB) flow/knifefish/abstract.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	@echo "handoff: knifefish abstract from $<"
	@TOP_DB=$< HANDOFF_LEF=$@.partial $(HANDOFF_OPENROAD) flow/knifefish/abstract.tcl \
	  > $(HANDOFF_LOGS)/knifefish_abstract.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/knifefish_abstract.log; exit 1; }
	@mv $@.partial $@

# Write stand-alone constraints, one mode and corner a session
# The top is timed with the partition's own timing model at the same corner.
define handoff_sdc
$(HANDOFF)/$(1)_$(2)_$(3).sdc: $(4) $(HANDOFF)/$(1)_$(3).spef constraints/$(1)_$(2).sdc scripts/handoff/sdc.tcl $(5)
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $(1) constraints, $(2) mode, $(3) corner"
	@HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_DB=$(4) HANDOFF_SPEF=$(HANDOFF)/$(1)_$(3).spef \
	  HANDOFF_SDC_SOURCE=constraints/$(1)_$(2).sdc HANDOFF_SDC=$$@ HANDOFF_LIBS="$(5)" \
	  HANDOFF_MODE_VARS="$(HANDOFF_VARS_$(1)_$(2))" $(HANDOFF_OPENROAD) scripts/handoff/sdc.tcl \
	  > $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log 2>&1 || { tail -5 $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log; exit 1; }
	@sed -n 's/^Hand-off SDC: mean/handoff: $(1) $(2) $(3), mean/p' $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,knifefish,$(mode),$(corner),$(HANDOFF_TOP_DB),$(HANDOFF)/channel_partition_$(corner).lib))\
  $(eval $(call handoff_sdc,channel_partition,$(mode),$(corner),$(HANDOFF_PARTITION_DB)))))

# Show the check failing on a view older than its database and on a missing view
HANDOFF_FAIL = build/handoff_fail

handoff-fail:
	rm -rf $(HANDOFF_FAIL)
	mkdir -p $(HANDOFF_FAIL)
	cp $(HANDOFF_PARTITION_VIEWS)/channel_partition_slow.lib $(HANDOFF_FAIL)/
	touch -r $(HANDOFF_PARTITION_DB) -d '-1 hour' $(HANDOFF_FAIL)/channel_partition_slow.lib
	! $(HANDOFF_CHECK) --out $(HANDOFF_FAIL)/manifest.txt --release $(HANDOFF_RELEASE) \
	  $(HANDOFF_FAIL)/channel_partition_slow.lib=$(HANDOFF_PARTITION_DB) \
	  $(HANDOFF_FAIL)/channel_partition.lef=$(HANDOFF_PARTITION_DB) > $(HANDOFF_FAIL)/check.log 2>&1
	grep "^CHECK FAIL handoff: channel_partition_slow.lib is older than $(HANDOFF_PARTITION_DB)" $(HANDOFF_FAIL)/check.log
	grep "^CHECK FAIL handoff: channel_partition.lef is missing" $(HANDOFF_FAIL)/check.log
	@echo "handoff-fail: the check failed as it should"

.DEFAULT_GOAL := $(handoff_saved_default_goal)
