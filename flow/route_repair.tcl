# From global route to extraction setup moved by up to -20 ps and hold into SRAM pins by -22 ps (r19, r20),
# which no margin at the earlier stages covered without taking setup. The routed design is therefore
# extracted, repaired at both corners on those wires, and the changed nets are routed again.
set block [ord::get_db_block]

# extracted wires for both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# The written constraints keep the port budgets' reference registers from the tree step, so the source is
# read again on the extracted design, as sign-off reads it, and the wires once more after its loads.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
set_false_path -hold -from [get_ports {test_mode test_scan_en}]
read_spef -corner slow $spef
read_spef -corner fast $spef
puts "before repair on extracted wires:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair
remove_fillers
global_route -start_incremental
set locations {}
set masters {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_SLACK_MARGIN) -setup_margin 0 -verbose

# a flow variant may rework the pads of the key port paths
if {[info exists ::env(PORT_PADS_TCL)]} {
  source $::env(PORT_PADS_TCL)
}
# hold repair may take setup slack at the key ports, which are timed against both core_clk and shift_clk0
repair_timing -setup -setup_margin $::env(ROUTE_HOLD_SLACK_MARGIN) -hold_margin 0 -repair_tns 100 -verbose
# A flow variant may repair slew, capacitance and fanout once more, with a margin in percent of each limit,
# since a hold buffer placed at the far end of a long net can leave its input over the slew limit, which
# the timing repairs do not look at.
if {[info exists ::env(ROUTE_DESIGN_MARGIN)]} {
  repair_design -slew_margin $::env(ROUTE_DESIGN_MARGIN) -cap_margin $::env(ROUTE_DESIGN_MARGIN) -verbose
}
detailed_placement

# reroute the nets of every new, moved or resized cell
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] == [$inst getLocation]
      && [dict get $masters $name] == [[$inst getMaster] getName]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] == "SIGNAL"} {
      lappend touched [$net getName]
    }
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "cells changed by repair after routing: $changed, nets rerouted: [llength $touched]"
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1

# antennas on the rerouted nets
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1
}
