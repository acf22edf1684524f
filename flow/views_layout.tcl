read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]
set design [$block getName]
set work $::env(VIEWS_WORK)

# supply pins of every instance
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type == "POWER" ? "VDD" : "VSS"}]
    if {$net == "NULL" || [$net getName] != $expected} {
      puts "unconnected supply: [$inst getName] [[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are not on VDD or VSS"
}

# netlist with supplies
# Fillers are left out, since the kit's CDL has no subcircuit for them and they hold no device. Taps and
# decaps stay with their VDD and VSS, because the CDL defines both and the decaps hold transistors.
set fillers {}
set counts {filler 0 tap 0 decap 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "CORE_WELLTAP"} {
    dict incr counts tap
  } elseif {[$master getType] == "CORE_SPACER" && [string match FILLER* [$master getName]]} {
    dict incr counts filler
    if {[lsearch -exact $fillers [$master getName]] < 0} {
      lappend fillers [$master getName]
    }
  } elseif {[$master getType] == "CORE_SPACER"} {
    dict incr counts decap
  }
}
write_verilog -include_pwr_gnd -remove_cells [lsort $fillers] $work/$design.pg.v
puts "supply netlist: [dict get $counts filler] fillers left out,\
  [dict get $counts tap] taps and [dict get $counts decap] decaps kept with VDD and VSS"

# parasitics
# The kit's extraction rules hold a single model, and the flow's layer resistances do not change with
# the corner, so one extraction is written for SS, TT and FF alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
foreach corner $::env(VIEWS_CORNERS) {
  write_spef $work/${design}_$corner.spef
}

# geometry for the abstract
set dbu [$block getDbUnitsPerMicron]
set geometry [open $work/$design.geometry w]
set die [$block getDieArea]
puts $geometry "design $design $dbu"
puts $geometry "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set site [[lindex [$block getRows] 0] getSite]
puts $geometry "site [$site getName] [$site getWidth] [$site getHeight]"

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $geometry "pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName]\
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

# M8 and M9 straps, from which the supply pins under the bumps are cut
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        puts $geometry "strap $net_name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}

# layers that the block occupies, as the router's own abstract finds them
write_abstract_lef -bloat_occupied_layers $work/occupied.lef
set occupied [open $work/occupied.lef]
set in_obstruction 0
while {[gets $occupied line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer != "NULL" && [$tech_layer getType] == "ROUTING"} {
      puts $geometry "occupied $layer"
    }
  }
}
close $occupied
close $geometry
