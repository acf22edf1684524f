global macro_clocks
source [file join [file dirname [info script]] clock_subtrees.tcl]
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# nets below a clock net, through the tree's buffers and inverters, that clock registers
proc register_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach current $nets {
      set clocks_register 0
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master] && ![$inst isDoNotTouch]} {
          set output [driver_of_inst $inst]
          if {$output != ""} {
            lappend next [$output getNet]
          }
        } elseif {[[$iterm getMTerm] getName] == "CLK" && ![string match ICG* $master]} {
          set clocks_register 1
        }
      }
      if {$clocks_register} {
        lappend leaves $current
      }
    }
    set nets $next
  }
  return $leaves
}


proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each macro clock pin gets a buffer of its own, driven from the net above the tree leaf nearest to it, so
# that it sees the insertion delay of the registers around it. Hung on a leaf itself, the four node SRAMs
# shared one net 170 um long and were clocked 120 ps after their address registers.
set macro_buffers 0
foreach entry $macro_clocks {
  lassign $entry iterm net
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set best ""
  set best_distance -1
  foreach leaf [register_leaves $net] {
    lassign [centre [[[driver_of $leaf] getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best == ""} {
    $iterm connect $net
    continue
  }
  set leaf_buffer [[driver_of $best] getInst]
  if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    $iterm connect $best
    continue
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  $iterm connect $parent
  set name [string map {\\ {} [ _ ] _ . _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  set dbu [$block getDbUnitsPerMicron]
  set side [expr {$pin_x > [lindex [centre [[$iterm getInst] getBBox]] 0] ? 3.0 : -3.0}]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] \
    -load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
    -location [list [expr {$pin_x / double($dbu) + $side}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clock_$name -net_name clock_$name
  incr macro_buffers
  puts [format "%-56s %-5s buffered from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$parent getName]]
}
puts "macro clock buffers: $macro_buffers"

# A macro clock taken beside its pin can still stand far from the registers that launch its address, on
# another branch (53 ps early at the level 1 node SRAM in r11). Its buffer is moved to the branch whose
# registers arrive nearest to the mean of the launching registers of its worst address paths.
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
foreach entry $macro_clocks {
  lassign $entry iterm net
  set macro_name [[$iterm getInst] getName]
  set times {}
  foreach path [find_timing_paths -path_delay max -to [get_pins -quiet "$macro_name/*addr_in*"] \
                  -group_path_count 20 -endpoint_path_count 1] {
    foreach pin [get_pins -of_objects [get_cells -of_objects [get_property $path startpoint]]] {
      if {[get_property $pin is_register_clock]} {
        lappend times [get_property $pin arrival_max_rise]
      }
    }
  }
  set buffer [driver_of [$iterm getNet]]
  if {[llength $times] == 0 || $buffer == "" || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} {
    continue
  }
  set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set best ""
  set best_gap -1
  foreach leaf [register_leaves $net] {
    foreach sink [$leaf getITerms] {
      if {![$sink isOutputSignal] && [[$sink getMTerm] getName] == "CLK"} {
        set gap [expr {abs([get_property [get_pins "[[$sink getInst] getName]/CLK"] arrival_max_rise] - $target)}]
        if {$best_gap < 0 || $gap < $best_gap} {
          set best $leaf
          set best_gap $gap
        }
        break
      }
    }
  }
  if {$best == ""} {
    continue
  }
  set leaf_buffer [[driver_of $best] getInst]
  if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    continue
  }
  set input [[$buffer getInst] findITerm A]
  $input disconnect
  $input connect [[$leaf_buffer findITerm A] getNet]
  puts [format "%-56s clock moved to the branch of %s, %.1f ps from its launching registers" $macro_name \
    [$best getName] $best_gap]
}
unset_case_analysis [get_ports test_mode]

# The tree builder evens out the core subtrees with buffers ahead of some muxes, where the shift clocks
# do not pass. Those muxes go back onto the net of the clock port's buffer, and the delay is made up below them.
set port_net [[$block findBTerm core_clk] getNet]
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [string match core_clk_port_buffer* [[$iterm getInst] getName]]} {
    set port_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
foreach mux {u_core_mux0 u_core_mux1 u_core_mux2 u_core_mux3} {
  set input [[$block findInst $mux.u_cell] findITerm A1]
  set net [$input getNet]
  if {$net == $port_net} {
    continue
  }
  $input disconnect
  $input connect $port_net
  set removed 0
  while {$net != $port_net && [llength [$net getITerms]] == 1} {
    set buffer [[driver_of $net] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      break
    }
    set upper [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upper
    incr removed
  }
  puts "$mux: on the core_clk port net again, $removed buffers ahead of it removed"
}

# Subtrees that come out early get buffers at their root, up to the mean arrival below the latest mux, and the
# last of them is sized to land nearest to it. Only the functional clocks pass the muxes while they are measured.
proc balance_subtrees {muxes} {
  set block [ord::get_db_block]
  foreach mux $muxes {
    set subtree($mux) [subtree_registers [[[$block findInst $mux.u_cell] findITerm Y] getNet]]
  }
  set_case_analysis 0 [get_ports test_mode]
  estimate_parasitics -placement
  set target 0.0
  foreach mux $muxes {
    set below($mux) [below_mux $mux $subtree($mux)]
    set target [expr {max($target, $below($mux))}]
  }
  puts [join [lmap mux $muxes { format "%s %.1f" $mux $below($mux) }] ", "]
  set pad_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set pads 0
  foreach mux $muxes {
    set last ""
    while {$target - $below($mux) > 9.0 && $pads < 60} {
      set root [[[$block findInst $mux.u_cell] findITerm Y] getNet]
      set last [insert_buffer -net [$root getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${mux}_pad \
        -net_name ${mux}_pad]
      incr pads
      estimate_parasitics -placement
      set below($mux) [below_mux $mux $subtree($mux)]
    }
    if {$last == ""} {
      continue
    }
    set best_size ""
    set best_gap 0.0
    foreach size $pad_sizes {
      replace_cell $last $size
      set gap [expr {abs($target - [below_mux $mux $subtree($mux)])}]
      if {$best_size == "" || $gap < $best_gap} {
        set best_size $size
        set best_gap $gap
      }
    }
    replace_cell $last $best_size
    set below($mux) [below_mux $mux $subtree($mux)]
  }
  puts [join [lmap mux $muxes { format "%s %.1f" $mux $below($mux) }] ", "]
  unset_case_analysis [get_ports test_mode]
  puts "subtree root buffers: $pads"
}

set muxes {u_core_mux0 u_core_mux1 u_core_mux2 u_core_mux3 u_ring_mux}
balance_subtrees $muxes

# The tree builder can leave a clock port that drives a few registers without a tree, which sign-off
# refuses, so such a port gets one buffer.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm == "NULL" || [$bterm getIoType] != "INPUT"} {
      continue
    }
    set net [$bterm getNet]
    set direct 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] == "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set direct 1
      }
    }
    if {$direct} {
      set root [get_name $clock]_root
      insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name $root -net_name $root
      puts "clock [get_name $clock]: root buffer on [$net getName]"
    }
  }
}

# Hold into the SRAM pins (50 ps in their Liberty) fails where an address bit leaves its register through a
# single cell. Repair pads such a path at the macro pin, where the long paths arrive too, and gives up. The
# pad goes right behind the launching register instead, where the setup slack is large.
proc pad_macro_hold {margin} {
  set pads 0
  for {set round 0} {$round < 10} {incr round} {
    estimate_parasitics -placement
    set loads {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      if {![string match fake* [get_property [get_cells -of_objects $endpoint] ref_name]]} {
        continue
      }
      set points [get_property $path points]
      if {[llength $points] < 3} {
        continue
      }
      set load [get_property [lindex $points 1] pin]
      set setup [get_property $load slack_max]
      if {[string is double -strict $setup] && $setup > 50.0} {
        dict set loads [get_full_name $load] $load
      }
    }
    if {[dict size $loads] == 0} {
      break
    }
    foreach load [dict values $loads] {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $load -buffer_name macro_hold -net_name macro_hold
      incr pads
    }
  }
  puts "hold pads behind registers that feed SRAM pins: $pads"
}

# Port budgets count from the mean register arrival, so the constraints are read again on the built tree.
# The flow's SDC variable is gone by now, hence a variable of its own.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)

# test_mode and test_scan_en change only while test_clk is stopped, and every sign-off mode holds them by case
# analysis, so their paths (the clock muxes' gating checks among them) get no hold repair.
set_false_path -hold -from [get_ports {test_mode test_scan_en}]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

source [file join [file dirname [info script]] scan_hold.tcl]
scan_hold_off
repair_timing_helper
detailed_placement

# repair resizes the tree a little, so the subtrees are evened out again
balance_subtrees $muxes
pad_macro_hold $::env(MACRO_HOLD_SLACK_MARGIN)
scan_hold_on
pad_scan_hold $::env(SCAN_HOLD_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_def $::env(RESULTS_DIR)/4_cts.def
