foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# reference ungated flop of group 0 beside the result registers
set reference [$block findInst $::env(ECO_GROUP_REFERENCE)]
if {$reference == "NULL"} {
  error "eco: no reference flop $::env(ECO_GROUP_REFERENCE)"
}
set group_clock [[$reference findITerm CLK] getNet]
set group_scan_enable [[$reference findITerm SE] getNet]

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_iterm {instance pin} {
  global block
  set inst [$block findInst $instance]
  if {$inst == "NULL"} {
    error "eco: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "eco: $instance has no pin $pin"
  }
  return $iterm
}

# edits written by scripts/eco_diff.py
set added_cells {}
# Names keep their brackets escaped, as the start's names are, so that DEF, netlist and parasitics name a
# new register alike.
proc eco_cell {name master_name} {
  global block db added_cells
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    error "eco: no master $master_name"
  }
  set name [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
  odb::dbInst_create $block $master $name
  lappend added_cells $name
}

proc eco_net {name} {
  global block
  odb::dbNet_create $block $name
}

proc eco_connect {instance pin net} {
  [find_iterm $instance $pin] connect [find_net $net]
}

set reconnected {}
proc eco_reconnect {instance pin net} {
  global reconnected
  set iterm [find_iterm $instance $pin]
  set old [$iterm getNet]
  if {$old != "NULL"} {
    lappend reconnected [$old getName]
  }
  $iterm disconnect
  $iterm connect [find_net $net]
}

# Group clock and scan pins take the reference flop's nets here, for the proof; the scan stage moves them
# to the nearest leaf of the group's subtree and stitches the chains.
proc eco_special_pin {instance pin net} {
  global group_clock group_scan_enable
  switch $net {
    group {
      [find_iterm $instance $pin] connect $group_clock
    }
    scan_enable -
    scan_in {
      [find_iterm $instance $pin] connect $group_scan_enable
    }
    default {
      [find_iterm $instance $pin] connect [find_net $net]
    }
  }
}

# cells of the start, for the layout picture
set out [open $::env(ECO_WORK)/start_cells.txt w]
foreach inst [$block getInsts] {
  puts $out [$inst getName]
}
close $out

source $::env(ECO_EDITS)
puts "eco: [llength $added_cells] cells added, [llength $reconnected] pins reconnected"

# nets whose pins change, for the router
set touched $reconnected
foreach name $added_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}

# logic left driving nothing, back to the registers
set removed {}
set candidates [lsort -unique $reconnected]
while {[llength $candidates]} {
  set next {}
  foreach name $candidates {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      continue
    }
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]] || $driver == "NULL"} {
      continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master getType] != "CORE" || [string match "ICG*" [$master getName]]} {
      continue
    }
    set outputs 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getName] != $name} {
        incr outputs
      }
    }
    if {$outputs} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input != "NULL" && [$iterm isInputSignal]} {
        lappend next [$input getName]
      }
    }
    lappend removed "[$driver getName] [[$driver getMaster] getName]"
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] != "NULL" && [$iterm isInputSignal]} {
        lappend touched [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $driver
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
  }
  set candidates [lsort -unique $next]
}
puts "eco: [llength $removed] cells removed"

set out [open $::env(ECO_WORK)/removed_cells.txt w]
foreach item $removed {
  puts $out $item
}
close $out
set out [open $::env(ECO_WORK)/netlist_nets.txt w]
foreach name [lsort -unique $touched] {
  if {[$block findNet $name] != "NULL"} {
    puts $out $name
  }
}
close $out
set out [open $::env(ECO_WORK)/added_cells.txt w]
foreach item $added_cells {
  puts $out $item
}
close $out

write_db $::env(ECO_WORK)/eco_1_netlist.odb
write_verilog $::env(ECO_WORK)/eco_1_netlist.v
