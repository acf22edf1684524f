CHECKS_DIR := $(BUILD)/checks

.PHONY: reset-x-check scan-check ring-hop-check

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

# scan shift and capture through the stitched netlist, and a chain record with two flops exchanged that must fail
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_BENCH := tests/scan/scan_tb.sv
# the placed netlist, or the routed one with SCAN_STAGE=final
SCAN_STAGE ?= place
SCAN_RECORD ?= $(FLOW_RESULTS)/scan_chains.tsv

ifeq ($(SCAN_STAGE),final)
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_STAMP = $(FLOW_FINAL_STAMP)
else
SCAN_NETLIST ?= $(FLOW_RESULTS)/3_place.v
SCAN_STAMP = $(FLOW_PLACE_STAMP)
endif

scan-check: $(VT_CELL_MODELS) $(if $(call given,SCAN_NETLIST)$(call given,SCAN_RECORD),,$(SCAN_STAMP))
	@mkdir -p $(SCAN_DIR)
	passed=0
	failed=0

	tally() {
		if [ "$$2" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi
		echo "$$2 $$1 ($$3)"
	}

	simulate() {
		local name=$$1
		local record=$$2
		local start=$$SECONDS
		mkdir -p $(SCAN_DIR)/$$name
		status=1
		if tclsh tests/scan/chains.tcl $$record $(SCAN_DIR)/$$name/scan_flops.sv > $(SCAN_DIR)/$$name.log 2>&1 \
			&& $(call SIMULATE,scan_tb,$(CELL_MODELS) $(SCAN_NETLIST) $(SCAN_DIR)/$$name/scan_flops.sv $(SCAN_BENCH),$(SCAN_DIR)/$$name/sim.log); then
			status=0
		fi
		cat $(SCAN_DIR)/$$name/sim.log >> $(SCAN_DIR)/$$name.log 2> /dev/null || true
		seconds=$$((SECONDS - start))
	}

	show() {
		grep -E '^(chains: |chain [0-9]+: |capture: |FAIL .*: [0-9]+ faults$$)' $(SCAN_DIR)/$$1.log || true
	}

	if [ ! -f $(SCAN_NETLIST) ] || [ ! -f $(SCAN_RECORD) ]; then
		for file in $(SCAN_NETLIST) $(SCAN_RECORD); do
			[ -f $$file ] || echo "missing $$file"
		done
		tally stitched fail "no netlist or no chain record"
		tally swapped_pair fail "not run"
	else
		simulate stitched $(SCAN_RECORD)
		show stitched
		if [ $$status -eq 0 ] && grep -q '^scan check: 0 of' $(SCAN_DIR)/stitched.log; then
			tally stitched pass "$(SCAN_NETLIST), $${seconds} s"
		else
			tally stitched fail "$(SCAN_NETLIST), $${seconds} s, see $(SCAN_DIR)/stitched.log"
		fi

		# the record with two neighbours exchanged must fail on their order
		swapped=$(SCAN_DIR)/swapped_pair.tsv
		if tclsh tests/cases/scan_swapped_pair.tcl $(SCAN_RECORD) $$swapped; then
			simulate swapped_pair $$swapped
			if [ $$status -ne 0 ] && grep -q '^FAIL flop order and inversion' $(SCAN_DIR)/swapped_pair.log; then
				tally swapped_pair pass "failed on the exchanged flops, as it must"
			else
				tally swapped_pair fail "a record with two flops exchanged was not failed"
			fi
		else
			tally swapped_pair fail "tests/cases/scan_swapped_pair.tcl did not apply"
		fi
	fi

	echo "$$passed passed, $$failed failed"
	[ $$failed -eq 0 ]

# hop counts on the ring at the block's ports, on the sources of a design description (design.json, or an
# ECO's or the grade's under build/), at its first clock's period; the sign-off faults check plants a ring node
# that ignores bit 31 of the count (tests/cases/ring_node_hop_bit31.patch), on which it must fail
RING_HOP_DIR := $(CHECKS_DIR)/ring_hop
RING_HOP_BENCH := tests/ring/ring_hop_tb.sv
RING_HOP_DESIGN ?= design.json
RING_HOP_LOG = $(RING_HOP_DIR)/$(subst /,_,$(RING_HOP_DESIGN)).log

ring-hop-check: $(VT_CELL_MODELS)
	@mkdir -p $(RING_HOP_DIR)
	files=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RING_HOP_DESIGN))
	period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(RING_HOP_DESIGN))
	status=0
	$(call SIMULATE,ring_hop_tb,$(CELL_MODELS) $$files $(RING_HOP_BENCH) +period_ns=$$period,$(RING_HOP_LOG)) || status=1
	grep -E '^(FAIL |ring hop check: )' $(RING_HOP_LOG) || true
	if [ $$status -eq 0 ] && grep -q '^ring hop check: 0 of' $(RING_HOP_LOG); then
		echo "ring hop check passed on the sources of $(RING_HOP_DESIGN) at core_clk $$period ns"
	else
		echo "ring hop check failed on the sources of $(RING_HOP_DESIGN), see $(RING_HOP_LOG)"
		exit 1
	fi

# write clock switch handover, the switch alone with the kit's gate cells, and a copy that must fail
.PHONY: switch-check switch-check-bad

SWITCH_DIR := $(CHECKS_DIR)/switch
SWITCH_BENCH := tests/switch/switch_tb.sv
SWITCH_RTL := rtl/steatite_sync.sv rtl/steatite_clock_gate.sv
SWITCH_SOURCE := rtl/steatite_clock_switch.sv
# ring_clk registers between ring_selected and the core-side synchronizer: none in releases 1.x
SWITCH_RING_REGISTERS := 0
SWITCH_SEED ?= 1
# extra plusargs, such as +core_period_ps=769 for the 1.3 GHz grade
SWITCH_PLUSARGS ?=
SWITCH_RUN = +seed=$(SWITCH_SEED) +ring_registers=$(SWITCH_RING_REGISTERS) $(SWITCH_PLUSARGS)

# the bad copy and the rule that it must fail; with SWITCH_BAD_ALONE=1 every other rule must pass
SWITCH_BAD_SOURCE := tests/cases/clock_switch_early_release.sv
SWITCH_BAD_NAME := early_release
SWITCH_BAD_RULE := ring released after the core gate is seen closed
SWITCH_BAD_ALONE :=

switch-check:
	@mkdir -p $(SWITCH_DIR)
	log=$(SWITCH_DIR)/switch.log
	start=$$SECONDS
	if $(call SIMULATE,switch_tb,$(KIT_CELL_MODELS) $(SWITCH_RTL) $(SWITCH_SOURCE) $(SWITCH_BENCH) $(SWITCH_RUN),$$log) \
		&& grep -q '^switch check: 0 of' $$log; then
		grep '^core_clk ' $$log
		echo "pass switch ($(SWITCH_SOURCE), $$(grep "^switch check: " $$log | cut -d, -f2- | sed "s/^ //"), $$((SECONDS - start)) s)"
	else
		grep -E '^(FAIL |switch check: )' $$log || tail -n 20 $$log
		echo "fail switch ($(SWITCH_SOURCE), $$((SECONDS - start)) s, see $$log)"
		exit 1
	fi

switch-check-bad:
	@mkdir -p $(SWITCH_DIR)
	log=$(SWITCH_DIR)/$(SWITCH_BAD_NAME).log
	start=$$SECONDS
	if $(call SIMULATE,switch_tb,$(KIT_CELL_MODELS) $(SWITCH_RTL) $(SWITCH_BAD_SOURCE) $(SWITCH_BENCH) $(SWITCH_RUN),$$log); then
		echo "switch check passed $(SWITCH_BAD_SOURCE), see $$log"
		exit 1
	fi
	grep -E '^FAIL .*: [0-9]+ faults$$' $$log || true
	if ! grep -q '^FAIL $(SWITCH_BAD_RULE): ' $$log; then
		echo "switch check did not fail $(SWITCH_BAD_SOURCE) on $(SWITCH_BAD_RULE), see $$log"
		exit 1
	elif [ -n "$(SWITCH_BAD_ALONE)" ] && ! grep -q '^switch check: 1 of' $$log; then
		echo "switch check failed $(SWITCH_BAD_SOURCE) on other rules than $(SWITCH_BAD_RULE), see $$log"
		exit 1
	else
		echo "switch check failed $(SWITCH_BAD_SOURCE) on $(SWITCH_BAD_RULE), as it must ($$((SECONDS - start)) s)"
	fi

# write clock low phase after a handover to core_clk, timed on a routed layout at SS, TT and FF, one corner a
# session: SWITCH_PHASE_RESULTS holds the layout's 6_final.def and 6_final.spef, SWITCH_PHASE_SDC is the flow
# mode's constraints of its speed grade
.PHONY: switch-phase switch-phase-bad

SWITCH_PHASE_CORNERS := SS TT FF
SWITCH_PHASE = FLOW_HOME=$(FLOW_HOME) SWITCH_PHASE_DEF=$(SWITCH_PHASE_RESULTS)/6_final.def \
	SWITCH_PHASE_SPEF=$(SWITCH_PHASE_RESULTS)/6_final.spef SWITCH_PHASE_SDC=$(abspath $(SWITCH_PHASE_SDC)) \
	$(FLOW_OPENROAD) -threads 1 -exit -no_splash scripts/switch_phase.tcl

switch-phase:
	@mkdir -p $(SWITCH_DIR)
	failed=0
	for corner in $(SWITCH_PHASE_CORNERS); do
		log=$(SWITCH_DIR)/phase_$$corner.log
		SWITCH_PHASE_CORNER=$$corner $(SWITCH_PHASE) > $$log 2>&1 || failed=1
		grep -E '^(switch phase|PASS|FAIL)' $$log || { tail -n 5 $$log; failed=1; }
	done
	[ $$failed -eq 0 ]

# release 1.2's layout under the grade's constraints must fail at FF: its crossing is about 40 ps and
# 3 x 769.2 ps less half a ring_clk period leaves it short of half a core_clk period
switch-phase-bad:
	@mkdir -p $(SWITCH_DIR)
	log=$(SWITCH_DIR)/phase_bad.log
	if SWITCH_PHASE_CORNER=FF $(SWITCH_PHASE) > $$log 2>&1; then
		echo "switch phase check passed $(SWITCH_PHASE_RESULTS) under $(SWITCH_PHASE_SDC) at FF"
		exit 1
	elif ! grep -q '^FAIL: switch phase FF$$' $$log; then
		tail -n 5 $$log
		echo "switch phase check did not judge $(SWITCH_PHASE_RESULTS) under $(SWITCH_PHASE_SDC), see $$log"
		exit 1
	else
		grep '^switch phase FF: write clock' $$log
		echo "switch phase check failed $(SWITCH_PHASE_RESULTS) under $(SWITCH_PHASE_SDC) at FF, as it must"
	fi
