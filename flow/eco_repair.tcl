source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_WORK)/eco_4_route.odb
set block [ord::get_db_block]

# extracted wires for both corners, and the constraints as the repair after routing reads them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(ECO_WORK)/eco_4_route.spef
write_spef $spef
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
set_false_path -hold -from [get_ports {test_mode test_scan_en}]
read_spef -corner slow $spef
read_spef -corner fast $spef
puts "eco: before repair, on extracted wires"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/eco_repair_before.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORTS_DIR)/eco_repair_before.rpt
report_checks -path_delay max -digits 1 >> $::env(REPORTS_DIR)/eco_repair_before.rpt

# Repair may only buffer the nets whose pins changed and size the ECO's new cells. Every cell of the
# start is held, so that no start cell moves or changes and the paths that the patch does not touch keep
# r22's repair.
set added_cells {}
set file [open $::env(ECO_WORK)/added_cells.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set added_cells $name 1
}
close $file
set touched {}
foreach list {netlist_nets.txt place_nets.txt scan_nets.txt} {
  set file [open $::env(ECO_WORK)/$list]
  foreach name [split [string trim [read $file]] "\n"] {
    if {[$block findNet $name] != "NULL"} {
      dict set touched $name 1
    }
  }
  close $file
}
set held 0
foreach inst [$block getInsts] {
  if {![dict exists $added_cells [$inst getName]] && [[$inst getMaster] getType] == "CORE"} {
    $inst setDoNotTouch 1
    incr held
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getSigType] in {SIGNAL CLOCK}} {
    $net setDoNotTouch 1
  }
}
puts "eco: $held cells of the start held"

remove_fillers
set locations {}
set masters {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_SLACK_MARGIN) -setup_margin 0
repair_timing -setup -setup_margin $::env(ROUTE_HOLD_SLACK_MARGIN) -hold_margin 0 -repair_tns 100

# legalize the repair's cells with every other cell locked
set status {}
foreach inst [$block getInsts] {
  if {[dict exists $locations [$inst getName]] && [$inst isPlaced] && ![$inst isFixed]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name value} $status {
  [$block findInst $name] setPlacementStatus $value
}

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# the nets of every new or resized cell are routed again
set rerouted {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $locations $name]} {
    incr added
  } elseif {[dict get $masters $name] != [[$inst getMaster] getName]} {
    incr resized
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend rerouted $net
    }
  }
}
# Every net of the ECO is routed again from its global route, so that no pin that an earlier stage joined
# is left off a wire.
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net != "NULL"} {
    lappend rerouted $net
  }
}
foreach name [dict keys $added_cells] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend rerouted $net
    }
  }
}
foreach net [lsort -unique $rerouted] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental
puts "eco: repair added $added cells and resized $resized, [llength [lsort -unique $rerouted]] nets routed again"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route -output_drc $::env(REPORTS_DIR)/eco_repair_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_repair_drc.rpt -verbose 1
}

# the timing of the result, extracted again
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
puts "eco: after repair, on extracted wires"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(ECO_WORK)/eco_5_repair.odb
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(ECO_BASE)/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
