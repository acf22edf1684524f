# The ECO's sources are the frozen ones with the patches applied, in order, to a copy in build/.
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := design.json rtl model tb tests macros

$(ECO_DIR)/src.sha256: FORCE
	@$(call STAMP,$(ECO_PATCHES) $(shell git ls-files $(ECO_COPIED) 2> /dev/null || find $(ECO_COPIED) -type f),)

# design.json of the copy names its files from the project's root, as the sign-off command reads it
$(ECO_SRC)/design.json: $(ECO_DIR)/src.sha256
	@rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do
		patch -s -p1 -d $(ECO_SRC) < $$patch
	done
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) > $(ECO_DIR)/design.json
	touch $@

ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))' 2> /dev/null)

.PHONY: eco-src eco-synth

eco-src: $(ECO_SRC)/design.json

# synthesis of the patched RTL, with the frozen design's script and settings
ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SRC)/design.json FORCE
	@$(call STAMP,$(ECO_DIR)/design.json $(ECO_RTL) $(SDC_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk,\
		TERNARY_ENTRIES=$(TERNARY_ENTRIES) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE))

$(ECO_SYNTH_NETLIST): SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_SYNTH_NETLIST): RTL = $(ECO_RTL)
$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256 $(SYNTH_LIBS)
	@$(SYNTHESIZE)
	tclsh scripts/slvt_share.tcl $@ | tee $(ECO_SYNTH_DIR)/vt_share.txt

eco-synth: $(ECO_SYNTH_NETLIST)
