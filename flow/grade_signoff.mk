# sign-off inputs of the 1.3 GHz grade (release 2.1), on the layout of run $(GRADE_RUN)
GRADE_SIGNOFF_CONFIG := signoff/$(TOP)_1300.toml
GRADE_RESULTS         = $(FLOW_WORK)/results/asap7/steatite_pcl/$(GRADE_RUN)
GRADE_VIEWS_DIR      := $(BUILD)/views_grade
GRADE_CHECKS_DIR     := $(BUILD)/checks_grade

.PHONY: grade-design grade-views grade-views-check-bad grade-reset-x-check grade-scan-check grade-clock-skew \
	grade-check grade-switch-check grade-switch-phase grade-switch-phase-bad grade-own-checks

# design description: the grade's sources, with core_clk and the flow's settings of the grade
GRADE_DESIGN := $(GRADE_DIR)/design.json

$(GRADE_DESIGN): $(GRADE_SRC)/design.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $(GRADE_SRC_DESIGN) > $@

grade-design: $(GRADE_DESIGN)

# views of release 2.1, timed under the grade's constraints
grade-views: grade-final
	@$(MAKE) --no-print-directory views FLOW_RUN=$(GRADE_RUN) VIEWS_DIR=$(GRADE_VIEWS_DIR) VIEWS_GRADE=1300

grade-views-check-bad: grade-views
	@$(MAKE) --no-print-directory views-check-bad FLOW_RUN=$(GRADE_RUN) VIEWS_DIR=$(GRADE_VIEWS_DIR) VIEWS_GRADE=1300

# own checks
# The reset check reads the grade's sources and synthesis. The rest run on the routed layout.
GRADE_OWN_CHECKS := grade-reset-x-check grade-scan-check grade-clock-skew grade-check grade-views-check-bad \
	grade-switch-check grade-switch-check-bad grade-switch-phase grade-switch-phase-bad eco-model

grade-reset-x-check: $(GRADE_SYNTH_NETLIST)
	@$(MAKE) --no-print-directory reset-x-check RTL='$(GRADE_RTL)' RESET_X_NETLIST=$(GRADE_SYNTH_NETLIST) \
		RESET_X_BAD_SOURCE=$(GRADE_SRC)/rtl/steatite_ring_node.sv CHECKS_DIR=$(GRADE_CHECKS_DIR)

# Each check on the routed layout brings the grade's flow up to date first (a no-op when it is), so that the
# chain record, which the placement stage writes, and the routed netlist come from one run of the flow.
grade-scan-check: grade-final
	@$(MAKE) --no-print-directory scan-check SCAN_STAGE=final SCAN_NETLIST=$(GRADE_RESULTS)/6_final.v \
		SCAN_RECORD=$(GRADE_RESULTS)/scan_chains.tsv CHECKS_DIR=$(GRADE_CHECKS_DIR)

grade-clock-skew: grade-final
	@mkdir -p $(GRADE_CHECKS_DIR)
	CLOCK_SKEW_DEF=$(GRADE_RESULTS)/6_final.def CLOCK_SKEW_SDC=$(abspath sdc/func_1300.sdc) $(CLOCK_SKEW) | tee $(GRADE_CHECKS_DIR)/clock_skew.txt

# every part runs, and the target fails at the end if one of them failed
GRADE_CHECK_CONFIG := flow/config.mk flow/config_1300.mk

grade-check: grade-final
	@mkdir -p $(GRADE_CHECKS_DIR)
	failed=0
	tclsh scripts/slvt_share.tcl $(GRADE_RESULTS)/6_final.def | tail -n 1 || failed=1
	python3 scripts/power_sources.py --check $(GRADE_SIGNOFF_CONFIG) | tail -n 1 || failed=1
	if ! CHECK_DEF=$(GRADE_RESULTS)/6_final.def CHECK_CONFIG='$(GRADE_CHECK_CONFIG)' CHECK_CHAINS=$(GRADE_RESULTS)/scan_chains.tsv \
		$(FLOW_CHECK_COMMAND) > $(GRADE_CHECKS_DIR)/floorplan.txt 2>&1; then failed=1; fi
	grep -v '^\[INFO' $(GRADE_CHECKS_DIR)/floorplan.txt
	[ $$failed -eq 0 ]

# The testbench's periods are whole picoseconds, so the grade's 769.2 ps is taken down to 769 ps. The grade's
# switch registers ring_selected once more on ring_clk ahead of the core-side synchronizer.
grade-switch-check: $(GRADE_SRC)/design.json
	@$(MAKE) --no-print-directory switch-check SWITCH_RTL='$(GRADE_SRC)/rtl/steatite_sync.sv $(GRADE_SRC)/rtl/steatite_clock_gate.sv' \
		SWITCH_SOURCE=$(GRADE_SRC)/rtl/steatite_clock_switch.sv SWITCH_RING_REGISTERS=1 SWITCH_PLUSARGS=+core_period_ps=769 \
		CHECKS_DIR=$(GRADE_CHECKS_DIR)

# Release 1.1's switch at the grade's period must fail on the write clock's low phase alone: with ideal clocks it
# is 3 x 769 - 2000 = 307 ps after a handover to core_clk, against half a core_clk period.
.PHONY: grade-switch-check-bad

grade-switch-check-bad: $(ECO_SRC)/design.json
	@$(MAKE) --no-print-directory switch-check-bad SWITCH_RTL='$(ECO_SRC)/rtl/steatite_sync.sv $(ECO_SRC)/rtl/steatite_clock_gate.sv' \
		SWITCH_BAD_SOURCE=$(ECO_SRC)/rtl/steatite_clock_switch.sv SWITCH_BAD_NAME=release_1_1 \
		SWITCH_BAD_RULE='write clock pulse widths' SWITCH_BAD_ALONE=1 SWITCH_RING_REGISTERS=0 \
		SWITCH_PLUSARGS=+core_period_ps=769 CHECKS_DIR=$(GRADE_CHECKS_DIR)

# The same switch timed on the grade's layout at SS, TT and FF. The check finds by query the ring_clk register
# that the grade adds ahead of the core-side first stage, which gives the low phase one ring_clk period more.
grade-switch-phase: grade-final
	@$(MAKE) --no-print-directory switch-phase SWITCH_PHASE_RESULTS=$(GRADE_RESULTS) SWITCH_PHASE_SDC=sdc/flow_1300.sdc \
		CHECKS_DIR=$(GRADE_CHECKS_DIR)

# release 1.2's layout, which has no register there, read under the grade's constraints
grade-switch-phase-bad: $(ECO2_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory switch-phase-bad SWITCH_PHASE_RESULTS=$(ECO2_RESULTS) SWITCH_PHASE_SDC=sdc/flow_1300.sdc \
		CHECKS_DIR=$(GRADE_CHECKS_DIR)

grade-own-checks:
	@failed=0
	for check in $(GRADE_OWN_CHECKS); do
		$(MAKE) --no-print-directory $$check || failed=1
	done
	[ $$failed -eq 0 ]

# Worst setup path into each SRAM macro's address, enable and write data pins of the grade's layout at SS,
# under the flow's constraints, with the views' flat setup and with it derated as the flow plans it. Both
# are estimates, for the run record; sign-off judges the flat setup.
.PHONY: grade-sram-setup

grade-sram-setup: grade-final
	@mkdir -p $(GRADE_CHECKS_DIR)
	FLOW_HOME=$(FLOW_HOME) SRAM_SETUP_DEF=$(GRADE_RESULTS)/6_final.def SRAM_SETUP_SPEF=$(GRADE_RESULTS)/6_final.spef \
		SRAM_SETUP_SDC=$(abspath sdc/flow_1300.sdc) SRAM_SETUP_CORNER=SS \
		$(FLOW_OPENROAD) -threads 2 -exit -no_splash scripts/sram_setup.tcl > $(GRADE_CHECKS_DIR)/sram_setup_SS.log 2>&1 \
		|| { tail -n 5 $(GRADE_CHECKS_DIR)/sram_setup_SS.log; exit 1; }
	grep '^sram setup' $(GRADE_CHECKS_DIR)/sram_setup_SS.log
