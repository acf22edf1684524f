set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set spread_limit 15.0
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
  set spread_limit $::env(CLOCK_SKEW_LIMIT)
}
set port_limit 30.0
if {[info exists ::env(CLOCK_PORT_LIMIT)]} {
  set port_limit $::env(CLOCK_PORT_LIMIT)
}
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# midway between the early and late arrival of a rising clock edge, in ps
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# register clock pins below a mux, through buffers, inverters and clock gates
proc subtree_registers {mux_output register_pins} {
  set found {}
  set frontier [list $mux_output]
  for {set depth 0} {$depth < 40 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach driver $frontier {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set name [get_full_name $load]
        set master [get_property [get_cells -of_objects $load] ref_name]
        if {[dict exists $register_pins $name] && ![string match ICG* $master]} {
          lappend found $load
        } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
          lappend next {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
        }
      }
    }
    set frontier $next
  }
  return $found
}

if {[catch {
  # design at SS
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram7_256x256 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
  }
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
  }
  foreach macro {fakeram_256x64 fakeram7_256x256 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_def $::env(CLOCK_SKEW_DEF)

  # Port delays are of no interest here, so the constraints are read as before the tree, which spares the
  # pass over every register that the budgets take.
  set ::clock_tree_built 0
  set constraints $project/sdc/func.sdc
  if {[info exists ::env(CLOCK_SKEW_SDC)]} {
    set constraints $::env(CLOCK_SKEW_SDC)
  }
  read_sdc $constraints
  set_propagated_clock [all_clocks]

  # extracted wires where the design is routed, else the flow's estimate
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] == "SIGNAL" && [$net getWire] != "NULL"} {
      set routed 1
      break
    }
  }
  source $platform/setRC.tcl
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  puts "clock arrivals at SS on [file tail $::env(CLOCK_SKEW_DEF)], [expr {$routed ? "extracted" : "estimated"}] wires"

  set register_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
  }

  # each subtree from its mux's output, so that the ring subtree compares with the core ones as it does in
  # the test modes, where all five muxes take the shift clocks at one place; ring_clk reaches its mux over a
  # long wire whose slew would count against it otherwise
  set below {}
  set core_arrivals {}
  puts [format "\n%-12s %9s %12s %12s %12s" subtree registers "mux (ps)" "mean (ps)" "below (ps)"]
  foreach mux {u_core_mux0 u_core_mux1 u_core_mux2 u_core_mux3 u_ring_mux} {
    set output [get_pins $mux.u_cell/Y]
    set input [arrival $output]
    set registers [subtree_registers $output $register_pins]
    if {[llength $registers] == 0} {
      error "no registers below $mux"
    }
    set times [lmap pin $registers { arrival $pin }]
    if {$mux != "u_ring_mux"} {
      lappend core_arrivals {*}$times
    }
    set subtree_mean [mean $times]
    dict set below $mux [expr {$subtree_mean - $input}]
    puts [format "%-12s %9d %12.1f %12.1f %12.1f" $mux [llength $registers] $input $subtree_mean [dict get $below $mux]]
  }
  set spread [expr {[tcl::mathfunc::max {*}[dict values $below]] - [tcl::mathfunc::min {*}[dict values $below]]}]
  puts [format "spread of the subtree means below the muxes: %.1f ps, limit %.1f ps" $spread $spread_limit]
  if {$spread > $spread_limit} {
    fail [format "subtree spread %.1f ps above %.1f ps" $spread $spread_limit]
  }

  # key and result registers against the mean core_clk arrival
  set core_mean [mean $core_arrivals]
  set port_registers {}
  foreach path [find_timing_paths -from [get_ports {key_*}] -group_path_count 1000 -endpoint_path_count 1] {
    set clock_pin [get_full_name [get_cells -of_objects [get_property $path endpoint]]]/CLK
    if {[dict exists $register_pins $clock_pin]} {
      lappend port_registers $clock_pin
    }
  }
  foreach path [find_timing_paths -to [get_ports {res_*}] -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    if {[dict exists $register_pins $start]} {
      lappend port_registers $start
    }
  }
  set port_registers [lsort -unique $port_registers]
  if {[llength $port_registers] == 0} {
    error "no port registers found"
  }
  set worst 0.0
  set worst_pin ""
  foreach name $port_registers {
    set gap [expr {[arrival [get_pins $name]] - $core_mean}]
    if {abs($gap) >= abs($worst)} {
      set worst $gap
      set worst_pin $name
    }
  }
  puts [format "\n%d key and result registers against the core_clk mean of %.1f ps: worst %+.1f ps at %s, limit %.1f ps" \
    [llength $port_registers] $core_mean $worst $worst_pin $port_limit]
  if {abs($worst) > $port_limit} {
    fail [format "port register %s %.1f ps from the mean" $worst_pin $worst]
  }
} message]} {
  fail "check could not run: $message"
}

if {$failures > 0} {
  exit 1
}
puts "PASS"
exit 0
