source [file join [file dirname [info script]] clock_subtrees.tcl]
set block [ord::get_db_block]

# The estimates that balanced the subtrees after the tree price the long trunks to the far bands too high:
# on the first routed design the east band's subtree came out 41 ps early. The subtrees are measured
# again on extracted wires, and the early ones get more root buffers, sized by the estimate of what a buffer
# adds there, before the router routes the change.
set muxes {u_core_mux0 u_core_mux1 u_core_mux2 u_core_mux3 u_ring_mux}
foreach mux $muxes {
  set subtree($mux) [subtree_registers [[[$block findInst $mux.u_cell] findITerm Y] getNet]]
}
set_case_analysis 0 [get_ports test_mode]

# extracted mean arrivals below the muxes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set target 0.0
foreach mux $muxes {
  set routed($mux) [below_mux $mux $subtree($mux)]
  set target [expr {max($target, $routed($mux))}]
}
puts "routed: [join [lmap mux $muxes { format "%s %.1f" $mux $routed($mux) }] {, }]"

# root buffers, each subtree aimed at its own deficit on the estimate
estimate_parasitics -placement
remove_fillers
global_route -start_incremental
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
set pad_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set touched {}
set pads 0
foreach mux $muxes {
  set deficit [expr {$target - $routed($mux)}]
  if {$deficit <= 9.0} {
    continue
  }
  set goal [expr {[below_mux $mux $subtree($mux)] + $deficit}]
  set last ""
  while {$goal - [below_mux $mux $subtree($mux)] > 9.0 && $pads < 30} {
    set root [[[$block findInst $mux.u_cell] findITerm Y] getNet]
    lappend touched [$root getName]
    set last [insert_buffer -net [$root getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${mux}_trim \
      -net_name ${mux}_trim]
    incr pads
    estimate_parasitics -placement
  }
  if {$last == ""} {
    continue
  }
  set best_size ""
  set best_gap 0.0
  foreach size $pad_sizes {
    replace_cell $last $size
    set gap [expr {abs($goal - [below_mux $mux $subtree($mux)])}]
    if {$best_size == "" || $gap < $best_gap} {
      set best_size $size
      set best_gap $gap
    }
  }
  replace_cell $last $best_size
}
puts "root buffers added after routing: $pads"

# legalize, reroute what moved, and fill again
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] == [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] == "SIGNAL"} {
      lappend touched [$net getName]
    }
  }
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
unset_case_analysis [get_ports test_mode]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1

# timing repair on the extracted design
source [file join [file dirname [info script]] route_repair.tcl]
