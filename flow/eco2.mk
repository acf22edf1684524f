# ECO 2 on the routed database of release 1.1: M5 straps over the command FIFO macro, metal and vias
# only, and the flow's own final steps write the results of run $(ECO2_RUN).
ECO2_RUN      := $(ECO_BASE_RUN)_eco2
ECO2_WORK     := $(BUILD)/eco2
ECO2_RESULTS  := $(FLOW_WORK)/results/asap7/steatite_pcl/$(ECO2_RUN)
ECO2_REPORTS  := $(FLOW_WORK)/reports/asap7/steatite_pcl/$(ECO2_RUN)

$(ECO2_WORK)/grid.sha256: $(ECO_RESULTS)/6_final.gds FORCE
	@$(call STAMP,flow/eco2_grid.tcl flow/eco2_straps.tcl $(ECO_RESULTS)/6_final.def,$(ECO_RUN))

$(ECO2_WORK)/eco2_grid.odb: $(ECO2_WORK)/grid.sha256
	@mkdir -p $(ECO2_RESULTS)
	ECO2_STRAPS=$(CURDIR)/flow/eco2_straps.tcl ECO_START_DB=$(ECO_RESULTS)/6_final.odb ECO_START_SDC=$(ECO_RESULTS)/6_final.sdc ECO2_WORK=$(abspath $(ECO2_WORK)) \
		$(FLOW_ORFS) FLOW_VARIANT=$(ECO2_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco2_grid.tcl RUN_LOG_NAME_STEM=eco2_grid \
		> $(ECO2_WORK)/eco2_grid.log 2>&1 || { tail -n 20 $(ECO2_WORK)/eco2_grid.log; exit 1; }
	grep '^eco:' $(ECO2_WORK)/eco2_grid.log

.PHONY: eco2-grid eco2 eco2-views eco2-views-check-bad eco2-net-paths eco2-picture
eco2-grid: $(ECO2_WORK)/eco2_grid.odb

# the flow's final steps on the changed database: reports, DEF, netlist and GDS
$(ECO2_RESULTS)/6_final.gds: $(ECO2_WORK)/eco2_grid.odb flow/layer_rc.tcl flow/final_report.tcl
	@rm -f $(ECO2_RESULTS)/6_*
	$(FLOW_BACKEND_ORFS) FLOW_VARIANT=$(ECO2_RUN) do-finish > $(ECO2_WORK)/eco2_final.log 2>&1 \
		|| { tail -n 20 $(ECO2_WORK)/eco2_final.log; exit 1; }
	$(FLOW_BACKEND_ORFS) FLOW_VARIANT=$(ECO2_RUN) do-gds >> $(ECO2_WORK)/eco2_final.log 2>&1 \
		|| { tail -n 20 $(ECO2_WORK)/eco2_final.log; exit 1; }
	$(FLOW_BACKEND_ORFS) FLOW_VARIANT=$(ECO2_RUN) run RUN_SCRIPT=$(CURDIR)/flow/final_report.tcl RUN_LOG_NAME_STEM=6_final_timing \
		>> $(ECO2_WORK)/eco2_final.log 2>&1 || { tail -n 20 $(ECO2_WORK)/eco2_final.log; exit 1; }
	cp $(ECO_RESULTS)/scan_chains.tsv $(ECO2_RESULTS)/scan_chains.tsv
	grep -A4 '^worst slack' $(ECO2_REPORTS)/6_final_timing.rpt | head -8

eco2: $(ECO2_RESULTS)/6_final.gds

# views of release 1.2, from the changed database
ECO2_VIEWS_DIR := $(BUILD)/views_eco2

eco2-views: $(ECO2_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory views FLOW_RUN=$(ECO2_RUN) VIEWS_DIR=$(ECO2_VIEWS_DIR)

eco2-views-check-bad: eco2-views
	@$(MAKE) --no-print-directory views-check-bad FLOW_RUN=$(ECO2_RUN) VIEWS_DIR=$(ECO2_VIEWS_DIR)

# the project's own checks on release 1.2: the RTL's reset and model checks are ECO 1's, the rest run on
# the changed layout
ECO2_CHECKS_DIR := $(BUILD)/checks_eco2
ECO2_OWN_CHECKS := eco-reset-x-check eco2-scan-check eco2-clock-skew eco2-check eco2-views-check-bad switch-check \
	eco2-switch-phase eco-model

.PHONY: eco2-scan-check eco2-clock-skew eco2-check eco2-switch-phase eco2-own-checks

eco2-scan-check: $(ECO2_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory scan-check SCAN_STAGE=final SCAN_NETLIST=$(ECO2_RESULTS)/6_final.v \
		SCAN_RECORD=$(ECO2_RESULTS)/scan_chains.tsv CHECKS_DIR=$(ECO2_CHECKS_DIR)

eco2-clock-skew: $(ECO2_RESULTS)/6_final.gds
	@mkdir -p $(ECO2_CHECKS_DIR)
	CLOCK_SKEW_DEF=$(ECO2_RESULTS)/6_final.def $(CLOCK_SKEW) | tee $(ECO2_CHECKS_DIR)/clock_skew.txt

eco2-check: $(ECO2_RESULTS)/6_final.gds
	@mkdir -p $(ECO2_CHECKS_DIR)
	tclsh scripts/slvt_share.tcl $(ECO2_RESULTS)/6_final.def | tail -n 1
	python3 scripts/power_sources.py --check $(ECO2_SIGNOFF_CONFIG) | tail -n 1
	if CHECK_DEF=$(ECO2_RESULTS)/6_final.def CHECK_CONFIG=flow/config.mk CHECK_CHAINS=$(ECO2_RESULTS)/scan_chains.tsv \
		$(FLOW_CHECK_COMMAND) > $(ECO2_CHECKS_DIR)/floorplan.txt 2>&1; then status=0; else status=1; fi
	grep -v '^\[INFO' $(ECO2_CHECKS_DIR)/floorplan.txt
	exit $$status

# the switch's write clock low phase after a handover, timed on the layout
eco2-switch-phase: $(ECO2_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory switch-phase SWITCH_PHASE_RESULTS=$(ECO2_RESULTS) SWITCH_PHASE_SDC=sdc/flow.sdc \
		CHECKS_DIR=$(ECO2_CHECKS_DIR)

eco2-own-checks:
	@failed=0
	for check in $(ECO2_OWN_CHECKS); do
		$(MAKE) --no-print-directory $$check || failed=1
	done
	[ $$failed -eq 0 ]

# worst setup (SS) and hold (FF) path through each signal net whose extracted capacitance the straps
# changed, in release 1.1 and in release 1.2, from the flow's own timing of the routed databases
ECO2_NETS := $(ECO2_WORK)/changed_nets.txt

$(ECO2_NETS): $(ECO2_RESULTS)/6_final.gds scripts/spef_changes.py
	@python3 scripts/spef_changes.py $(ECO_RESULTS)/6_final.spef $(ECO2_RESULTS)/6_final.spef > $@

eco2-net-paths: $(ECO2_NETS)
	@for run in $(ECO_RUN) $(ECO2_RUN); do
		ECO2_NETS=$(abspath $(ECO2_NETS)) ECO2_NET_PATHS=$(abspath $(ECO2_WORK))/net_paths_$$run.txt \
			$(FLOW_ORFS) FLOW_VARIANT=$$run run RUN_SCRIPT=$(CURDIR)/flow/eco2_net_paths.tcl \
			RUN_LOG_NAME_STEM=eco2_net_paths > $(ECO2_WORK)/net_paths_$$run.log 2>&1 \
			|| { tail -n 20 $(ECO2_WORK)/net_paths_$$run.log; exit 1; }
	done
	python3 scripts/spef_changes.py --table $(ECO_RESULTS)/6_final.spef $(ECO2_RESULTS)/6_final.spef \
		$(ECO2_WORK)/net_paths_$(ECO_RUN).txt $(ECO2_WORK)/net_paths_$(ECO2_RUN).txt

# picture of the macro's surroundings with the new straps
eco2-picture: $(ECO2_RESULTS)/6_final.gds
	@QT_QPA_PLATFORM=offscreen $(FLOW_ORFS) FLOW_VARIANT=$(ECO2_RUN) run \
		OPENROAD_EXE=$(FLOW_VIEWER) RUN_SCRIPT=$(CURDIR)/flow/eco2_picture.tcl RUN_LOG_NAME_STEM=eco2_picture
