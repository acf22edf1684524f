set utilization_target 46.0
set utilization_tolerance 3.0
set aspect_target 1.6
set aspect_tolerance 0.01
set port_register_reach 20.0
set clock_mux_reach 15.0
set top_signal_layer M7

set passed 0
set failed 0

proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# flow settings
set settings [dict create]
# CHECK_CONFIG lists the settings files in the order that make reads them, so a later one overrides
foreach file $::env(CHECK_CONFIG) {
  set config [open $file]
  foreach line [split [read $config] \n] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}
foreach name {DIE_AREA CORE_AREA MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $name]} {
    result 0 settings "$name is not set in $::env(CHECK_CONFIG)"
    dict set settings $name {}
  }
}
result [expr {[dict get $settings MAX_ROUTING_LAYER] == $top_signal_layer}] routing_layer \
  "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], signals stay on M1 to $top_signal_layer"

# placed design
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc same_box {a b} {
  foreach x $a y $b {
    if {abs($x - $y) > 0.001} {
      return 0
    }
  }
  return 1
}

# outline
set die [box_microns [$block getDieArea]]
set core [box_microns [$block getCoreArea]]
result [same_box $die [dict get $settings DIE_AREA]] die_area "die $die, setting [dict get $settings DIE_AREA]"
result [same_box $core [dict get $settings CORE_AREA]] core_area "core $core, setting [dict get $settings CORE_AREA]"
lassign $die die_left die_bottom die_right die_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set aspect [expr {$die_height / $die_width}]
result [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance}] aspect \
  [format "height %.3f over width %.3f is %.4f, target %.2f within %.0f%%, long edge west" \
    $die_height $die_width $aspect $aspect_target [expr {100 * $aspect_tolerance}]]

# utilization: cells, taps and macros over the core, fill and decap left out
set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
  [format "%.1f%% (%.0f of %.0f um2), target %.0f%% within %.0f points" \
    $utilization $used $core_area $utilization_target $utilization_tolerance]
result [expr {$unplaced == 0}] placed "$unplaced instances unplaced"

# pins: each interface on its edge, all on signal layers
set misplaced {}
set high_pins {}
set layer_limit [[[$block getTech] findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] != "SIGNAL"} {
    continue
  }
  if {[regexp {^(key_|res_|core_)} $name]} {
    set edge west
  } elseif {[regexp {^ring_} $name]} {
    set edge north
  } elseif {[regexp {^test_} $name]} {
    set edge south
  } else {
    lappend misplaced "$name (no edge planned)"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name (not placed)"
    continue
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      lassign [box_microns $shape] left bottom right top
      switch $edge {
        west  { set on_edge [expr {abs($left - $die_left) < 0.001}] }
        north { set on_edge [expr {abs($top - $die_top) < 0.001}] }
        south { set on_edge [expr {abs($bottom - $die_bottom) < 0.001}] }
      }
      if {!$on_edge} {
        lappend misplaced "$name (not on the $edge edge)"
      }
      if {[[$shape getTechLayer] getRoutingLevel] > $layer_limit} {
        lappend high_pins $name
      }
    }
  }
}
result [expr {[llength $misplaced] == 0}] pin_edges "[llength $misplaced] misplaced [lrange $misplaced 0 9]"
result [expr {[llength $high_pins] == 0}] pin_layers "[llength $high_pins] pins above $top_signal_layer [lrange $high_pins 0 9]"

# macros: planned orientation, inside the core and clear of cells and rows within the keep-out
set plan {
  fakeram_256x64     {u_lookup\.u_tree_engine\.g_level\[\d\]\.}  R0 4
  fakeram7_256x256   {u_lookup\.u_leaf_match\.g_slot\[0\]\.}     R180 1
  fakeram7_256x256   {u_lookup\.u_leaf_match\.g_slot\[1\]\.}     MY 1
  fakeram7_256x256   {u_lookup\.u_leaf_match\.g_slot\[2\]\.}     MX 1
  fakeram7_256x256   {u_lookup\.u_leaf_match\.g_slot\[3\]\.}     R0 1
  fakeram_256x64     {^u_location_map\.}                         MY 1
  fakeregfile_128x64 {^u_cmd_fifo\.}                             R0 1
}
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set matched 0
foreach {master pattern orient count} $plan {
  set found 0
  foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] != $master || ![regexp $pattern $name]} {
      continue
    }
    incr found
    result [expr {[$inst getOrient] == $orient}] macro_orientation "$name is [$inst getOrient], planned $orient"
  }
  result [expr {$found == $count}] macro_count "$found $master matching $pattern, planned $count"
  incr matched $found
}
result [expr {$matched == [llength $macros]}] macro_plan "$matched of [llength $macros] macros are in the plan"

set keepout_cells {}
set keepout_rows 0
set outside {}
foreach inst $macros {
  lassign [box_microns [$inst getBBox]] left bottom right top
  if {$left < [lindex $core 0] - 0.001 || $bottom < [lindex $core 1] - 0.001
      || $right > [lindex $core 2] + 0.001 || $top > [lindex $core 3] + 0.001} {
    lappend outside [$inst getName]
  }
  set keep [list [expr {$left - $halo_x}] [expr {$bottom - $halo_y}] [expr {$right + $halo_x}] [expr {$top + $halo_y}]]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    lassign [box_microns [$other getBBox]] other_left other_bottom other_right other_top
    if {$other_left < [lindex $keep 2] - 0.001 && $other_right > [lindex $keep 0] + 0.001
        && $other_bottom < [lindex $keep 3] - 0.001 && $other_top > [lindex $keep 1] + 0.001} {
      lappend keepout_cells [$other getName]
    }
  }
  foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] row_left row_bottom row_right row_top
    if {$row_left < [lindex $keep 2] - 0.001 && $row_right > [lindex $keep 0] + 0.001
        && $row_bottom < [lindex $keep 3] - 0.001 && $row_top > [lindex $keep 1] + 0.001} {
      incr keepout_rows
    }
  }
}
result [expr {[llength $outside] == 0}] macro_inside "[llength $outside] macros outside the core $outside"
result [expr {[llength $keepout_cells] == 0 && $keepout_rows == 0}] macro_keepout \
  "keep-out $halo_x um across, $halo_y um along: [llength $keepout_cells] cells and $keepout_rows rows inside [lrange $keepout_cells 0 4]"

# port registers beside their pins
proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# registers reached from a port through at most two cells, and through the buffers that repair adds on a
# routed design
proc port_registers {bterm} {
  set registers {}
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
    set next {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] != ([$bterm getIoType] == "INPUT") && [regexp {^(hold|rebuffer|load_slew|split)} [$inst getName]]} {
          foreach other [$inst getITerms] {
            if {[$other getSigType] == "SIGNAL" && [$other getNet] != "NULL"
                && [$other isOutputSignal] == ([$bterm getIoType] == "INPUT") && [lsearch -exact $nets [$other getNet]] < 0} {
              lappend nets [$other getNet]
            }
          }
        }
      }
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_register $inst]} {
          if {($pin == "D" && [$bterm getIoType] == "INPUT") || ($pin == "QN" && [$bterm getIoType] == "OUTPUT")} {
            lappend registers $inst
          }
          continue
        }
        if {[$iterm isOutputSignal] == ([$bterm getIoType] == "INPUT")} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getSigType] == "SIGNAL" && [$other getNet] != "NULL" && [$other getNet] != $net
              && [$other isOutputSignal] == ([$bterm getIoType] == "INPUT")} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $registers]
}

set far {}
set without {}
set farthest 0.0
foreach bterm [$block getBTerms] {
  if {![regexp {^(key_|res_|core_rst_n$)} [$bterm getName]]} {
    continue
  }
  set registers [port_registers $bterm]
  if {[llength $registers] == 0} {
    lappend without [$bterm getName]
    continue
  }
  lassign [pin_centre $bterm] pin_x pin_y
  foreach register $registers {
    lassign [inst_centre $register] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $port_register_reach} {
      lappend far "[$bterm getName] [format %.1f $distance]"
    }
  }
}
result [expr {[llength $far] == 0 && [llength $without] == 0}] port_registers \
  [format "farthest %.1f um, limit %.0f um; %d beyond %s; %d ports without a register %s" \
    $farthest $port_register_reach [llength $far] [lrange $far 0 4] [llength $without] [lrange $without 0 4]]

# clock muxes at the clock entry
set clock_pin [$block findBTerm core_clk]
set muxes {}
set far_muxes {}
if {$clock_pin != "NULL"} {
  lassign [pin_centre $clock_pin] clock_x clock_y
  foreach inst [$block getInsts] {
    if {[regexp {u_(core|ring)_mux\d*[./]u_cell$} [$inst getName]]} {
      lappend muxes $inst
      lassign [inst_centre $inst] x y
      if {abs($x - $clock_x) + abs($y - $clock_y) > $clock_mux_reach} {
        lappend far_muxes [$inst getName]
      }
    }
  }
}
result [expr {[llength $muxes] == 5 && [llength $far_muxes] == 0}] clock_muxes \
  "[llength $muxes] of 5 muxes found, [llength $far_muxes] farther than $clock_mux_reach um from core_clk $far_muxes"

# scan: every flop below a clock mux is a scan flop; only the divider and scan enable flops are not
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $master] && ![regexp {^u_test_clocks\.} [string map {\\ {}} [$inst getName]]]} {
    lappend plain [$inst getName]
  }
}
result [expr {[llength $plain] == 0}] scan_flops \
  "[llength $scan_flops] scan flops, [llength $plain] plain flops outside the divider [lrange $plain 0 4]"

# scan groups: each flop's clock traced up through buffers and clock gates to a mux
proc driver_of {net} {
  if {$net == "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_(core|ring)_mux\d*\.u_cell$} $name]} {
      return $inst
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc mux_group {mux} {
  set name [string map {\\ {}} [$mux getName]]
  if {[regexp {^u_core_mux(\d)\.} $name -> group]} {
    return $group
  }
  # on a routed design the tree's buffers stand between the shift clock's buffer and the ring mux
  set net [[$mux findITerm B1] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set shift [driver_of $net]
    if {$shift == ""} {
      return -1
    }
    if {[regexp {u_shift_buffer(\d)} [[$shift getInst] getName] -> group]} {
      return $group
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[[$shift getInst] getMaster] getName]]} {
      return -1
    }
    set net [[[$shift getInst] findITerm A] getNet]
  }
  return -1
}

set ungrouped {}
foreach inst $scan_flops {
  set mux [clock_root [[$inst findITerm CLK] getNet]]
  if {$mux == ""} {
    lappend ungrouped [$inst getName]
    set flop_group($inst) -1
    set flop_domain($inst) none
    continue
  }
  set flop_group($inst) [mux_group $mux]
  set flop_domain($inst) [expr {[string match *ring_mux* [$mux getName]] ? "ring" : "core"}]
}
result [expr {[llength $scan_flops] > 0 && [llength $ungrouped] == 0}] scan_groups \
  "[llength $ungrouped] of [llength $scan_flops] scan flops hang below no group's clock mux [lrange $ungrouped 0 4]"

# chains: from each test_scan_in through buffers, inverters and lockup latches to the next scan input,
# and at the end through the output gate to test_scan_out
proc successors {net} {
  set found {}
  set queue [list [list $net 0 0]]
  set visited [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inversions latches
    if {$net == "NULL" || [dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^test_scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend found [list port $index $inversions $latches]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master]} {
        if {$pin == "SI"} {
          lappend found [list flop $inst $inversions $latches]
        }
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inversions $latches]
      } elseif {[regexp {^INV} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}] $latches]
      } elseif {[regexp {^DLL} $master] && $pin == "D"} {
        lappend queue [list [[$inst findITerm Q] getNet] $inversions [expr {$latches + 1}]]
      } elseif {[regexp {^AND2} $master] && [regexp {^scan_out_gate} [$inst getName]] && $pin == "A"} {
        lappend queue [list [[$inst findITerm Y] getNet] $inversions $latches]
      }
    }
  }
  return $found
}

set chain_lengths {}
set chain_faults {}
set chained [dict create]
set missing_latches 0
for {set chain 0} {$chain < 16} {incr chain} {
  set group [expr {$chain / 4}]
  set bterm [$block findBTerm "test_scan_in\[$chain\]"]
  if {$bterm == "NULL"} {
    lappend chain_faults "$chain: no test_scan_in"
    lappend chain_lengths 0
    continue
  }
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set previous ""
  while {1} {
    set next [successors $net]
    if {[llength $next] != 1} {
      lappend chain_faults "$chain: [llength $next] successors after $length flops"
      break
    }
    lassign [lindex $next 0] kind target path_inversions latches
    incr inversions $path_inversions
    if {$kind == "port"} {
      if {$target != $chain} {
        lappend chain_faults "$chain: ends at test_scan_out\[$target\]"
      }
      break
    }
    if {[dict exists $chained $target]} {
      lappend chain_faults "$chain: [$target getName] is in chain [dict get $chained $target] already"
      break
    }
    dict set chained $target $chain
    if {$flop_group($target) != $group} {
      lappend chain_faults "$chain: [$target getName] is in group $flop_group($target)"
    }
    if {$previous != "" && $flop_domain($previous) != $flop_domain($target) && $latches == 0} {
      incr missing_latches
    }
    incr length
    incr inversions
    set previous $target
    set net [[$target findITerm QN] getNet]
  }
  lappend chain_lengths $length
  set chain_parity($chain) [expr {$inversions % 2}]
}
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest [tcl::mathfunc::max {*}$chain_lengths]
result [expr {[llength $chain_faults] == 0 && $longest - $shortest <= 1}] scan_chains \
  "16 chains of $shortest to $longest flops ($chain_lengths), [llength $chain_faults] faults [lrange $chain_faults 0 3]"
result [expr {[dict size $chained] == [llength $scan_flops]}] scan_coverage \
  "[dict size $chained] of [llength $scan_flops] scan flops lie in a chain"
result [expr {$missing_latches == 0}] scan_lockup \
  "$missing_latches passes between the ring and core subtrees without a lockup latch"

# chain order and parity as recorded by the stitching
if {[info exists ::env(CHECK_CHAINS)]} {
  set record [open $::env(CHECK_CHAINS)]
  set recorded [dict create]
  foreach line [lrange [split [read $record] \n] 1 end] {
    lassign [split $line \t] chain group position name domain inverted
    if {[string match test_scan_out* $name]} {
      dict set recorded $chain [list $position $inverted]
    }
  }
  close $record
  set differ {}
  for {set chain 0} {$chain < 16} {incr chain} {
    if {![dict exists $recorded $chain] || ![info exists chain_parity($chain)]
        || [dict get $recorded $chain] != [list [lindex $chain_lengths $chain] $chain_parity($chain)]} {
      lappend differ $chain
    }
  }
  result [expr {[llength $differ] == 0}] scan_record \
    "[llength $differ] chains differ in length or output parity from $::env(CHECK_CHAINS) $differ"
}

# bands: group sizes for balanced chains, groups in order west to east by mean x, and neighbours that overlap
# by less than one pair of ternary columns, measured between the middle 80% of each group's flops
set band_overlap_limit 5.0
set chain_floor [expr {[llength $scan_flops] / 16}]
set chain_ceiling [expr {($chain_floor * 16 == [llength $scan_flops]) ? $chain_floor : $chain_floor + 1}]
set all_x [lsort -real [lmap inst $scan_flops { lindex [inst_centre $inst] 0 }]]
set quartile_edges [lmap quarter {1 2 3} { lindex $all_x [expr {$quarter * [llength $all_x] / 4}] }]
for {set group 0} {$group < 4} {incr group} {
  set group_x($group) {}
}
foreach inst $scan_flops {
  if {$flop_group($inst) >= 0} {
    lappend group_x($flop_group($inst)) [lindex [inst_centre $inst] 0]
  }
}
set bands {}
set band_faults {}
set previous_mean -1e9
for {set group 0} {$group < 4} {incr group} {
  set xs [lsort -real $group_x($group)]
  set count [llength $xs]
  if {$count < 4 * $chain_floor || $count > 4 * $chain_ceiling} {
    lappend band_faults "group $group holds $count flops"
  }
  if {$count == 0} {
    set low($group) 0.0
    set high($group) 0.0
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$xs] / $count}]
  if {$mean <= $previous_mean} {
    lappend band_faults [format "group %d lies west of group %d" $group [expr {$group - 1}]]
  }
  set previous_mean $mean
  set last [expr {$count - 1}]
  set low($group) [lindex $xs [expr {int(0.1 * $last)}]]
  set high($group) [lindex $xs [expr {int(0.9 * $last)}]]
  set inside 0
  foreach x $xs {
    set quarter 0
    foreach edge $quartile_edges {
      if {$x >= $edge} {
        incr quarter
      }
    }
    if {$quarter == $group} {
      incr inside
    }
  }
  lappend bands [format "%d: %d flops, mean x %.1f um, middle 80%% %.1f to %.1f um, %.0f%% in its quarter" \
    $group $count $mean $low($group) $high($group) [expr {100.0 * $inside / $count}]]
}
set overlaps [lmap group {1 2 3} { format %.1f [expr {max(0.0, $high([expr {$group - 1}]) - $low($group))}] }]
foreach overlap $overlaps group {1 2 3} {
  if {$overlap > $band_overlap_limit} {
    lappend band_faults "groups [expr {$group - 1}] and $group overlap by $overlap um"
  }
}

# clock gates stay whole: no copy of a gate for a second group
set gates 0
set copies 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
    if {[regexp {_group\d+$} [$inst getName]]} {
      incr copies
      lappend band_faults "[$inst getName] is a copy of a clock gate"
    }
  }
}
result [expr {[llength $band_faults] == 0}] scan_bands \
  "[join $bands {; }]; overlaps of neighbours $overlaps um (limit $band_overlap_limit); $gates clock gates, $copies copied; [llength $band_faults] faults [lrange $band_faults 0 3]"

# groups that the constraints time the ports against: key, result and core reset in group 0, ring in group 3
set port_group 0
set ring_group 3
set strays {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(key_|res_|core_rst_n$)} [$bterm getName]]} {
    foreach register [port_registers $bterm] {
      if {[info exists flop_group($register)] && $flop_group($register) != $port_group} {
        lappend strays "[$register getName] in group $flop_group($register)"
      }
    }
  }
}
foreach inst $scan_flops {
  if {$flop_domain($inst) == "ring" && $flop_group($inst) != $ring_group} {
    lappend strays "[$inst getName] in group $flop_group($inst)"
  }
}
result [expr {[llength $strays] == 0}] scan_port_groups \
  "[llength $strays] port or ring registers outside the groups that the constraints assume [lrange $strays 0 3]"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
