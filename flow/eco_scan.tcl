foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_WORK)/eco_2_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A flop is gated when a clock gate stands between it and its mux, through the tree's buffers.
proc gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
      return 0
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  error "eco: the clock of [$inst getName] has no end"
}

# chains of the start, with each flop's group and domain
set file [open $::env(ECO_BASE)/scan_chains.tsv]
gets $file
set chain_of {}
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] chain group position name domain
  if {$domain == "port"} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "eco: chain $chain names $name, which the database lacks"
  }
  lappend order($chain) $inst
  set flop_group($inst) $group
  set flop_domain($inst) $domain
  set flop_chain($inst) $chain
}
close $file
set start_flops 0
for {set chain 0} {$chain < 16} {incr chain} {
  incr start_flops [llength $order($chain)]
}

# new registers: scan flops and clock gates
set new_flops {}
set new_gates {}
set new_cells {}
set file [open $::env(ECO_WORK)/added_cells.txt]
foreach name [split [string trim [read $file]] "\n"] {
  set inst [$block findInst $name]
  lappend new_cells $inst
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend new_flops $inst
  } elseif {[string match ICG* $master]} {
    lappend new_gates $inst
  }
}
close $file

# every new register joins group 0, whose band holds the result registers
set group 0
set ungated_members {}
foreach chain [lsort -integer [array names order]] {
  foreach inst $order($chain) {
    if {$flop_group($inst) == $group && $flop_domain($inst) == "core" && ![gated $inst]} {
      lappend ungated_members $inst
    }
  }
}

proc nearest {inst candidates} {
  set best ""
  set best_distance 1e9
  foreach candidate $candidates {
    set step [distance $inst $candidate]
    if {$step < $best_distance} {
      set best $candidate
      set best_distance $step
    }
  }
  return $best
}

# Clock pins of the new gates and ungated flops join the leaf net of the nearest ungated flop of the
# group, and every scan enable pin the nearest flop's scan enable net.
set touched {}
foreach inst [concat $new_flops $new_gates] {
  set neighbour [nearest $inst $ungated_members]
  set clock [$inst findITerm CLK]
  set source [$clock getNet]
  set gate_driven 0
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] && [lsearch -exact $new_cells [$iterm getInst]] >= 0} {
      set gate_driven 1
    }
  }
  if {!$gate_driven} {
    $clock disconnect
    $clock connect [[$neighbour findITerm CLK] getNet]
    lappend touched [[$neighbour findITerm CLK] getNet]
  }
  set enable [$inst findITerm SE]
  $enable disconnect
  $enable connect [[$neighbour findITerm SE] getNet]
  lappend touched [[$neighbour findITerm SE] getNet]
}

# Rebalance: every chain must hold the mean number of flops, within one. The ungated core flops nearest
# each band edge move to the next group east by their clock, scan enable and scan-in nets alone.
set total [expr {$start_flops + [llength $new_flops]}]
set low [expr {$total / 16}]
set extra [expr {$total % 16}]
for {set group 0} {$group < 4} {incr group} {
  set count($group) 0
  for {set chain [expr {4 * $group}]} {$chain < 4 * $group + 4} {incr chain} {
    incr count($group) [llength $order($chain)]
  }
}
incr count(0) [llength $new_flops]
# the groups to the west take the longer chains
set remaining $extra
for {set group 0} {$group < 4} {incr group} {
  set longer [expr {min(4, $remaining)}]
  set target($group) [expr {4 * $low + $longer}]
  set remaining [expr {$remaining - $longer}]
}
set carried 0
for {set group 0} {$group < 3} {incr group} {
  set flow($group) [expr {$count($group) + $carried - $target($group)}]
  if {$flow($group) < 0} {
    error "eco: group $group would have to take flops from the east"
  }
  set carried $flow($group)
}
if {$count(3) + $carried != $target(3)} {
  error "eco: the groups do not add up"
}

set moved {}
for {set group 0} {$group < 3} {incr group} {
  set next [expr {$group + 1}]
  set candidates {}
  set receivers {}
  foreach chain [lsort -integer [array names order]] {
    foreach inst $order($chain) {
      if {$flop_domain($inst) != "core" || [gated $inst]} {
        continue
      }
      if {$flop_group($inst) == $next} {
        lappend receivers $inst
      }
      if {$flop_group($inst) != $group || [$inst isFixed] || [string match *sync* [$inst getName]]} {
        continue
      }
      # a flop at a chain end, or beside a lockup latch or a ring flop in its chain, stays
      set position [lsearch -exact $order($chain) $inst]
      set ok [expr {$position > 0 && $position < [llength $order($chain)] - 1}]
      foreach side {-1 1} {
        set other [lindex $order($chain) [expr {$position + $side}]]
        if {$other != "" && $flop_domain($other) != "core"} {
          set ok 0
        }
      }
      foreach iterm [list [$inst findITerm SI] [$inst findITerm QN]] {
        foreach peer [[$iterm getNet] getITerms] {
          if {[string match DLL* [[[$peer getInst] getMaster] getName]]} {
            set ok 0
          }
        }
      }
      if {$ok} {
        lappend candidates [list [lindex [centre $inst] 0] $inst]
      }
    }
  }
  set chosen [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {$flow($group) - 1}]]
  foreach item $chosen {
    set inst [lindex $item 1]
    set neighbour [nearest $inst $receivers]
    foreach pin {CLK SE} {
      set iterm [$inst findITerm $pin]
      lappend touched [$iterm getNet]
      $iterm disconnect
      $iterm connect [[$neighbour findITerm $pin] getNet]
      lappend touched [$iterm getNet]
    }
    lappend moved [list $inst $group $next]
  }
  if {[llength $chosen]} {
    puts [format "eco: %d flops move from group %d to group %d, x %.2f to %.2f um" $flow($group) $group $next \
      [lindex [lindex $chosen end] 0] [lindex [lindex $chosen 0] 0]]
  } else {
    puts "eco: no flop moves from group $group to group $next"
  }
}

# take the moved flops out of their chains: the next flop's scan input takes the moved one's
foreach item $moved {
  lassign $item inst from to
  set chain $flop_chain($inst)
  set position [lsearch -exact $order($chain) $inst]
  set following [lindex $order($chain) [expr {$position + 1}]]
  set scan_in [[$inst findITerm SI] getNet]
  set iterm [$following findITerm SI]
  lappend touched [$iterm getNet]
  $iterm disconnect
  $iterm connect $scan_in
  set order($chain) [lreplace $order($chain) $position $position]
  set flop_group($inst) $to
}

# Each flop that joins a group is spliced into the group's shortest chain, between the two neighbouring
# core flops where it adds the least wire. A synchronizer's first stage keeps its second stage next.
proc splice {inst group} {
  global order flop_domain flop_group flop_chain touched
  set best_chain ""
  for {set chain [expr {4 * $group}]} {$chain < 4 * $group + 4} {incr chain} {
    if {$best_chain == "" || [llength $order($chain)] < [llength $order($best_chain)]} {
      set best_chain $chain
    }
  }
  set chain $best_chain
  set best ""
  set best_cost 1e9
  set length [llength $order($chain)]
  for {set position 0} {$position < $length - 1} {incr position} {
    set before [lindex $order($chain) $position]
    set after [lindex $order($chain) [expr {$position + 1}]]
    if {$flop_domain($before) != "core" || $flop_domain($after) != "core" || [string match *sync* [$before getName]]} {
      continue
    }
    set linked 0
    foreach peer [[$after findITerm SI] getNet] {
      foreach iterm [$peer getITerms] {
        if {[string match DLL* [[[$iterm getInst] getMaster] getName]]} {
          set linked 1
        }
      }
    }
    if {$linked} {
      continue
    }
    set cost [expr {[distance $before $inst] + [distance $inst $after] - [distance $before $after]}]
    if {$cost < $best_cost} {
      set best $position
      set best_cost $cost
    }
  }
  if {$best == ""} {
    error "eco: no place in chain $chain for [$inst getName]"
  }
  set before [lindex $order($chain) $best]
  set after [lindex $order($chain) [expr {$best + 1}]]
  set scan_in [$inst findITerm SI]
  $scan_in disconnect
  $scan_in connect [[$before findITerm QN] getNet]
  set iterm [$after findITerm SI]
  lappend touched [$iterm getNet]
  $iterm disconnect
  $iterm connect [[$inst findITerm QN] getNet]
  lappend touched [[$inst findITerm QN] getNet] [[$before findITerm QN] getNet]
  set order($chain) [linsert $order($chain) [expr {$best + 1}] $inst]
  set flop_domain($inst) core
  set flop_group($inst) $group
  set flop_chain($inst) $chain
  return $best_cost
}

foreach inst $new_flops {
  splice $inst 0
}
foreach item $moved {
  lassign $item inst from to
  splice $inst $to
}

# chain list for the scan simulation, in the start's format
set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $record "chain\tgroup\tposition\tinstance\tdomain\tinverted"
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set group [expr {$chain / 4}]
  set position 0
  foreach inst $order($chain) {
    puts $record "$chain\t$group\t$position\t[string map {\\ {}} [$inst getName]]\t$flop_domain($inst)\t[expr {$position % 2}]"
    incr position
  }
  puts $record "$chain\t$group\t$position\ttest_scan_out\[$chain\]\tport\t[expr {$position % 2}]"
  lappend lengths [llength $order($chain)]
}
close $record
puts "eco: chains $lengths"

set out [open $::env(ECO_WORK)/scan_nets.txt w]
foreach net [lsort -unique [lmap net $touched { $net getName }]] {
  puts $out $net
}
close $out
set out [open $::env(ECO_WORK)/moved_flops.txt w]
foreach item $moved {
  lassign $item inst from to
  puts $out "[string map {\\ {}} [$inst getName]]\t$from\t$to"
}
close $out

write_db $::env(ECO_WORK)/eco_3_scan.odb
