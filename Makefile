TOP := steatite_pcl
TERNARY_ENTRIES ?= 24

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.ONESHELL:

BUILD := build
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SIGNOFF_CONFIG := signoff/$(TOP).toml

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS := fakeram_256x64 fakeram7_256x256 fakeregfile_128x64

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include eco/eco.mk
include flow/eco.mk
include flow/eco2.mk
include flow/grade.mk
include flow/grade_signoff.mk
include flow/eco3.mk
-include model/murphi/model.mk
include eco/model.mk

.PHONY: all synth equiv early check bench eco-bench eco2-design ci signoff signoff-rel21 signoff-rel11 signoff-commands slvt power-sources ir-maps ir-estimate ir-split selftest versions clean FORCE

all: synth

# slow-corner libraries, first Vt first
VTS := LVT RVT SLVT
LIB_DIR := $(BUILD)/synth/lib
LIB_GROUPS = AO_$(1)_SS_nldm_211120 INVBUF_$(1)_SS_nldm_220122 OA_$(1)_SS_nldm_211120 SIMPLE_$(1)_SS_nldm_211120
SYNTH_LIBS := $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(foreach group,$(call LIB_GROUPS,$(vt)),$(LIB_DIR)/asap7sc7p5t_$(group).lib))
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)

$(LIB_DIR)/%.lib:
	@mkdir -p $(@D)
	if [ -f $(KIT_LIB_DIR)/$*.lib.gz ]; then gunzip -c $(KIT_LIB_DIR)/$*.lib.gz > $@; else cp $(KIT_LIB_DIR)/$*.lib $@; fi

# A stamp is rewritten only when the hash of its inputs changes, so content decides what is rebuilt.
define STAMP
	mkdir -p $(@D)
	{ printf '%s\n' $(2); sha256sum $(1); } > $@.$$$$.new
	if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_OUTPUT_SDC := $(SYNTH_DIR)/$(TOP).sdc
SYNTH_SDC := sdc/flow.sdc
# the 1.3 GHz grade's constraints (*_1300.sdc) are inputs of the grade alone
SDC_FILES := $(filter-out %_1300.sdc,$(wildcard sdc/*.sdc sdc/*.tcl))

$(SYNTH_DIR)/inputs.sha256: FORCE
	@$(call STAMP,design.json $(RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk,\
		TERNARY_ENTRIES=$(TERNARY_ENTRIES) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256 $(SYNTH_LIBS)
	@$(SYNTHESIZE)
	tclsh scripts/slvt_share.tcl $@ | tee $(SYNTH_DIR)/vt_share.txt

# The flow reads the committed constraints in place, so that they find their neighbours. The hash line
# makes the flow's stage keys follow the constraints' content.
$(SYNTH_OUTPUT_SDC): $(SYNTH_NETLIST) $(SDC_FILES)
	@{ echo "# sdc $$(cat $(SDC_FILES) | sha256sum | cut -c1-16)"; echo 'source $(abspath $(SYNTH_SDC))'; } > $@

synth: $(SYNTH_NETLIST) $(SYNTH_OUTPUT_SDC)

# placed design, written by the flow
PLACED_NETLIST ?= $(FLOW_RESULTS)/3_place.v
PLACED_DEF ?= $(FLOW_RESULTS)/3_place.def

$(PLACED_NETLIST) $(PLACED_DEF): $(FLOW_PLACE_STAMP)

# equivalence of the placed netlist and the RTL
EQUIV_DIR := $(BUILD)/equiv
EQUIV_CLOCKS := core_clk ring_clk test_clk
EQUIV_CONSTANTS := test_mode=0 test_scan_en=0
SCAN_OUTPUTS := test_scan_out

$(EQUIV_DIR)/inputs.sha256: FORCE
	@$(call STAMP,$(PLACED_NETLIST) design.json $(RTL) tools/equiv.sh tools/tools.mk,TERNARY_ENTRIES=$(TERNARY_ENTRIES))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256 $(PLACED_NETLIST) $(SYNTH_LIBS)
	@rm -f $@
	$(call EQUIVALENCE,$(PLACED_NETLIST),$(EQUIV_DIR))
	touch $@

equiv: $(EQUIV_DIR)/passed

# sign-off
SIGNOFF_CORES ?= 4

# the faults check plants each [[fault]] of the configuration in a copy of the project and runs its test there
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants,faults

bench:
	@signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only $(SIGNOFF_FUNCTION_CHECKS) --out $(BUILD)/signoff/function

# the ECO's bench, coverage and mutants on the patched sources
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml

eco-bench: $(ECO_SRC)/design.json
	@signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only $(SIGNOFF_FUNCTION_CHECKS) --out $(BUILD)/signoff/eco_function

# release 1.2 has release 1.1's sources, so its configuration needs only its lock and design checks here
eco2-design: $(ECO_SRC)/design.json
	@signoff run signoff/$(TOP)_eco2.toml -j $(SIGNOFF_CORES) --only lock,design --out $(BUILD)/signoff/eco2_design

early: $(PLACED_DEF)
	@signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_DEF)

FLOW_FINAL_TARGET ?= final

# The views are built from the routed database, so that the sign-off runs hold the committed ones to them.
# Both IR cases run whole on the same database, then the project's own checks. Every step runs, and the
# target fails at the end if any of them failed.
SIGNOFF_OWN_CHECKS := reset-x-check scan-check clock-skew check switch-check views-check-bad model

# SIGNOFF_RUN_ARGS passes options such as -j 10 or --record to both runs
SIGNOFF_RUN_ARGS ?= -j $(SIGNOFF_CORES)

# The flow's stage keys hash the synthesized netlist when make reads the makefiles, so synthesis runs in
# a make of its own first; otherwise a clean checkout keys the layout to a missing netlist and the next
# make builds it again.
# every command that the sign-off target runs, checked before its first step
SIGNOFF_COMMANDS := signoff rumur cc patch python3 tclsh openroad $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL)

signoff-commands:
	@missing=0
	for command in $(SIGNOFF_COMMANDS); do
		if ! command -v $$command > /dev/null; then echo "make signoff needs $$command, which is not installed"; missing=1; fi
	done
	[ $$missing -eq 0 ]

# The two designs that ship: release 1.3, which is ECO 3 on ECO 2 on ECO 1 on the layout FLOW_RUN, and release
# 2.2, which is ECO 3 on the 1.3 GHz grade's layout GRADE_RUN. Every layout is built, each design is signed off
# in both IR cases, and the own checks run on both.
signoff: signoff-commands
	@$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory $(FLOW_FINAL_TARGET)
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco eco2 ECO_BASE_RUN=$(FLOW_RUN)
	$(MAKE) --no-print-directory eco3 eco3-views eco3-design ECO_BASE_RUN=$(FLOW_RUN)
	$(MAKE) --no-print-directory grade-final
	$(MAKE) --no-print-directory grade-eco3 grade-eco3-views grade-eco3-design
	failed=0
	signoff run $(ECO3_SIGNOFF_CONFIG) -D run=$(FLOW_RUN)_eco3 $(SIGNOFF_RUN_ARGS) || failed=1
	signoff run $(ECO3_SIGNOFF_CONFIG) -D run=$(FLOW_RUN)_eco3 -D ircase=shift -D workload=test=shift $(SIGNOFF_RUN_ARGS) || failed=1
	signoff run $(GRADE_ECO3_SIGNOFF_CONFIG) -D run=$(GRADE_RUN)_eco3 $(SIGNOFF_RUN_ARGS) || failed=1
	signoff run $(GRADE_ECO3_SIGNOFF_CONFIG) -D run=$(GRADE_RUN)_eco3 -D ircase=shift -D workload=test=shift $(SIGNOFF_RUN_ARGS) || failed=1
	$(MAKE) --no-print-directory eco3-own-checks ECO_BASE_RUN=$(FLOW_RUN) || failed=1
	$(MAKE) --no-print-directory grade-eco3-own-checks || failed=1
	[ $$failed -eq 0 ]

# Releases 1.2 and 2.1 as make signoff took them before ECO 3: ECO 2 on ECO 1 on FLOW_RUN, and the grade's
# layout GRADE_RUN, each in both IR cases, with the own checks on both.
ECO2_SIGNOFF_CONFIG := signoff/$(TOP)_eco2.toml

signoff-rel21: signoff-commands
	@$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory $(FLOW_FINAL_TARGET)
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco eco2 eco2-views ECO_BASE_RUN=$(FLOW_RUN)
	$(MAKE) --no-print-directory grade-final
	$(MAKE) --no-print-directory grade-views grade-design
	failed=0
	signoff run $(ECO2_SIGNOFF_CONFIG) -D run=$(FLOW_RUN)_eco2 $(SIGNOFF_RUN_ARGS) || failed=1
	signoff run $(ECO2_SIGNOFF_CONFIG) -D run=$(FLOW_RUN)_eco2 -D ircase=shift -D workload=test=shift $(SIGNOFF_RUN_ARGS) || failed=1
	signoff run $(GRADE_SIGNOFF_CONFIG) -D run=$(GRADE_RUN) $(SIGNOFF_RUN_ARGS) || failed=1
	signoff run $(GRADE_SIGNOFF_CONFIG) -D run=$(GRADE_RUN) -D ircase=shift -D workload=test=shift $(SIGNOFF_RUN_ARGS) || failed=1
	$(MAKE) --no-print-directory eco2-own-checks ECO_BASE_RUN=$(FLOW_RUN) || failed=1
	$(MAKE) --no-print-directory grade-own-checks || failed=1
	[ $$failed -eq 0 ]

# Releases 1.0 and 1.1 as make signoff took them before release 1.2: release 1.0's design and ECO 1 on it,
# each in both IR cases, with the own checks on both.
signoff-rel11: signoff-commands
	@$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory $(FLOW_FINAL_TARGET)
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco eco-views ECO_BASE_RUN=$(FLOW_RUN)
	failed=0
	signoff run $(SIGNOFF_CONFIG) -D run=$(FLOW_RUN) $(SIGNOFF_RUN_ARGS) || failed=1
	signoff run $(SIGNOFF_CONFIG) -D run=$(FLOW_RUN) -D ircase=shift -D workload=test=shift $(SIGNOFF_RUN_ARGS) || failed=1
	signoff run $(ECO_SIGNOFF_CONFIG) -D run=$(FLOW_RUN)_eco1 $(SIGNOFF_RUN_ARGS) || failed=1
	signoff run $(ECO_SIGNOFF_CONFIG) -D run=$(FLOW_RUN)_eco1 -D ircase=shift -D workload=test=shift $(SIGNOFF_RUN_ARGS) || failed=1
	for check in $(SIGNOFF_OWN_CHECKS); do
		$(MAKE) --no-print-directory $$check SCAN_STAGE=final || failed=1
	done
	$(MAKE) --no-print-directory eco-own-checks ECO_BASE_RUN=$(FLOW_RUN) || failed=1
	[ $$failed -eq 0 ]

# own checks
slvt: $(PLACED_DEF)
	@tclsh scripts/slvt_share.tcl $(PLACED_DEF)

FLOW_CHECK ?= flow-check

# IR drop maps of a sign-off run's IR case, drawn from its voltage tables
IR_CASE ?= func
IR_LIMIT_PCT = $(if $(filter shift,$(IR_CASE)),3.0,2.4)

IR_NAME ?= $(TOP)

ir-maps:
	@mkdir -p $(BUILD)/ir
	python3 scripts/ir_map.py $(BUILD)/signoff/$(IR_NAME)-$(IR_CASE)/ir/VDD.voltage.csv $(BUILD)/ir/$(IR_NAME)_$(IR_CASE)_VDD.png --limit-pct $(IR_LIMIT_PCT)
	python3 scripts/ir_map.py $(BUILD)/signoff/$(IR_NAME)-$(IR_CASE)/ir/VSS.voltage.csv $(BUILD)/ir/$(IR_NAME)_$(IR_CASE)_VSS.png --limit-pct $(IR_LIMIT_PCT) --ground

# The layout tool's static drop analysis on a sign-off run's database and instance power, with the
# specification's macro power on top, for a grid change (IR_EDIT, a script of straps) before the layout
# is rebuilt, or with layer resistances scaled (IR_SCALE, such as 'M8 0.5'). It gives estimates only;
# the figures that count are sign-off's.
IR_RUN_DIR ?= $(BUILD)/signoff/$(IR_NAME)-$(IR_CASE)
IR_MACRO_MW = $(if $(filter shift,$(IR_CASE)),fakeram7_256x256 0.5 fakeram_256x64 0.5 fakeregfile_128x64 0.5,\
	fakeram7_256x256 6.0 fakeram_256x64 2.5 fakeregfile_128x64 1.5)
IR_ESTIMATE_DIR ?= $(BUILD)/ir/estimate_$(IR_CASE)

ir-estimate:
	@mkdir -p $(IR_ESTIMATE_DIR)
	for net in VDD VSS; do
		ESTIMATE_DB=$(IR_RUN_DIR)/layout/final.odb ESTIMATE_POWER=$(IR_RUN_DIR)/power/instances.tsv \
		ESTIMATE_MACRO_MW='$(IR_MACRO_MW)' ESTIMATE_NET=$$net ESTIMATE_OUT=$(IR_ESTIMATE_DIR) \
		$(if $(IR_EDIT),ESTIMATE_EDIT=$(IR_EDIT)) $(if $(IR_SCALE),ESTIMATE_SCALE='$(IR_SCALE)') $(FLOW_VIEWER) -no_splash -no_init -exit scripts/ir_estimate.tcl \
			> $(IR_ESTIMATE_DIR)/$$net.log 2>&1 || { tail -n 5 $(IR_ESTIMATE_DIR)/$$net.log; exit 1; }
		grep -H '^u_cmd_fifo.u_ram.u_macro,' $(IR_ESTIMATE_DIR)/$$net.voltage.csv
		grep 'Worstcase IR drop' $(IR_ESTIMATE_DIR)/$$net.log
	done

# drop split at the command FIFO macro, from a sign-off run's IR tables and its routed DEF
IR_DEF ?= $(FLOW_WORK)/results/asap7/steatite_pcl/r22_eco1/6_final.def

ir-split:
	@python3 scripts/ir_split.py $(IR_RUN_DIR)/ir $(IR_DEF) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

# the sign-off configuration's bump feeds against the die size
power-sources:
	@python3 scripts/power_sources.py --check $(SIGNOFF_CONFIG)

check: slvt power-sources $(FLOW_CHECK)

include tests/checks.mk

# each own check must fail on a bad input
selftest:
	@if tclsh scripts/slvt_share.tcl tests/cases/slvt_heavy.v; then echo "selftest: slvt_share passed a netlist with too much SLVT"; exit 1; fi
	echo "selftest: slvt_share refused tests/cases/slvt_heavy.v, as it must"
	if python3 scripts/power_sources.py --check tests/cases/power_sources_moved.toml; then echo "selftest: power_sources passed a moved feed point"; exit 1; fi
	echo "selftest: power_sources refused tests/cases/power_sources_moved.toml, as it must"
	$(MAKE) --no-print-directory flow-check-bad
	$(MAKE) --no-print-directory switch-check-bad

# continuous integration
# The bench, the ring hop check, the self-tests and the switch checks, the benches of releases 1.1 and 1.3,
# release 1.0's flow (the start of releases 1.1 to 1.3) and the grade's flow on its patched RTL run side by side,
# each lane on about four cores, so CI takes the longest lane's time. Each step's output goes to its own log,
# printed in step order at the end.
CI_DIR := $(BUILD)/ci
CI_BENCH_LANE := bench ring-hop-check selftest switch-check grade-switch-check grade-switch-check-bad
CI_FLOW_LANE := synth place equiv early check
CI_ECO_LANE := eco-bench eco2-design eco3-bench
CI_GRADE_LANE := grade-synth grade-place grade-equiv grade-early grade-flow-check

ci:
	@rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	# the lanes share the unpacked libraries and release 1.1's and the grade's sources, so these are made first
	$(MAKE) --no-print-directory $(SYNTH_LIBS) eco-src grade-src > $(CI_DIR)/prepare.log 2>&1 || { cat $(CI_DIR)/prepare.log; exit 1; }
	lane() {
		for step in "$$@"; do
			start=$$SECONDS
			if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then result=passed; else result=failed; fi
			echo "$$result $$((SECONDS - start))" > $(CI_DIR)/$$step.result
			echo "== $$step $$result in $$((SECONDS - start)) s"
		done
	}
	lane $(CI_BENCH_LANE) &
	bench_lane=$$!
	lane $(CI_ECO_LANE) &
	eco_lane=$$!
	lane $(CI_GRADE_LANE) &
	grade_lane=$$!
	lane $(CI_FLOW_LANE)
	wait $$bench_lane || true
	wait $$eco_lane || true
	wait $$grade_lane || true

	passed=0
	failed=0
	for step in $(CI_BENCH_LANE) $(CI_ECO_LANE) $(CI_FLOW_LANE) $(CI_GRADE_LANE); do
		echo "== $$step"
		cat $(CI_DIR)/$$step.log 2> /dev/null || true
		result=failed
		if [ -f $(CI_DIR)/$$step.result ]; then
			read result seconds < $(CI_DIR)/$$step.result
		fi
		if [ "$$result" = passed ]; then
			passed=$$((passed + 1))
		else
			failed=$$((failed + 1))
			echo "== $$step failed"
		fi
	done
	echo "$$passed passed, $$failed failed"
	[ $$failed -eq 0 ]

versions:
	@$(TOOL_VERSIONS)

clean:
	@rm -rf $(SYNTH_DIR) $(EQUIV_DIR)
