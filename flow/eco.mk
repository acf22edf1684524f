# ECO 1 on the routed database of release 1.0: the patched synthesis is compared with the routed netlist,
# the logic that differs is brought into the database, placed, clocked, stitched, routed and repaired,
# and the flow's own final steps write the results of run $(ECO_RUN).
ECO_BASE_RUN ?= r22
ECO_RUN      := $(ECO_BASE_RUN)_eco1
ECO_WORK     := $(ECO_DIR)/layout
ECO_BASE     := $(FLOW_WORK)/results/asap7/steatite_pcl/$(ECO_BASE_RUN)
ECO_RESULTS  := $(FLOW_WORK)/results/asap7/steatite_pcl/$(ECO_RUN)
ECO_REPORTS  := $(FLOW_WORK)/reports/asap7/steatite_pcl/$(ECO_RUN)

# new registers are scan flops of the same size and threshold voltage
ECO_SCAN_MASTERS := $(foreach vt,L R SL,$(foreach size,1 2 3,--scan-master DFFHQNx$(size)_ASAP7_75t_$(vt)=SDFHx$(size)_ASAP7_75t_$(vt)))
# the prefix of new cell and net names, which sets them apart from every ECO before
ECO_PREFIX ?= eco1_
ECO_DIFF = python3 scripts/eco_diff.py --routed $(ECO_BASE)/6_final.v --patched $(ECO_SYNTH_NETLIST) --top $(TOP) --prefix $(ECO_PREFIX) \
	$(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(foreach pair,$(EQUIV_CONSTANTS),--const $(pair)) $(ECO_SCAN_MASTERS)

# the group 0 flop whose clock and scan enable the new cells take until the scan stage
ECO_GROUP_REFERENCE := u_lookup.u_merge.res_valid$$_DFF_P_

ECO_STAGES := diff netlist place scan route
ECO_SCRIPTS_diff    := scripts/eco_diff.py tools/equiv_netlists.sh
ECO_SCRIPTS_netlist := flow/eco_netlist.tcl
ECO_SCRIPTS_place   := flow/eco_place.tcl
ECO_SCRIPTS_scan    := flow/eco_scan.tcl
ECO_SCRIPTS_route   := flow/eco_route.tcl

# each stage's stamp holds the hash of its scripts and of the stage before, so content decides what reruns
$(ECO_WORK)/diff.sha256: $(ECO_SYNTH_NETLIST) FORCE
	@$(call STAMP,$(ECO_SCRIPTS_diff) $(ECO_SYNTH_NETLIST) $(ECO_BASE)/6_final.v,$(ECO_BASE_RUN) $(ECO_PREFIX))

$(ECO_WORK)/netlist.sha256: $(ECO_WORK)/diff.sha256 FORCE
	@$(call STAMP,$(ECO_SCRIPTS_netlist) $<,)
$(ECO_WORK)/place.sha256: $(ECO_WORK)/netlist.sha256 FORCE
	@$(call STAMP,$(ECO_SCRIPTS_place) $<,)
$(ECO_WORK)/scan.sha256: $(ECO_WORK)/place.sha256 FORCE
	@$(call STAMP,$(ECO_SCRIPTS_scan) $<,)
$(ECO_WORK)/route.sha256: $(ECO_WORK)/scan.sha256 FORCE
	@$(call STAMP,$(ECO_SCRIPTS_route) $<,)

# Logic difference. A sweep of the equivalence tool over the edited netlist lists the points that still
# differ, which the patterns missed. They are added and the step repeats, at most four times, until a sweep
# finds none. The edited netlist is then proved equal to the patched synthesis.
$(ECO_WORK)/edits.tcl: $(ECO_WORK)/diff.sha256
	@rm -rf $(ECO_WORK)/proof_* $(ECO_WORK)/sweep_*
	points=""
	for round in 1 2 3 4; do
		$(ECO_DIFF) $$points --tcl $@.new --report $(ECO_WORK)/diff.txt --netlist-out $(ECO_WORK)/diff.v
		if SWEEP=1 $(call NETLIST_EQUIVALENCE,$(ECO_SYNTH_NETLIST),$(ECO_WORK)/diff.v,$(ECO_WORK)/sweep_$$round); then
			$(call NETLIST_EQUIVALENCE,$(ECO_SYNTH_NETLIST),$(ECO_WORK)/diff.v,$(ECO_WORK)/proof)
			grep -v '^\(changed\|added\|forced\|routed only\) ' $(ECO_WORK)/diff.txt
			mv $@.new $@
			exit 0
		fi
		test -s $(ECO_WORK)/sweep_$$round/points.txt
		points="$$points $$(sed 's/^/--point /' $(ECO_WORK)/sweep_$$round/points.txt | tr '\n' ' ')"
	done
	echo "eco: the edited netlist still differs after four rounds"
	exit 1

ECO_ROUTER = ECO_WORK=$(abspath $(ECO_WORK)) ECO_BASE=$(abspath $(ECO_BASE)) \
	$(FLOW_ORFS) FLOW_VARIANT=$(ECO_RUN) run

# the database with the edits, proved equal to the patched synthesis before placement
$(ECO_WORK)/eco_1_netlist.odb: $(ECO_WORK)/netlist.sha256 $(ECO_WORK)/edits.tcl
	@ECO_START_DB=$(abspath $(ECO_BASE))/6_final.odb ECO_EDITS=$(abspath $(ECO_WORK))/edits.tcl \
		ECO_GROUP_REFERENCE='$(ECO_GROUP_REFERENCE)' \
		$(ECO_ROUTER) RUN_SCRIPT=$(CURDIR)/flow/eco_netlist.tcl RUN_LOG_NAME_STEM=eco_1_netlist > $(ECO_WORK)/eco_1_netlist.log 2>&1 \
		|| { tail -n 20 $(ECO_WORK)/eco_1_netlist.log; exit 1; }
	grep '^eco:' $(ECO_WORK)/eco_1_netlist.log
	python3 scripts/eco_diff.py --copy-only --routed $(ECO_WORK)/eco_1_netlist.v --top $(TOP) \
		$(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --netlist-out $(ECO_WORK)/eco_1_proof.v
	$(call NETLIST_EQUIVALENCE,$(ECO_SYNTH_NETLIST),$(ECO_WORK)/eco_1_proof.v,$(ECO_WORK)/proof_database)

.PHONY: eco-diff eco-netlist

eco-diff: $(ECO_WORK)/edits.tcl
eco-netlist: $(ECO_WORK)/eco_1_netlist.odb

# new cells next to their loads, legalized with every cell of the start locked
$(ECO_WORK)/eco_2_place.odb: $(ECO_WORK)/place.sha256 $(ECO_WORK)/eco_1_netlist.odb
	@$(ECO_ROUTER) RUN_SCRIPT=$(CURDIR)/flow/eco_place.tcl RUN_LOG_NAME_STEM=eco_2_place > $(ECO_WORK)/eco_2_place.log 2>&1 \
		|| { tail -n 20 $(ECO_WORK)/eco_2_place.log; exit 1; }
	grep '^eco:' $(ECO_WORK)/eco_2_place.log

.PHONY: eco-place
eco-place: $(ECO_WORK)/eco_2_place.odb

# new registers on group 0's clock and scan enable, the chains rebalanced across the bands and stitched
$(ECO_WORK)/eco_3_scan.odb: $(ECO_WORK)/scan.sha256 $(ECO_WORK)/eco_2_place.odb
	@$(ECO_ROUTER) RUN_SCRIPT=$(CURDIR)/flow/eco_scan.tcl RUN_LOG_NAME_STEM=eco_3_scan > $(ECO_WORK)/eco_3_scan.log 2>&1 \
		|| { tail -n 20 $(ECO_WORK)/eco_3_scan.log; exit 1; }
	grep '^eco:' $(ECO_WORK)/eco_3_scan.log

.PHONY: eco-scan
eco-scan: $(ECO_WORK)/eco_3_scan.odb

# incremental routing and the ECO's own repair, on new and changed cells alone
$(ECO_WORK)/eco_4_route.odb: $(ECO_WORK)/route.sha256 $(ECO_WORK)/eco_3_scan.odb
	@$(ECO_ROUTER) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_4_route > $(ECO_WORK)/eco_4_route.log 2>&1 \
		|| { tail -n 20 $(ECO_WORK)/eco_4_route.log; exit 1; }
	grep -A1 '^eco:' $(ECO_WORK)/eco_4_route.log

.PHONY: eco-route
eco-route: $(ECO_WORK)/eco_4_route.odb

# the ECO's own repair on extracted wires, then the router on the changed nets
ECO_SCRIPTS_repair := flow/eco_repair.tcl
$(ECO_WORK)/repair.sha256: $(ECO_WORK)/route.sha256 FORCE
	@$(call STAMP,$(ECO_SCRIPTS_repair) $<,)

$(ECO_WORK)/eco_5_repair.odb: $(ECO_WORK)/repair.sha256 $(ECO_WORK)/eco_4_route.odb
	@$(ECO_ROUTER) RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=eco_5_repair > $(ECO_WORK)/eco_5_repair.log 2>&1 \
		|| { tail -n 20 $(ECO_WORK)/eco_5_repair.log; exit 1; }
	grep -A1 '^eco:' $(ECO_WORK)/eco_5_repair.log

.PHONY: eco-repair
eco-repair: $(ECO_WORK)/eco_5_repair.odb

# the flow's final steps on the ECO's routed database: fill, reports, DEF, netlist and GDS
$(ECO_RESULTS)/6_final.gds: $(ECO_WORK)/eco_5_repair.odb flow/layer_rc.tcl flow/final_report.tcl
	@rm -f $(ECO_RESULTS)/6_*
	$(FLOW_BACKEND_ORFS) FLOW_VARIANT=$(ECO_RUN) do-finish > $(ECO_WORK)/eco_6_final.log 2>&1 \
		|| { tail -n 20 $(ECO_WORK)/eco_6_final.log; exit 1; }
	$(FLOW_BACKEND_ORFS) FLOW_VARIANT=$(ECO_RUN) do-gds >> $(ECO_WORK)/eco_6_final.log 2>&1 \
		|| { tail -n 20 $(ECO_WORK)/eco_6_final.log; exit 1; }
	$(FLOW_BACKEND_ORFS) FLOW_VARIANT=$(ECO_RUN) run RUN_SCRIPT=$(CURDIR)/flow/final_report.tcl RUN_LOG_NAME_STEM=6_final_timing \
		>> $(ECO_WORK)/eco_6_final.log 2>&1 || { tail -n 20 $(ECO_WORK)/eco_6_final.log; exit 1; }
	grep -A4 '^worst slack' $(ECO_REPORTS)/6_final_timing.rpt | head -8

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

# picture of the ECO's layout with the cells that the start lacks marked
eco-picture: $(ECO_RESULTS)/6_final.gds
	python3 scripts/eco_cells.py $(ECO_BASE)/6_final.def $(ECO_RESULTS)/6_final.def $(ECO_WORK)/marked_cells.txt
	QT_QPA_PLATFORM=offscreen ECO_WORK=$(abspath $(ECO_WORK)) $(FLOW_ORFS) FLOW_VARIANT=$(ECO_RUN) run \
		OPENROAD_EXE=$(FLOW_VIEWER) RUN_SCRIPT=$(CURDIR)/flow/eco_picture.tcl RUN_LOG_NAME_STEM=eco_picture

# the sign-off configuration's frozen table, from the cells that the netlist stage removed
eco-frozen: $(ECO_WORK)/eco_1_netlist.odb
	python3 scripts/eco_frozen.py $(ECO_WORK)/removed_cells.txt \
		build/flow/results/asap7/steatite_pcl/$(ECO_BASE_RUN)/6_final.def signoff/$(TOP)_eco_frozen.toml

# the project's own checks on the ECO: reset and scan simulation, clock subtrees, floorplan and scan
# targets on the routed design, SLVT share and bump feeds
ECO_CHECKS_DIR := $(BUILD)/checks_eco
ECO_VIEWS_DIR  := $(BUILD)/views_eco1
ECO_OWN_CHECKS := eco-reset-x-check eco-scan-check eco-clock-skew eco-check eco-views-check-bad eco-model

.PHONY: eco-reset-x-check eco-scan-check eco-clock-skew eco-check eco-views eco-views-check-bad eco-own-checks

eco-reset-x-check: $(ECO_SYNTH_NETLIST)
	@$(MAKE) --no-print-directory reset-x-check RTL='$(ECO_RTL)' RESET_X_NETLIST=$(ECO_SYNTH_NETLIST) \
		RESET_X_BAD_SOURCE=$(ECO_SRC)/rtl/steatite_ring_node.sv CHECKS_DIR=$(ECO_CHECKS_DIR)

eco-scan-check: $(ECO_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory scan-check SCAN_STAGE=final SCAN_NETLIST=$(ECO_RESULTS)/6_final.v \
		SCAN_RECORD=$(ECO_RESULTS)/scan_chains.tsv CHECKS_DIR=$(ECO_CHECKS_DIR)

eco-clock-skew: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(ECO_CHECKS_DIR)
	CLOCK_SKEW_DEF=$(ECO_RESULTS)/6_final.def $(CLOCK_SKEW) | tee $(ECO_CHECKS_DIR)/clock_skew.txt

eco-check: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(ECO_CHECKS_DIR)
	tclsh scripts/slvt_share.tcl $(ECO_RESULTS)/6_final.def | tail -n 1
	python3 scripts/power_sources.py --check $(ECO_SIGNOFF_CONFIG) | tail -n 1
	if CHECK_DEF=$(ECO_RESULTS)/6_final.def CHECK_CONFIG=flow/config.mk CHECK_CHAINS=$(ECO_RESULTS)/scan_chains.tsv \
		$(FLOW_CHECK_COMMAND) > $(ECO_CHECKS_DIR)/floorplan.txt 2>&1; then status=0; else status=1; fi
	grep -v '^\[INFO' $(ECO_CHECKS_DIR)/floorplan.txt
	exit $$status

# views of release 1.1, from the ECO's routed database
eco-views: $(ECO_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory views FLOW_RUN=$(ECO_RUN) VIEWS_DIR=$(ECO_VIEWS_DIR)

eco-views-check-bad: eco-views
	@$(MAKE) --no-print-directory views-check-bad FLOW_RUN=$(ECO_RUN) VIEWS_DIR=$(ECO_VIEWS_DIR)

eco-own-checks:
	@failed=0
	for check in $(ECO_OWN_CHECKS); do
		$(MAKE) --no-print-directory $$check || failed=1
	done
	[ $$failed -eq 0 ]
