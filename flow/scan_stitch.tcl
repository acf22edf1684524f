set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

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

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc find_inst {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "[plain_name $inst]_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

proc place_at {inst x y} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# test clock nets: group clock muxes, shift clocks and scan enables
for {set group 0} {$group < 4} {incr group} {
  set mux [find_inst $block "^u_core_mux$group\\.u_cell\$"]
  set mux_net($group) [[$mux findITerm Y] getNet]
  set shift_buffer [find_inst $block "^u_test_clocks\\.u_shift_buffer$group\\.u_cell\$"]
  set shift_net($group) [[$shift_buffer findITerm Y] getNet]
  set enable_gate [find_inst $block "^u_test_clocks\\.g_scan_enable_gate\\\[$group\\\]\\.u_gate\$"]
  set scan_enable($group) [[$enable_gate findITerm Y] getNet]
}
set ring_mux [find_inst $block {^u_ring_mux\.u_cell$}]
set ring_net [[$ring_mux findITerm Y] getNet]
set mux_root [dict create $ring_net ring]
for {set group 0} {$group < 4} {incr group} {
  dict set mux_root $mux_net($group) core
}

# scan flops by domain, and the clock gate that each hangs on
set flops {}
set ring_flops {}
set gate_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set gate ""
  set driver [driver_of $net]
  if {$driver != "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
    set net [[$gate findITerm CLK] getNet]
  }
  if {![dict exists $mux_root $net]} {
    error "scan flop [plain_name $inst] is not clocked from a clock mux"
  }
  set domain [dict get $mux_root $net]
  set flop_domain($inst) $domain
  set flop_gate($inst) $gate
  lassign [centre $inst] flop_x($inst) flop_y($inst)
  lappend flops $inst
  if {$domain == "ring"} {
    lappend ring_flops $inst
  }
  if {$gate != ""} {
    dict lappend gate_flops $gate $inst
  }
}
set total [llength $flops]
puts "scan stitch: $total scan flops, [llength $ring_flops] on the ring clock, [dict size $gate_flops] clock gates"

# sixteen chain lengths within one flop, four chains to a group
set chain_count 16
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_length($chain) [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}
for {set group 0} {$group < 4} {incr group} {
  set quota($group) 0
  for {set chain [expr {4 * $group}]} {$chain < 4 * $group + 4} {incr chain} {
    incr quota($group) $chain_length($chain)
  }
}

# the ring registers join the group whose quarter of the flops, by x, holds most of them
set by_x [lsort -real [lmap inst $flops { set flop_x($inst) }]]
set quartile_edges [lmap group {1 2 3} { lindex $by_x [expr {$group * $total / 4}] }]
set ring_votes {0 0 0 0}
foreach inst $ring_flops {
  set group 0
  foreach edge $quartile_edges {
    if {$flop_x($inst) >= $edge} {
      incr group
    }
  }
  lset ring_votes $group [expr {[lindex $ring_votes $group] + 1}]
}
set ring_group 0
for {set group 1} {$group < 4} {incr group} {
  if {[lindex $ring_votes $group] > [lindex $ring_votes $ring_group]} {
    set ring_group $group
  }
}
if {[llength $ring_flops] > $quota($ring_group)} {
  error "[llength $ring_flops] ring flops do not fit in group $ring_group of $quota($ring_group)"
}

# groups filled west to east by mean x, clock gates whole
# A gate that would overfill a group starts the next one. The group then takes whole units from the west
# edge of the next one while they fit, and the balance below fills what is left. Filled by ungated flops
# alone, group 1 took 389 of them, from x = 43 to 109 um, and overlapped group 2 by 8.9 um.
set units {}
dict for {gate gated} $gate_flops {
  if {$flop_domain([lindex $gated 0]) == "core"} {
    set sum_x 0.0
    foreach inst $gated {
      set sum_x [expr {$sum_x + $flop_x($inst)}]
    }
    lappend units [list [expr {$sum_x / [llength $gated]}] $gated]
  }
}
foreach inst $flops {
  if {$flop_domain($inst) == "core" && $flop_gate($inst) == ""} {
    lappend units [list $flop_x($inst) [list $inst]]
  }
}
set units [lsort -real -index 0 $units]

for {set group 0} {$group < 4} {incr group} {
  set capacity($group) $quota($group)
  set count($group) 0
}
set capacity($ring_group) [expr {$quota($ring_group) - [llength $ring_flops]}]
set group 0
set placed {}
foreach unit $units {
  set unit_flops [lindex $unit 1]
  while {$group < 3 && $count($group) + [llength $unit_flops] > $capacity($group)} {
    incr group
  }
  foreach inst $unit_flops {
    set flop_group($inst) $group
  }
  incr count($group) [llength $unit_flops]
  lappend placed $group
}
for {set group 0} {$group < 3} {incr group} {
  set next [expr {$group + 1}]
  set looked 0
  for {set index 0} {$index < [llength $units] && $looked < 8} {incr index} {
    if {[lindex $placed $index] != $next} {
      continue
    }
    incr looked
    set unit_flops [lindex $units $index 1]
    if {[llength $unit_flops] > $capacity($group) - $count($group) || [[lindex $unit_flops 0] isFixed]} {
      continue
    }
    foreach inst $unit_flops {
      set flop_group($inst) $group
    }
    incr count($group) [llength $unit_flops]
    incr count($next) -[llength $unit_flops]
    lset placed $index $group
  }
}
foreach inst $ring_flops {
  set flop_group($inst) $ring_group
}
incr count($ring_group) [llength $ring_flops]

# balance by ungated core flops, nearest the edge first
# Pushes east run west to east and pulls west run east to west, so a group can pass on flops that it
# has just received. Fixed flops (the port registers) never move.
set surplus 0
set pushes {}
set pulls {}
for {set group 0} {$group < 3} {incr group} {
  incr surplus [expr {$count($group) - $quota($group)}]
  if {$surplus > 0} {
    lappend pushes [list $group [expr {$group + 1}] $surplus]
  } elseif {$surplus < 0} {
    set pulls [linsert $pulls 0 [list [expr {$group + 1}] $group [expr {-$surplus}]]]
  }
}
for {set group 0} {$group < 4} {incr group} {
  set moved_x($group) {}
}
foreach move [concat $pushes $pulls] {
  lassign $move from to number
  set candidates {}
  foreach inst $flops {
    if {$flop_group($inst) == $from && $flop_domain($inst) == "core" && $flop_gate($inst) == "" && ![$inst isFixed]} {
      lappend candidates [list $flop_x($inst) $inst]
    }
  }
  set candidates [lsort -real [expr {$to > $from ? "-decreasing" : "-increasing"}] -index 0 $candidates]
  if {[llength $candidates] < $number} {
    error "scan groups: group $from has [llength $candidates] ungated flops to give group $to, $number needed"
  }
  foreach entry [lrange $candidates 0 [expr {$number - 1}]] {
    set flop_group([lindex $entry 1]) $to
    lappend moved_x($to) [lindex $entry 0]
  }
}

# synchronizer pairs: a first stage's scan output may feed its own second stage alone
set stem_flop [dict create]
foreach inst $flops {
  regexp {^[^$]*} [plain_name $inst] stem
  dict set stem_flop $stem $inst
}
set second_stage [dict create]
set first_stage [dict create]
foreach inst $flops {
  if {![regexp {^(.*_sync)\.stage1(\[\d+\])?\$} [plain_name $inst] -> prefix index]} {
    continue
  }
  set partner ""
  foreach name [list $prefix.sync_out$index $prefix.stage2$index] {
    if {[dict exists $stem_flop $name]} {
      set partner [dict get $stem_flop $name]
    }
  }
  if {$partner == "" || $flop_domain($partner) != $flop_domain($inst) || $flop_gate($partner) != "" || $flop_gate($inst) != ""} {
    error "scan stitch: [plain_name $inst] has no ungated second stage on its own clock"
  }
  dict set second_stage $inst $partner
  dict set first_stage $partner $inst
}

# a pair split between groups moves to one of them, and the nearest ungated flop goes the other way
set regrouped 0
dict for {first second} $second_stage {
  if {$flop_group($first) == $flop_group($second)} {
    continue
  }
  set mover $first
  set partner $second
  if {[$first isFixed]} {
    set mover $second
    set partner $first
  }
  if {[$mover isFixed]} {
    error "scan stitch: both stages of [plain_name $first] are fixed in different groups"
  }
  set from $flop_group($mover)
  set to $flop_group($partner)
  set back ""
  set best -1
  foreach inst $flops {
    if {$flop_group($inst) != $to || $flop_domain($inst) != "core" || $flop_gate($inst) != "" || [$inst isFixed]
        || [dict exists $second_stage $inst] || [dict exists $first_stage $inst]} {
      continue
    }
    set distance [expr {abs($flop_x($inst) - $flop_x($mover))}]
    if {$best < 0 || $distance < $best} {
      set back $inst
      set best $distance
    }
  }
  if {$back == ""} {
    error "scan stitch: group $to has no ungated flop to give group $from"
  }
  set flop_group($mover) $to
  set flop_group($back) $from
  incr regrouped
}
puts "scan stitch: [dict size $second_stage] synchronizer pairs, $regrouped joined across groups"

for {set group 0} {$group < 4} {incr group} {
  set members($group) {}
}
foreach inst $flops {
  lappend members($flop_group($inst)) $inst
}
for {set group 0} {$group < 4} {incr group} {
  if {[llength $members($group)] != $quota($group)} {
    error "scan groups: group $group holds [llength $members($group)] flops, $quota($group) needed"
  }
}

# flop clocks: an ungated core flop moves to its group's mux, and SE takes the group's scan enable
foreach inst $flops {
  set group $flop_group($inst)
  if {$flop_domain($inst) == "core" && $flop_gate($inst) == ""} {
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $mux_net($group)
  }
  set iterm [$inst findITerm SE]
  $iterm disconnect
  $iterm connect $scan_enable($group)
}

# each clock gate moves whole to the group of its registers
dict for {gate gated} $gate_flops {
  set group $flop_group([lindex $gated 0])
  foreach inst $gated {
    if {$flop_group($inst) != $group} {
      error "scan groups: clock gate [plain_name $gate] has registers in groups $group and $flop_group($inst)"
    }
  }
  if {$flop_domain([lindex $gated 0]) == "core"} {
    set iterm [$gate findITerm CLK]
    $iterm disconnect
    $iterm connect $mux_net($group)
  }
  set iterm [$gate findITerm SE]
  $iterm disconnect
  $iterm connect $scan_enable($group)
}

# clock gates without scan flops (the FIFO write clock) follow the quarter of the flops that they stand in
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $gate_flops $inst]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $mux_root $clock_net] || [dict get $mux_root $clock_net] == "ring"} {
    continue
  }
  set x [lindex [centre $inst] 0]
  set group 0
  foreach edge $quartile_edges {
    if {$x >= $edge} {
      incr group
    }
  }
  set iterm [$inst findITerm CLK]
  $iterm disconnect
  $iterm connect $mux_net($group)
}

# the ring mux shifts with the group that holds the ring registers
set iterm [$ring_mux findITerm B1]
$iterm disconnect
$iterm connect $shift_net($ring_group)

# buffers left without loads by the moves
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {$inst == "NULL" || [$inst isDoNotTouch] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net != "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
}
puts "scan stitch: $removed unloaded buffers removed"

# chain order: each chain takes a quarter of its group by x, runs north on the west half of it and south
# on the east half, so both ends lie near the south pins; ring flops go together at the north turn
proc serpentine_sort {entries direction} {
  set stripe 2.16
  set keyed {}
  foreach entry $entries {
    lassign $entry x y inst
    set row [expr {int(floor($y / $stripe))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$direction * $row}] $along $inst]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 2 }]
}

for {set group 0} {$group < 4} {incr group} {
  set units {}
  foreach inst $members($group) {
    if {[dict exists $second_stage $inst]} {
      continue
    }
    set unit [list $inst]
    if {[dict exists $first_stage $inst]} {
      set unit [list [dict get $first_stage $inst] $inst]
    }
    lappend units [list $flop_x($inst) $unit]
  }
  set units [lsort -real -index 0 $units]
  for {set chain [expr {4 * $group}]} {$chain < 4 * $group + 4} {incr chain} {
    # a pair that would overrun the chain waits for the next, and the next single flop takes its place
    set column {}
    while {[llength $column] < $chain_length($chain)} {
      set room [expr {$chain_length($chain) - [llength $column]}]
      set pick 0
      while {$pick < [llength $units] && [llength [lindex $units $pick 1]] > $room} {
        incr pick
      }
      if {$pick == [llength $units]} {
        error "scan stitch: chain $chain can't be filled to $chain_length($chain) flops"
      }
      lappend column {*}[lindex $units $pick 1]
      set units [lreplace $units $pick $pick]
    }
    set core_part {}
    set ring_part {}
    foreach inst $column {
      if {$flop_domain($inst) == "ring"} {
        lappend ring_part [list $flop_x($inst) $flop_y($inst) $inst]
      } else {
        lappend core_part [list $flop_x($inst) $flop_y($inst) $inst]
      }
    }
    set half [expr {[llength $core_part] / 2}]
    set order [concat \
      [serpentine_sort [lrange $core_part 0 [expr {$half - 1}]] 1] \
      [serpentine_sort $ring_part -1] \
      [serpentine_sort [lrange $core_part $half end] -1]]

    # every first stage directly ahead of its own second stage
    set paired {}
    foreach inst $order {
      if {[dict exists $second_stage $inst]} {
        continue
      }
      if {[dict exists $first_stage $inst]} {
        lappend paired [dict get $first_stage $inst]
      }
      lappend paired $inst
    }
    set chain_order($chain) $paired
  }
}

# stitch: scan input, flops, and a gate with test_mode to the scan output, with a lockup latch wherever a
# chain passes between the ring and core subtrees
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set test_mode_net [[$block findBTerm test_mode] getNet]
set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $record "chain\tgroup\tposition\tinstance\tdomain\tinverted"
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set group [expr {$chain / 4}]
  set scan_in [$block findBTerm "test_scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "test_scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous ""
  set position 0
  foreach inst $chain_order($chain) {
    if {$previous != "" && $flop_domain($previous) != $flop_domain($inst)} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_chain${chain}_$position"]
      [$latch findITerm D] connect $net
      if {$flop_domain($previous) == "ring"} {
        [$latch findITerm CLK] connect $ring_net
      } else {
        [$latch findITerm CLK] connect $mux_net($group)
      }
      set net [output_net $block $latch Q]
      place_at $latch $flop_x($inst) $flop_y($inst)
      incr latches
    }
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $net
    puts $record "$chain\t$group\t$position\t[plain_name $inst]\t$flop_domain($inst)\t[expr {$position % 2}]"
    set net [output_net $block $inst QN]
    set previous $inst
    incr position
  }

  # the scan output replaces its tie-low cell and stays low while test_mode is low
  set scan_out [$block findBTerm "test_scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  set tie [driver_of $out_net]
  if {$tie != ""} {
    if {![string match TIELO* [[[$tie getInst] getMaster] getName]] || [llength [$out_net getITerms]] != 1} {
      error "test_scan_out\[$chain\] is driven by [plain_name [$tie getInst]], not by a tie cell of its own"
    }
    odb::dbInst_destroy [$tie getInst]
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $out_net
  set pin_box [$scan_out getBBox]
  place_at $gate [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMax] / double($dbu) + 3.0}]

  # port buffer between the gate and the pin
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$out_net getName] \
    -buffer_name scan_out_buffer$chain -net_name scan_out_gated$chain]]
  place_at $buffer [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMax] / double($dbu) + 1.0}]
  $buffer setDoNotTouch 1
  puts $record "$chain\t$group\t$position\ttest_scan_out\[$chain\]\tport\t[expr {$position % 2}]"
}
close $record

# groups and chains, with the x range of each group's middle 80% and its share of its own quarter
set summary [open $::env(RESULTS_DIR)/scan_groups.txt w]
puts $summary "ring registers in group $ring_group: [llength $ring_flops] (band votes $ring_votes)"
puts $summary [format "quarter edges by flop x: %.2f %.2f %.2f um" {*}$quartile_edges]
for {set group 0} {$group < 4} {incr group} {
  set xs [lsort -real [lmap inst $members($group) { set flop_x($inst) }]]
  set last [expr {[llength $xs] - 1}]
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
  set lengths [lmap chain {0 1 2 3} { llength $chain_order([expr {4 * $group + $chain}]) }]
  puts $summary [format "group %d: %d flops, chains %s, mean x %.2f um, middle 80%% %.2f to %.2f um, %.0f%% in its quarter" \
    $group [llength $xs] $lengths [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $low($group) $high($group) \
    [expr {100.0 * $inside / [llength $xs]}]]
  if {[llength $moved_x($group)] > 0} {
    puts $summary [format "  %d ungated flops moved in from x %.2f to %.2f um" [llength $moved_x($group)] \
      [tcl::mathfunc::min {*}$moved_x($group)] [tcl::mathfunc::max {*}$moved_x($group)]]
  }
}
for {set group 1} {$group < 4} {incr group} {
  set previous [expr {$group - 1}]
  puts $summary [format "groups %d and %d overlap by %.2f um" $previous $group [expr {max(0.0, $high($previous) - $low($group))}]]
}
puts $summary "lockup latches: $latches, clock gates: [dict size $gate_flops], none copied"
close $summary
puts [exec cat $::env(RESULTS_DIR)/scan_groups.txt]
