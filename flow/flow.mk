FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= $(CURDIR)/build/flow
FLOW_RUN     ?= base
FLOW_CORES   ?= 4
FLOW_NETLIST ?= build/synth/steatite_pcl.v
FLOW_SDC     ?= build/synth/steatite_pcl.sdc
# the flow's settings, and every file that they read, for the stage keys; a variant's settings include the
# base ones and change a few
FLOW_CONFIG        ?= flow/config.mk
FLOW_CONFIG_INPUTS ?= $(FLOW_CONFIG)
FLOW_FLOORPLAN_EXTRA ?=

# place-and-route executable, set by the tool include; the picture needs openroad itself
FLOW_OPENROAD ?= $(shell command -v openroad)
FLOW_VIEWER   ?= $(shell command -v openroad)

# the platform overrides DONT_USE_CELLS from a design config, so it goes on the command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/steatite_pcl/$(FLOW_RUN)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/steatite_pcl/$(FLOW_RUN)
FLOW_STAMPS  = $(FLOW_WORK)/stamps/$(FLOW_RUN)

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_RUN) \
	OPENROAD_EXE=$(FLOW_OPENROAD) \
	NUM_CORES=$(FLOW_CORES) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
	SDC_FILE=$(abspath $(FLOW_SDC)) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# stage inputs
FLOW_SYNTH_INPUTS     = $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_CONFIG_INPUTS)
FLOW_FLOORPLAN_INPUTS = flow/protect.tcl flow/pins.tcl flow/scan_swap.tcl \
                        flow/floorplan.tcl flow/preplace.tcl flow/pdn.tcl $(FLOW_FLOORPLAN_EXTRA)
FLOW_PLACE_INPUTS     = flow/ternary_columns.tcl flow/scan_stitch.tcl flow/place_report.tcl

# a stage's stamp is named by a hash of its inputs and of the stamp before it
flow_hash = $(firstword $(shell { echo '$(1)'; cat $(2) 2>/dev/null; } | sha1sum))
FLOW_SYNTH_KEY     := $(call flow_hash,$(FLOW_DONT_USE) $(FLOW_OPENROAD),$(FLOW_SYNTH_INPUTS))
FLOW_FLOORPLAN_KEY := $(call flow_hash,$(FLOW_SYNTH_KEY),$(FLOW_FLOORPLAN_INPUTS))
FLOW_PLACE_KEY     := $(call flow_hash,$(FLOW_FLOORPLAN_KEY),$(FLOW_PLACE_INPUTS))

FLOW_SYNTH_STAMP     = $(FLOW_STAMPS)/synth.$(FLOW_SYNTH_KEY)
FLOW_FLOORPLAN_STAMP = $(FLOW_STAMPS)/floorplan.$(FLOW_FLOORPLAN_KEY)
FLOW_PLACE_STAMP     = $(FLOW_STAMPS)/place.$(FLOW_PLACE_KEY)

.PHONY: flow-netlist floorplan place place-picture flow-check flow-check-bad flow-clean

flow-netlist: $(FLOW_SYNTH_STAMP)
floorplan: $(FLOW_FLOORPLAN_STAMP)
place: $(FLOW_PLACE_STAMP)

$(FLOW_SYNTH_STAMP): $(FLOW_SYNTH_INPUTS)
	rm -f $(FLOW_STAMPS)/*
	mkdir -p $(FLOW_RESULTS) $(FLOW_STAMPS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_ORFS) do-1_synth
	touch $@

$(FLOW_FLOORPLAN_STAMP): $(FLOW_SYNTH_STAMP) $(FLOW_FLOORPLAN_INPUTS)
	rm -f $(FLOW_STAMPS)/floorplan.* $(FLOW_STAMPS)/place.*
	$(FLOW_ORFS) do-floorplan
	touch $@

$(FLOW_PLACE_STAMP): $(FLOW_FLOORPLAN_STAMP) $(FLOW_PLACE_INPUTS)
	rm -f $(FLOW_STAMPS)/place.*
	$(FLOW_ORFS) do-place
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report
	touch $@

# picture of the placed design, drawn from its DEF
place-picture: $(FLOW_PLACE_STAMP)
	QT_QPA_PLATFORM=offscreen $(FLOW_ORFS) run OPENROAD_EXE=$(FLOW_VIEWER) \
		RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=3_7_place_picture

# floorplan, pin, macro and scan targets held against the placed design and the flow's settings
FLOW_CHECK_COMMAND = FLOW_HOME=$(FLOW_HOME) $(FLOW_VIEWER) -exit -no_splash scripts/check_floorplan.tcl

flow-check: $(FLOW_PLACE_STAMP)
	if CHECK_DEF=$(FLOW_RESULTS)/3_place.def CHECK_CONFIG='$(FLOW_CONFIG_INPUTS)' CHECK_CHAINS=$(FLOW_RESULTS)/scan_chains.tsv $(FLOW_CHECK_COMMAND) \
		> $(FLOW_REPORTS)/3_place_check.txt 2>&1; then status=0; else status=1; fi; \
	grep -v '^\[INFO' $(FLOW_REPORTS)/3_place_check.txt; exit $$status

# the check must fail on a floorplan that breaks its rules, its unchained scan flop included
flow-check-bad:
	@mkdir -p $(FLOW_WORK)
	if CHECK_DEF=tests/cases/floorplan_bad.def CHECK_CONFIG=tests/cases/floorplan_bad.mk $(FLOW_CHECK_COMMAND) > $(FLOW_WORK)/check_bad.txt 2>&1; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; \
	elif ! grep -q '^FAIL scan_coverage' $(FLOW_WORK)/check_bad.txt; then \
		echo "check_floorplan did not fail the bad floorplan's unchained scan flop"; exit 1; \
	else \
		echo "check_floorplan failed the bad floorplan, as it must"; \
	fi

flow-clean:
	rm -rf $(FLOW_WORK)/results/asap7/steatite_pcl/$(FLOW_RUN) $(FLOW_WORK)/logs/asap7/steatite_pcl/$(FLOW_RUN) \
		$(FLOW_WORK)/objects/asap7/steatite_pcl/$(FLOW_RUN) $(FLOW_REPORTS) $(FLOW_STAMPS)
include flow/backend.mk
