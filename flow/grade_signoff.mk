# sign-off inputs of the 1.3 GHz grade (release 2.0), on the layout of run $(GRADE_RUN)
GRADE_SIGNOFF_CONFIG := signoff/$(TOP)_1300.toml
GRADE_RESULTS         = $(FLOW_WORK)/results/asap7/steatite_pcl/$(GRADE_RUN)
GRADE_VIEWS_DIR      := $(BUILD)/views_grade
GRADE_CHECKS_DIR     := $(BUILD)/checks_grade

.PHONY: grade-design grade-views grade-views-check-bad grade-reset-x-check grade-scan-check grade-clock-skew \
	grade-check grade-switch-check grade-switch-phase grade-switch-phase-bad grade-own-checks

# design description: release 1.1's, with core_clk and the flow's settings of the grade
GRADE_DESIGN := $(GRADE_DIR)/design.json

$(GRADE_DESIGN): $(ECO_SRC)/design.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $(ECO_DIR)/design.json > $@

grade-design: $(GRADE_DESIGN)

# views of release 2.0, timed under the grade's constraints
grade-views:
	@$(MAKE) --no-print-directory views FLOW_RUN=$(GRADE_RUN) VIEWS_DIR=$(GRADE_VIEWS_DIR) VIEWS_GRADE=1300

grade-views-check-bad: grade-views
	@$(MAKE) --no-print-directory views-check-bad FLOW_RUN=$(GRADE_RUN) VIEWS_DIR=$(GRADE_VIEWS_DIR) VIEWS_GRADE=1300

# own checks
# The reset check reads release 1.1's sources and the grade's synthesis. The rest run on the routed layout.
GRADE_OWN_CHECKS := grade-reset-x-check grade-scan-check grade-clock-skew grade-check grade-views-check-bad \
	grade-switch-check grade-switch-phase grade-switch-phase-bad eco-model

grade-reset-x-check: $(GRADE_SYNTH_NETLIST)
	@$(MAKE) --no-print-directory reset-x-check RTL='$(ECO_RTL)' RESET_X_NETLIST=$(GRADE_SYNTH_NETLIST) \
		RESET_X_BAD_SOURCE=$(ECO_SRC)/rtl/steatite_ring_node.sv CHECKS_DIR=$(GRADE_CHECKS_DIR)

grade-scan-check:
	@$(MAKE) --no-print-directory scan-check SCAN_STAGE=final SCAN_NETLIST=$(GRADE_RESULTS)/6_final.v \
		SCAN_RECORD=$(GRADE_RESULTS)/scan_chains.tsv CHECKS_DIR=$(GRADE_CHECKS_DIR)

grade-clock-skew: $(GRADE_RESULTS)/6_final.def
	@mkdir -p $(GRADE_CHECKS_DIR)
	CLOCK_SKEW_DEF=$< CLOCK_SKEW_SDC=$(abspath sdc/func_1300.sdc) $(CLOCK_SKEW) | tee $(GRADE_CHECKS_DIR)/clock_skew.txt

# every part runs, and the target fails at the end if one of them failed
GRADE_CHECK_CONFIG := flow/config.mk flow/config_1300.mk

grade-check: $(GRADE_RESULTS)/6_final.def
	@mkdir -p $(GRADE_CHECKS_DIR)
	failed=0
	tclsh scripts/slvt_share.tcl $< | tail -n 1 || failed=1
	python3 scripts/power_sources.py --check $(GRADE_SIGNOFF_CONFIG) | tail -n 1 || failed=1
	if ! CHECK_DEF=$< CHECK_CONFIG='$(GRADE_CHECK_CONFIG)' CHECK_CHAINS=$(GRADE_RESULTS)/scan_chains.tsv \
		$(FLOW_CHECK_COMMAND) > $(GRADE_CHECKS_DIR)/floorplan.txt 2>&1; then failed=1; fi
	grep -v '^\[INFO' $(GRADE_CHECKS_DIR)/floorplan.txt
	[ $$failed -eq 0 ]

# The testbench's periods are whole picoseconds, so the grade's 769.2 ps is taken down to 769 ps.
grade-switch-check:
	@$(MAKE) --no-print-directory switch-check SWITCH_PLUSARGS=+core_period_ps=769 CHECKS_DIR=$(GRADE_CHECKS_DIR)

# The same switch timed on the grade's layout at SS, TT and FF: the grade's constraints hold a minimum delay
# on the switch's crossing, so that the write clock's low phase after a handover is half a core_clk period.
grade-switch-phase: $(GRADE_RESULTS)/6_final.def
	@$(MAKE) --no-print-directory switch-phase SWITCH_PHASE_RESULTS=$(GRADE_RESULTS) SWITCH_PHASE_SDC=sdc/flow_1300.sdc \
		CHECKS_DIR=$(GRADE_CHECKS_DIR)

# release 1.2's layout, which has no such delay, read under the grade's constraints
grade-switch-phase-bad: $(ECO2_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory switch-phase-bad SWITCH_PHASE_RESULTS=$(ECO2_RESULTS) SWITCH_PHASE_SDC=sdc/flow_1300.sdc \
		CHECKS_DIR=$(GRADE_CHECKS_DIR)

grade-own-checks:
	@failed=0
	for check in $(GRADE_OWN_CHECKS); do
		$(MAKE) --no-print-directory $$check || failed=1
	done
	[ $$failed -eq 0 ]
