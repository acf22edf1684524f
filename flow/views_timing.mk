VIEWS_DIR     ?= $(BUILD)/views
VIEWS_THREADS ?= 4

VIEWS_TIMING_WORK     = $(VIEWS_DIR)/timing
VIEWS_TIMING_DATABASE = $(FLOW_RESULTS)/6_final.odb
VIEWS_TIMING_MODES   := func bist shift capture
VIEWS_TIMING_CORNERS := SS TT FF
VIEWS_TIMING_SDC      = $(foreach mode,$(VIEWS_TIMING_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEWS_TIMING_LIBERTY  = $(foreach corner,ss tt ff,$(VIEWS_DIR)/$(TOP)_func_$(corner).lib)
VIEWS_TIMING_INPUTS   = $(VIEWS_TIMING_DATABASE) flow/views_timing.tcl flow/views_timing.mk

# speed grade of the constraints: 1200, or 1300 for the grade's *_1300.sdc
VIEWS_GRADE ?= 1200
VIEWS_GRADE_SUFFIX = $(if $(filter 1300,$(VIEWS_GRADE)),_1300)
VIEWS_TIMING_SOURCES := $(if $(VIEWS_GRADE_SUFFIX),$(wildcard sdc/*_1300.sdc) sdc/steatite_pcl.tcl,\
	$(filter-out %_1300.sdc,$(wildcard sdc/*.sdc sdc/*.tcl)))

# Each session extracts the wires itself, unless VIEWS_TIMING_SPEF names a SPEF for each corner (% is ss,
# tt or ff), such as the layout views write. A SPEF in one build and an extraction in the next give the
# models other table indexes, so the choice is made here and not by which files exist.
VIEWS_TIMING_SPEF ?=
views_timing_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
views_timing_spef = $(if $(VIEWS_TIMING_SPEF),$(subst %,$(call views_timing_lower,$(1)),$(VIEWS_TIMING_SPEF)))

# one session of the router: $(call VIEWS_TIMING_SESSION,step,mode,corner,output,log)
VIEWS_TIMING_SESSION = FLOW_HOME=$(FLOW_HOME) VIEWS_STEP=$(1) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) \
	VIEWS_OUTPUT=$(4) VIEWS_ODB=$(abspath $(VIEWS_TIMING_DATABASE)) \
	VIEWS_SPEF=$(abspath $(call views_timing_spef,$(3))) VIEWS_SDC=$(abspath $(VIEWS_DIR)/$(TOP)_$(2).sdc) \
	VIEWS_MODE_SDC=$(abspath sdc/$(2)$(VIEWS_GRADE_SUFFIX).sdc) \
	$(FLOW_OPENROAD) -threads $(VIEWS_THREADS) -exit -no_splash flow/views_timing.tcl > $(5) 2>&1 \
	|| { tail -n 20 $(5); exit 1; }

.PHONY: views-timing

views-timing: $(VIEWS_TIMING_SDC) $(VIEWS_TIMING_LIBERTY)

# reference arrivals of each mode at each corner, under the mode's own constraints
define VIEWS_TIMING_ARRIVALS
$(VIEWS_TIMING_WORK)/$(1)_$(2).txt: $(VIEWS_TIMING_INPUTS) $(VIEWS_TIMING_SOURCES) $(call views_timing_spef,$(2))
	@mkdir -p $$(@D)
	$$(call VIEWS_TIMING_SESSION,arrivals,$(1),$(2),$$(abspath $$@),$$(@:.txt=.log))
endef
$(foreach mode,$(VIEWS_TIMING_MODES),$(foreach corner,$(VIEWS_TIMING_CORNERS),\
	$(eval $(call VIEWS_TIMING_ARRIVALS,$(mode),$(corner)))))

# stand-alone constraints of each mode
$(VIEWS_DIR)/$(TOP)_%.sdc: $(foreach corner,$(VIEWS_TIMING_CORNERS),$(VIEWS_TIMING_WORK)/%_$(corner).txt) flow/views_sdc.tcl
	@tclsh flow/views_sdc.tcl $* $(VIEWS_TIMING_WORK) $@ $(VIEWS_GRADE)

# functional models at each corner
define VIEWS_TIMING_MODEL
$(VIEWS_DIR)/$(TOP)_func_$(call views_timing_lower,$(1)).lib: $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_TIMING_INPUTS) \
		$(call views_timing_spef,$(1))
	@mkdir -p $(VIEWS_TIMING_WORK)
	$$(call VIEWS_TIMING_SESSION,model,func,$(1),$$(abspath $$@),$(VIEWS_TIMING_WORK)/model_func_$(1).log)
endef
$(foreach corner,$(VIEWS_TIMING_CORNERS),$(eval $(call VIEWS_TIMING_MODEL,$(corner))))
