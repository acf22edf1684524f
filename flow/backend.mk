include tools/layout.mk

FLOW_ROUTE_EXTRA ?=

FLOW_BACKEND_ORFS = $(FLOW_ORFS) FLOW_CTS_TOOL_ARGS='$(FLOW_CTS_TOOL_ARGS)'

# stage inputs
FLOW_CTS_INPUTS   = flow/cts_setup.tcl flow/cts.tcl flow/clock_subtrees.tcl flow/scan_hold.tcl
FLOW_GRT_INPUTS   = flow/route.tcl flow/route_scan.tcl
FLOW_ROUTE_INPUTS = flow/detail_route.tcl flow/route_balance.tcl flow/route_repair.tcl $(FLOW_ROUTE_EXTRA)
FLOW_FINAL_INPUTS = flow/layer_rc.tcl flow/final_report.tcl

FLOW_CTS_KEY   := $(call flow_hash,$(FLOW_PLACE_KEY) $(FLOW_CTS_TOOL_ARGS),$(FLOW_CTS_INPUTS))
FLOW_GRT_KEY   := $(call flow_hash,$(FLOW_CTS_KEY),$(FLOW_GRT_INPUTS))
FLOW_ROUTE_KEY := $(call flow_hash,$(FLOW_GRT_KEY),$(FLOW_ROUTE_INPUTS))
FLOW_FINAL_KEY := $(call flow_hash,$(FLOW_ROUTE_KEY),$(FLOW_FINAL_INPUTS))

FLOW_CTS_STAMP   = $(FLOW_STAMPS)/cts.$(FLOW_CTS_KEY)
FLOW_GRT_STAMP   = $(FLOW_STAMPS)/grt.$(FLOW_GRT_KEY)
FLOW_ROUTE_STAMP = $(FLOW_STAMPS)/route.$(FLOW_ROUTE_KEY)
FLOW_FINAL_STAMP = $(FLOW_STAMPS)/final.$(FLOW_FINAL_KEY)

.PHONY: cts grt route final route-picture clock-skew clock-skew-bad

cts: $(FLOW_CTS_STAMP)
grt: $(FLOW_GRT_STAMP)
route: $(FLOW_ROUTE_STAMP)
final: $(FLOW_FINAL_STAMP)

$(FLOW_CTS_STAMP): $(FLOW_PLACE_STAMP) $(FLOW_CTS_INPUTS)
	rm -f $(FLOW_STAMPS)/cts.* $(FLOW_STAMPS)/grt.* $(FLOW_STAMPS)/route.* $(FLOW_STAMPS)/final.*
	$(FLOW_BACKEND_ORFS) do-cts
	touch $@

$(FLOW_GRT_STAMP): $(FLOW_CTS_STAMP) $(FLOW_GRT_INPUTS)
	rm -f $(FLOW_STAMPS)/grt.* $(FLOW_STAMPS)/route.* $(FLOW_STAMPS)/final.*
	$(FLOW_BACKEND_ORFS) do-grt
	touch $@

$(FLOW_ROUTE_STAMP): $(FLOW_GRT_STAMP) $(FLOW_ROUTE_INPUTS)
	rm -f $(FLOW_STAMPS)/route.* $(FLOW_STAMPS)/final.*
	$(FLOW_BACKEND_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(FLOW_FINAL_STAMP): $(FLOW_ROUTE_STAMP) $(FLOW_FINAL_INPUTS)
	rm -f $(FLOW_STAMPS)/final.*
	$(FLOW_BACKEND_ORFS) do-finish
	$(FLOW_BACKEND_ORFS) do-gds
	$(FLOW_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/final_report.tcl RUN_LOG_NAME_STEM=6_final_timing
	touch $@

# picture of the routed design, drawn from its DEF
route-picture: $(FLOW_FINAL_STAMP)
	QT_QPA_PLATFORM=offscreen $(FLOW_ORFS) run OPENROAD_EXE=$(FLOW_VIEWER) \
		RUN_SCRIPT=$(CURDIR)/flow/route_picture.tcl RUN_LOG_NAME_STEM=6_picture

# spread of the five clock subtrees and port register arrivals, on the routed design, or on the tree
# with CLOCK_SKEW_STAGE=4_cts
CLOCK_SKEW_STAGE ?= 6_final
CLOCK_SKEW = FLOW_HOME=$(FLOW_HOME) $(FLOW_OPENROAD) -exit -no_splash scripts/clock_skew.tcl

clock-skew:
	CLOCK_SKEW_DEF=$(FLOW_RESULTS)/$(CLOCK_SKEW_STAGE).def $(CLOCK_SKEW) | tee $(FLOW_REPORTS)/$(CLOCK_SKEW_STAGE)_clock_skew.txt

# the check must fail where the limit is below what the tree reaches
clock-skew-bad:
	CLOCK_SKEW_DEF=$(FLOW_RESULTS)/$(CLOCK_SKEW_STAGE).def env $$(cat tests/cases/clock_skew_tight.env) \
		$(CLOCK_SKEW) > $(FLOW_REPORTS)/clock_skew_bad.txt 2>&1 || true
	if grep -q '^FAIL: subtree spread' $(FLOW_REPORTS)/clock_skew_bad.txt; then \
		echo "clock_skew failed the tight limit, as it must"; \
	else \
		echo "clock_skew did not fail on the subtree spread under the tight limit"; exit 1; \
	fi
