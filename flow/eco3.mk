# ECO 3 on the routed databases of both designs that ship: a BIST refusal outlives a ring reset
# (eco/eco3/*.patch). Release 1.3 is ECO 3 on release 1.2's layout ($(ECO2_RUN)) and release 2.2 is ECO 3 on
# the grade's ($(GRADE_RUN)). Each runs ECO 1's stages in a make of its own, with ECO 3's start, sources and
# run name, so that their stamps and work folders stay apart from ECO 1's.
ECO3_PATCHES := $(sort $(wildcard eco/eco3/*.patch))

ECO3_RUN     := $(ECO_BASE_RUN)_eco3
ECO3_DIR     := $(BUILD)/eco3
ECO3_RESULTS := $(FLOW_WORK)/results/asap7/steatite_pcl/$(ECO3_RUN)

ECO3_MAKE = $(MAKE) --no-print-directory ECO_DIR=$(ECO3_DIR) ECO_PATCHES='$(ECO_PATCHES) $(ECO3_PATCHES)' \
	ECO_BASE_RUN=$(ECO2_RUN) ECO_RUN=$(ECO3_RUN) ECO_PREFIX=eco3_

# the grade's sources and synthesis settings, and its flow settings for the final steps
GRADE_ECO3_RUN     := $(GRADE_RUN)_eco3
GRADE_ECO3_DIR     := $(BUILD)/grade_eco3
GRADE_ECO3_RESULTS := $(FLOW_WORK)/results/asap7/steatite_pcl/$(GRADE_ECO3_RUN)

GRADE_ECO3_MAKE = $(MAKE) --no-print-directory ECO_DIR=$(GRADE_ECO3_DIR) \
	ECO_PATCHES='$(ECO_PATCHES) $(GRADE_PATCHES) $(ECO3_PATCHES)' ECO_BASE_RUN=$(GRADE_RUN) ECO_RUN=$(GRADE_ECO3_RUN) ECO_PREFIX=eco3_ \
	SYNTH_SDC=sdc/flow_1300.sdc FLOW_RUN=$(GRADE_RUN) FLOW_CONFIG=flow/config_1300.mk \
	FLOW_CONFIG_INPUTS='flow/config.mk flow/config_1300.mk' FLOW_NETLIST=$(GRADE_SYNTH_NETLIST) FLOW_SDC=$(GRADE_SYNTH_SDC)

.PHONY: eco3-src eco3-synth eco3 grade-eco3-src grade-eco3-synth grade-eco3

eco3-src:
	@$(ECO3_MAKE) eco-src

eco3-synth:
	@$(ECO3_MAKE) eco-synth

eco3: $(ECO2_RESULTS)/6_final.gds
	@$(ECO3_MAKE) eco

grade-eco3-src: $(GRADE_SRC)/design.json
	@$(GRADE_ECO3_MAKE) eco-src

grade-eco3-synth:
	@$(GRADE_ECO3_MAKE) eco-synth

grade-eco3: grade-final
	@$(GRADE_ECO3_MAKE) eco

# sign-off inputs
ECO3_SIGNOFF_CONFIG       := signoff/$(TOP)_eco3.toml
GRADE_ECO3_SIGNOFF_CONFIG := signoff/$(TOP)_1300_eco3.toml
GRADE_ECO3_DESIGN         := $(GRADE_ECO3_DIR)/design_1300.json

.PHONY: eco3-design grade-eco3-design

eco3-design:
	@$(ECO3_MAKE) eco-src

# the grade's sources with ECO 3, with core_clk and the flow's settings of the grade
grade-eco3-design: grade-eco3-src
	@python3 scripts/grade_design.py $(GRADE_ECO3_DIR)/design.json > $(GRADE_ECO3_DESIGN).new
	if cmp -s $(GRADE_ECO3_DESIGN).new $(GRADE_ECO3_DESIGN); then rm $(GRADE_ECO3_DESIGN).new; else mv $(GRADE_ECO3_DESIGN).new $(GRADE_ECO3_DESIGN); fi

# the bench, coverage and mutants on release 1.3's sources
.PHONY: eco3-bench

eco3-bench: eco3-design
	@signoff run $(ECO3_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only $(SIGNOFF_FUNCTION_CHECKS) --out $(BUILD)/signoff/eco3_function

# views of release 1.3 and release 2.2, from the ECO's routed databases
ECO3_VIEWS_DIR       := $(BUILD)/views_eco3
GRADE_ECO3_VIEWS_DIR := $(BUILD)/views_grade_eco3

.PHONY: eco3-views eco3-views-check-bad grade-eco3-views grade-eco3-views-check-bad

eco3-views: eco3
	@$(MAKE) --no-print-directory views FLOW_RUN=$(ECO3_RUN) VIEWS_DIR=$(ECO3_VIEWS_DIR)

eco3-views-check-bad: eco3-views
	@$(MAKE) --no-print-directory views-check-bad FLOW_RUN=$(ECO3_RUN) VIEWS_DIR=$(ECO3_VIEWS_DIR)

grade-eco3-views: grade-eco3
	@$(MAKE) --no-print-directory views FLOW_RUN=$(GRADE_ECO3_RUN) VIEWS_DIR=$(GRADE_ECO3_VIEWS_DIR) VIEWS_GRADE=1300

grade-eco3-views-check-bad: grade-eco3-views
	@$(MAKE) --no-print-directory views-check-bad FLOW_RUN=$(GRADE_ECO3_RUN) VIEWS_DIR=$(GRADE_ECO3_VIEWS_DIR) VIEWS_GRADE=1300

# own checks of release 1.3: ECO 1's checks on ECO 3's sources and layout, and release 1.2's switch checks
ECO3_CHECKS_DIR := $(BUILD)/checks_eco3
ECO3_CHECK_SETTINGS = ECO_CHECKS_DIR=$(ECO3_CHECKS_DIR) ECO_SIGNOFF_CONFIG=$(ECO3_SIGNOFF_CONFIG)
ECO3_OWN_CHECKS := eco3-reset-x-check eco3-scan-check eco3-clock-skew eco3-check eco3-views-check-bad switch-check \
	eco3-switch-phase eco-model

.PHONY: eco3-reset-x-check eco3-scan-check eco3-clock-skew eco3-check eco3-switch-phase eco3-own-checks

eco3-reset-x-check:
	@$(ECO3_MAKE) $(ECO3_CHECK_SETTINGS) eco-reset-x-check

eco3-scan-check eco3-clock-skew eco3-check: eco3
	@$(ECO3_MAKE) $(ECO3_CHECK_SETTINGS) $(patsubst eco3-%,eco-%,$@)

eco3-switch-phase: eco3
	@$(MAKE) --no-print-directory switch-phase SWITCH_PHASE_RESULTS=$(ECO3_RESULTS) SWITCH_PHASE_SDC=sdc/flow.sdc \
		CHECKS_DIR=$(ECO3_CHECKS_DIR)

eco3-own-checks:
	@failed=0
	for check in $(ECO3_OWN_CHECKS); do
		$(MAKE) --no-print-directory $$check || failed=1
	done
	[ $$failed -eq 0 ]

# own checks of release 2.2: the grade's checks on ECO 3's sources and layout
GRADE_ECO3_CHECKS_DIR := $(BUILD)/checks_grade_eco3
GRADE_ECO3_OWN_CHECKS := grade-eco3-reset-x-check grade-eco3-scan-check grade-eco3-clock-skew grade-eco3-check \
	grade-eco3-views-check-bad grade-switch-check grade-switch-check-bad grade-eco3-switch-phase grade-switch-phase-bad \
	eco-model

.PHONY: grade-eco3-reset-x-check grade-eco3-scan-check grade-eco3-clock-skew grade-eco3-check grade-eco3-switch-phase \
	grade-eco3-own-checks

grade-eco3-reset-x-check:
	@$(GRADE_ECO3_MAKE) ECO_CHECKS_DIR=$(GRADE_ECO3_CHECKS_DIR) eco-reset-x-check

grade-eco3-scan-check: grade-eco3
	@$(MAKE) --no-print-directory scan-check SCAN_STAGE=final SCAN_NETLIST=$(GRADE_ECO3_RESULTS)/6_final.v \
		SCAN_RECORD=$(GRADE_ECO3_RESULTS)/scan_chains.tsv CHECKS_DIR=$(GRADE_ECO3_CHECKS_DIR)

grade-eco3-clock-skew: grade-eco3
	@mkdir -p $(GRADE_ECO3_CHECKS_DIR)
	CLOCK_SKEW_DEF=$(GRADE_ECO3_RESULTS)/6_final.def CLOCK_SKEW_SDC=$(abspath sdc/func_1300.sdc) $(CLOCK_SKEW) \
		| tee $(GRADE_ECO3_CHECKS_DIR)/clock_skew.txt

grade-eco3-check: grade-eco3
	@mkdir -p $(GRADE_ECO3_CHECKS_DIR)
	failed=0
	tclsh scripts/slvt_share.tcl $(GRADE_ECO3_RESULTS)/6_final.def | tail -n 1 || failed=1
	python3 scripts/power_sources.py --check $(GRADE_ECO3_SIGNOFF_CONFIG) | tail -n 1 || failed=1
	if ! CHECK_DEF=$(GRADE_ECO3_RESULTS)/6_final.def CHECK_CONFIG='$(GRADE_CHECK_CONFIG)' \
		CHECK_CHAINS=$(GRADE_ECO3_RESULTS)/scan_chains.tsv $(FLOW_CHECK_COMMAND) > $(GRADE_ECO3_CHECKS_DIR)/floorplan.txt 2>&1; then
		failed=1
	fi
	grep -v '^\[INFO' $(GRADE_ECO3_CHECKS_DIR)/floorplan.txt
	[ $$failed -eq 0 ]

grade-eco3-switch-phase: grade-eco3
	@$(MAKE) --no-print-directory switch-phase SWITCH_PHASE_RESULTS=$(GRADE_ECO3_RESULTS) SWITCH_PHASE_SDC=sdc/flow_1300.sdc \
		CHECKS_DIR=$(GRADE_ECO3_CHECKS_DIR)

grade-eco3-own-checks:
	@failed=0
	for check in $(GRADE_ECO3_OWN_CHECKS); do
		$(MAKE) --no-print-directory $$check || failed=1
	done
	[ $$failed -eq 0 ]
