SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# the layout flow runs OpenROAD's scripts on the router
FLOW_OPENROAD ?= $(shell command -v $(PNR_TOOL))

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version

# synthesis
SYNTH_THREADS ?= 4
SYNTH_LEAK_PRICE ?= 0.04
# Flops come from the first Vt (LVT), and DFFHQx4 and DFFLQx4 are barred because they have no scan twin.
# The kit cells that the wrappers instantiate stay as written whatever this list says.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* \
	DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

define SYNTHESIZE
	SYNTH_OUT='$(SYNTH_DIR)' SYNTH_TOP='$(TOP)' SYNTH_RTL='$(RTL)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' \
	SYNTH_SDC='$(SYNTH_SDC)' SYNTH_SDC_DIR='$(SIGNOFF_HOME)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS='$(SYNTH_THREADS)' \
	SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' TERNARY_ENTRIES='$(TERNARY_ENTRIES)' \
	$(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
endef

# equivalence of a netlist against the RTL
EQUIV_BUDGET_S ?= 900
EQUIV_THREADS ?= $(SYNTH_THREADS)

define EQUIVALENCE
	TOP='$(TOP)' RTL='$(RTL)' LIBS='$(SYNTH_LIBS) $(MACRO_LIBS)' \
	TERNARY_ENTRIES='$(TERNARY_ENTRIES)' CLOCKS='$(EQUIV_CLOCKS)' CONSTANTS='$(EQUIV_CONSTANTS)' \
	SCAN_OUTPUTS='$(SCAN_OUTPUTS)' HINTS='$(SYNTH_DIR)/stages' \
	BUDGET_S='$(EQUIV_BUDGET_S)' THREADS='$(EQUIV_THREADS)' \
	bash tools/equiv.sh $(1) $(2)
endef

# simulation of RTL or a netlist from unknown state: $(call SIMULATE,top,files,log)
SIM_THREADS ?= 4
SIMULATE = $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $(1) -nospecify $(2) > $(3) 2>&1

# equivalence of two netlists, registers paired by name: $(call NETLIST_EQUIVALENCE,golden,candidate,work folder)
define NETLIST_EQUIVALENCE
	TOP='$(TOP)' LIBS='$(SYNTH_LIBS) $(MACRO_LIBS)' CLOCKS='$(EQUIV_CLOCKS)' CONSTANTS='$(EQUIV_CONSTANTS)' \
	BUDGET_S='$(EQUIV_BUDGET_S)' THREADS='$(EQUIV_THREADS)' \
	bash tools/equiv_netlists.sh $(1) $(2) $(3)
endef
