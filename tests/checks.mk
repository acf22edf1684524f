CHECKS_DIR := $(BUILD)/checks

.PHONY: reset-x-check

# cell and macro models
KIT_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*.v) $(KIT_CELL_DIR)/empty.v
VT_CELL_MODELS := $(CHECKS_DIR)/kit_cells_vt.v
CELL_MODELS = $(KIT_CELL_MODELS) $(VT_CELL_MODELS) $(wildcard macros/*.sv)

$(VT_CELL_MODELS): tests/kit_cells.tcl
	@mkdir -p $(@D)
	tclsh tests/kit_cells.tcl $@ $(KIT_CELL_MODELS)

# An input named on the command line is taken as it is, so that a missing file fails the check
# instead of starting a build.
given = $(filter command line environment,$(origin $(1)))

# four-state reset: RTL, the synthesized netlist, and an RTL copy that must fail
RESET_X_DIR := $(CHECKS_DIR)/reset_x
RESET_X_BENCH := tests/reset_x/reset_x_tb.sv
RESET_X_NETLIST ?= $(SYNTH_NETLIST)
RESET_X_BAD_SOURCE := rtl/steatite_ring_node.sv

reset-x-check: $(VT_CELL_MODELS) $(if $(call given,RESET_X_NETLIST),,$(SYNTH_NETLIST))
	@mkdir -p $(RESET_X_DIR)
	passed=0
	failed=0

	tally() {
		if [ "$$2" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi
		echo "$$2 $$1 ($$3)"
	}

	simulate() {
		local log=$(RESET_X_DIR)/$$1.log
		local start=$$SECONDS
		if $(call SIMULATE,reset_x_tb,$(CELL_MODELS) $$2 $(RESET_X_BENCH),$$log); then status=0; else status=1; fi
		seconds=$$((SECONDS - start))
	}

	show() {
		grep -E '^FAIL .*: [0-9]+ faults$$' $(RESET_X_DIR)/$$1.log || true
	}

	simulate rtl "$(RTL)"
	if [ $$status -eq 0 ] && grep -q '^reset check: 0 of' $(RESET_X_DIR)/rtl.log; then
		tally rtl pass "$${seconds} s"
	else
		show rtl
		tally rtl fail "$${seconds} s, see $(RESET_X_DIR)/rtl.log"
	fi

	if [ ! -f $(RESET_X_NETLIST) ]; then
		tally netlist fail "no netlist at $(RESET_X_NETLIST)"
	else
		simulate netlist $(RESET_X_NETLIST)
		if [ $$status -eq 0 ] && grep -q '^reset check: 0 of' $(RESET_X_DIR)/netlist.log; then
			tally netlist pass "$(RESET_X_NETLIST), $${seconds} s"
		else
			show netlist
			tally netlist fail "$(RESET_X_NETLIST), $${seconds} s, see $(RESET_X_DIR)/netlist.log"
		fi
	fi

	# the copy without a reset on ring_out_last must fail on that output
	bad=$(RESET_X_DIR)/lost_reset
	mkdir -p $$bad
	if tclsh tests/cases/reset_x_lost_reset.tcl $(RESET_X_BAD_SOURCE) $$bad/$(notdir $(RESET_X_BAD_SOURCE)); then
		simulate lost_reset "$(filter-out $(RESET_X_BAD_SOURCE),$(RTL)) $$bad/$(notdir $(RESET_X_BAD_SOURCE))"
		if [ $$status -ne 0 ] && grep -q '^FAIL control outputs known' $(RESET_X_DIR)/lost_reset.log; then
			tally lost_reset pass "failed on ring_out_last, as it must"
		else
			tally lost_reset fail "an RTL copy without the reset of out_last was not failed"
		fi
	else
		tally lost_reset fail "tests/cases/reset_x_lost_reset.tcl did not apply"
	fi

	echo "$$passed passed, $$failed failed"
	[ $$failed -eq 0 ]
