source [file join [file dirname [info script]] clock_subtrees.tcl]

# The key registers' hold in shift mode at FF sets how much padding their port paths carry, and that padding
# costs about 2.5 times as much at SS, so their clock leaves are brought forward to the earliest key leaf
# less KEY_CLOCK_ADVANCE ps. No key leaf is clocked more than KEY_CLOCK_BOUND ps ahead of the core_clk
# mean, which keeps the port registers within the 30 ps that the clock plan allows.
proc key_clock_leaves {} {
  set block [ord::get_db_block]
  set leaves [dict create]
  set ports [get_ports {key_valid key_data[*] key_tag[*]}]
  foreach path [find_timing_paths -from $ports -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $path endpoint]]]]
    if {$inst == "NULL" || [$inst isBlock]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock == "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/CLK"]
    dict set leaves [[$clock getNet] getName] [get_full_name $pin] $pin
  }
  set result [dict create]
  dict for {net pins} $leaves {
    dict set result $net [dict values $pins]
  }
  return $result
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc advance_key_clock {advance bound} {
  set block [ord::get_db_block]
  set_case_analysis 0 [get_ports test_mode]
  estimate_parasitics -placement

  # core_clk mean over every register below the four core muxes
  set core {}
  foreach mux {u_core_mux0 u_core_mux1 u_core_mux2 u_core_mux3} {
    lappend core {*}[subtree_registers [[[$block findInst $mux.u_cell] findITerm Y] getNet]]
  }
  set core_mean [mean_arrival $core]

  set leaves [key_clock_leaves]
  set earliest ""
  foreach {net pins} $leaves {
    set arrival($net) [mean_arrival $pins]
    if {$earliest == "" || $arrival($net) < $earliest} {
      set earliest $arrival($net)
    }
  }
  set all_pins [concat {*}[dict values $leaves]]
  set times [lmap pin $all_pins { get_property $pin arrival_max_rise }]
  puts [format "key clock: key registers %.1f to %.1f ps, mean %.1f ps" [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times] [mean_arrival $all_pins]]
  set goal [expr {max($earliest - $advance, $core_mean - $bound)}]
  puts [format "key clock: %d leaves, core_clk mean %.1f ps, earliest key leaf %.1f ps, goal %.1f ps" \
    [dict size $leaves] $core_mean $earliest $goal]

  # tree nets that drive the key leaves' buffers, and the nets one level above them
  set candidates {}
  foreach {name pins} $leaves {
    set parent [[[[driver_of_inst_net [$block findNet $name]] getInst] findITerm A] getNet]
    lappend candidates [$parent getName]
    set parent_driver [driver_of_inst_net $parent]
    if {$parent_driver != "" && [string match BUF* [[[$parent_driver getInst] getMaster] getName]]} {
      lappend candidates [[[[$parent_driver getInst] findITerm A] getNet] getName]
    }
  }
  set candidates [lsort -unique $candidates]

  # each late leaf's buffer goes onto the candidate that lands it nearest the goal and no more than 4 ps
  # ahead of it, the latest leaf first
  set moved 0
  set order [lsort -real -decreasing -index 1 [lmap name [dict keys $leaves] { list $name $arrival($name) }]]
  foreach entry $order {
    set name [lindex $entry 0]
    set pins [dict get $leaves $name]
    if {$arrival($name) - $goal <= 4.0} {
      continue
    }
    set leaf_buffer [[driver_of_inst_net [$block findNet $name]] getInst]
    if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
      continue
    }
    set input [$leaf_buffer findITerm A]
    set parent [$input getNet]
    set best [$parent getName]
    set best_gap [expr {abs($arrival($name) - $goal)}]
    foreach candidate $candidates {
      if {$candidate == [$parent getName]} {
        continue
      }
      $input disconnect
      $input connect [$block findNet $candidate]
      estimate_parasitics -placement
      set after [mean_arrival $pins]
      set gap [expr {abs($after - $goal)}]
      if {$after >= $goal - 4.0 && $gap < $best_gap} {
        set best $candidate
        set best_gap $gap
      }
    }
    $input disconnect
    $input connect [$block findNet $best]
    estimate_parasitics -placement
    if {$best == [$parent getName]} {
      puts [format "key clock: %-28s %.1f ps, left on %s" $name $arrival($name) $best]
      continue
    }
    incr moved
    puts [format "key clock: %-28s %.1f -> %.1f ps, from %s" $name $arrival($name) [mean_arrival $pins] $best]
  }
  set all_pins [concat {*}[dict values $leaves]]
  set times [lmap pin $all_pins { get_property $pin arrival_max_rise }]
  puts [format "key clock leaves moved: %d; key registers %.1f to %.1f ps, mean %.1f ps, core_clk mean %.1f ps" \
    $moved [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean_arrival $all_pins] $core_mean]
  unset_case_analysis [get_ports test_mode]
}

proc driver_of_inst_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

advance_key_clock $::env(KEY_CLOCK_ADVANCE) $::env(KEY_CLOCK_BOUND)
