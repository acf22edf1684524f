set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock muxes and the scan group each one selects
set mux_group [dict create]
foreach inst [$block getInsts] {
  if {![regexp {u_(core|ring)_mux\d*[./]u_cell$} [$inst getName]]} {
    continue
  }
  set shift_driver [driver_of [[$inst findITerm B1] getNet]]
  if {$shift_driver == "" || ![regexp {u_shift_buffer(\d)} [[$shift_driver getInst] getName] -> group]} {
    error "cannot tell the scan group of clock mux [$inst getName]"
  }
  dict set mux_group [[$inst findITerm Y] getNet] $group
}
if {[dict size $mux_group] != 5} {
  error "expected five clock muxes, found [dict size $mux_group]"
}

# follow a clock pin up through buffers, inverters and clock gates to its mux
proc clock_group {iterm mux_group} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net != "NULL"} {incr depth} {
    if {[dict exists $mux_group $net]} {
      return [dict get $mux_group $net]
    }
    set driver [driver_of $net]
    if {$driver == ""} {
      return -1
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return -1
    }
  }
  return -1
}

# The write clock switch's ring gate takes test_mode on its test enable, which synthesis may buffer.
proc from_test_mode {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "test_mode"} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver == "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# each group's scan enable: the net of that name, else the one net that is not tied off or test_mode on the test
# enables of the group's clock gates
for {set group 0} {$group < 4} {incr group} {
  set named {}
  foreach net [$block getNets] {
    if {[regexp "scan_enable\\\\?\\\[$group\\\\?\\\]$" [$net getName]]} {
      lappend named $net
    }
  }
  set gated {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]
        && [clock_group [$inst findITerm CLK] $mux_group] == $group} {
      set net [[$inst findITerm SE] getNet]
      set driver [driver_of $net]
      if {$driver != "" && ![string match TIE* [[[$driver getInst] getMaster] getName]]
          && ![from_test_mode $net]} {
        lappend gated $net
      }
    }
  }
  set gated [lsort -unique $gated]
  if {[llength $named] == 1} {
    set scan_enable($group) [lindex $named 0]
  } elseif {[llength $named] == 0 && [llength $gated] == 1} {
    set scan_enable($group) [lindex $gated 0]
  } else {
    error "group $group: [llength $named] nets named scan_enable, [llength $gated] nets on its clock gates' test enables"
  }
  puts "group $group scan enable: [$scan_enable($group) getName]"
}

# DFFHQNx<n> becomes SDFHx<n>, which keeps D, CLK and QN; SE goes to the group's enable and SI waits for stitching
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set group [clock_group [$inst findITerm CLK] $mux_group]
  if {$group < 0} {
    lappend kept [$inst getName]
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$scan_master == "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable($group)
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $kept] kept"
foreach name $kept {
  puts "  kept $name"
}

# exceptions on the old flops would be written out with empty lists, so the constraints are cleared and read
# again from their source, whose queries then find the new flops and their scan pins
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
