# The 1.3 GHz speed grade: release 1.1's RTL, which is the frozen RTL with ECO 1's patch in the copy under
# build/eco/src, with the grade's one RTL patch (grade/*.patch: the write clock switch) applied to a copy of
# that copy under build/grade/src, synthesized at the grade's period and laid out as its own flow run on
# release 1.0's outline, pins and bumps. Each grade target runs make again with the grade's settings, so that
# the flow's stage keys hash the grade's netlist once it is written.
GRADE_DIR        := $(BUILD)/grade
GRADE_SRC        := $(GRADE_DIR)/src
GRADE_PATCHES    := $(sort $(wildcard grade/*.patch))
# the grade's sources named from the project's root, as in release 1.1's $(ECO_DIR)/design.json
GRADE_SRC_DESIGN := $(GRADE_DIR)/src.json

$(GRADE_DIR)/src.sha256: $(ECO_SRC)/design.json FORCE
	@$(call STAMP,$(ECO_DIR)/src.sha256 $(GRADE_PATCHES) scripts/eco_design.py,)

$(GRADE_SRC)/design.json: $(GRADE_DIR)/src.sha256
	@rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do
		patch -s -p1 -d $(GRADE_SRC) < $$patch
	done
	python3 scripts/eco_design.py $(GRADE_SRC)/design.json $(GRADE_SRC) > $(GRADE_SRC_DESIGN)
	touch $@

GRADE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_SRC_DESIGN)"))["files"]))' 2> /dev/null)

.PHONY: grade-src

grade-src: $(GRADE_SRC)/design.json

# the released layout of the grade
GRADE_RUN        ?= g8
GRADE_SDC_FILES  := $(wildcard sdc/*_1300.sdc)
GRADE_SYNTH_DIR  := $(GRADE_DIR)/synth
GRADE_SYNTH_NETLIST := $(GRADE_SYNTH_DIR)/$(TOP).v
GRADE_SYNTH_SDC     := $(GRADE_SYNTH_DIR)/$(TOP).sdc

$(GRADE_SYNTH_DIR)/inputs.sha256: $(GRADE_SRC)/design.json FORCE
	@$(call STAMP,$(GRADE_SRC_DESIGN) $(GRADE_RTL) $(SDC_FILES) $(GRADE_SDC_FILES) tools/synth.tcl tools/tools.mk,\
		TERNARY_ENTRIES=$(TERNARY_ENTRIES) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE))

$(GRADE_SYNTH_NETLIST): SYNTH_DIR = $(GRADE_SYNTH_DIR)
$(GRADE_SYNTH_NETLIST): RTL = $(GRADE_RTL)
$(GRADE_SYNTH_NETLIST): SYNTH_SDC = sdc/flow_1300.sdc
$(GRADE_SYNTH_NETLIST): $(GRADE_SYNTH_DIR)/inputs.sha256 $(SYNTH_LIBS)
	@$(SYNTHESIZE)
	tclsh scripts/slvt_share.tcl $@ | tee $(GRADE_SYNTH_DIR)/vt_share.txt

$(GRADE_SYNTH_SDC): $(GRADE_SYNTH_NETLIST) $(SDC_FILES) $(GRADE_SDC_FILES)
	@{ echo "# sdc $$(cat $(SDC_FILES) $(GRADE_SDC_FILES) | sha256sum | cut -c1-16)"; echo 'source $(abspath sdc/flow_1300.sdc)'; } > $@

.PHONY: grade-synth grade-floorplan grade-place grade-cts grade-grt grade-route grade-final grade-place-picture \
	grade-route-picture grade-flow-check

grade-synth: $(GRADE_SYNTH_NETLIST) $(GRADE_SYNTH_SDC)

# the layout flow with the grade's netlist, constraints and settings
GRADE_FLOW = $(MAKE) --no-print-directory FLOW_RUN=$(GRADE_RUN) FLOW_CONFIG=flow/config_1300.mk \
	FLOW_CONFIG_INPUTS='flow/config.mk flow/config_1300.mk' FLOW_FLOORPLAN_EXTRA=flow/eco2_straps.tcl FLOW_ROUTE_EXTRA=flow/key_pads.tcl \
	FLOW_NETLIST=$(GRADE_SYNTH_NETLIST) FLOW_SDC=$(GRADE_SYNTH_SDC)

grade-floorplan grade-place grade-cts grade-grt grade-route grade-final grade-place-picture grade-route-picture grade-flow-check: grade-synth
	@$(GRADE_FLOW) $(patsubst grade-%,%,$@)

# equivalence of the grade's placed netlist and the grade's RTL, with the grade's synthesis as hints
.PHONY: grade-equiv grade-early

grade-equiv: grade-place
	@$(GRADE_FLOW) equiv RTL='$(GRADE_RTL)' EQUIV_DIR=$(GRADE_DIR)/equiv SYNTH_DIR=$(GRADE_SYNTH_DIR)

# the sign-off command's early checks on the placed design
grade-early: grade-place
	@$(MAKE) --no-print-directory grade-design
	signoff run signoff/$(TOP)_1300.toml -D run=$(GRADE_RUN) -j $(SIGNOFF_CORES) \
		--early $(FLOW_WORK)/results/asap7/steatite_pcl/$(GRADE_RUN)/3_place.def
