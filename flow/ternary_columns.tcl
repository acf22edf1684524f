set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

# entry registers and clock gates by name, and the match stage registers that close each entry's compare
set entry_count 0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp {^u_lookup\.u_ternary_array\.g_entry\[(\d+)\]\.u_entry\.} $name -> entry]} {
    lappend members($entry) $inst
    set entry_count [expr {max($entry_count, $entry + 1)}]
  } elseif {[regexp {^u_lookup\.u_ternary_array\.match_stage\[(\d+)\]} $name -> bit]} {
    lappend match_registers([expr {$bit / 4}]) $inst
  }
}
if {$entry_count == 0} {
  error "no ternary entries found"
}
for {set entry 0} {$entry < $entry_count} {incr entry} {
  if {![info exists members($entry)] || [llength $match_registers($entry)] != 4} {
    error "ternary entry $entry has no registers or not four match stage registers"
  }
}

# compare logic: the fan-in of an entry's match stage back to registers
# The key and its inverse reach every entry, so only cells that a single entry reaches join its column.
set reach [dict create]
for {set entry 0} {$entry < $entry_count} {incr entry} {
  set stack {}
  foreach register $match_registers($entry) {
    foreach iterm [[[$register findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend stack [$iterm getInst]
      }
    }
  }
  set seen [dict create]
  while {[llength $stack] > 0} {
    set inst [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set master [$inst getMaster]
    if {[dict exists $seen $inst] || [$master isSequential] || [$master isBlock] || [$inst isFixed]} {
      continue
    }
    dict set seen $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal]} {
            lappend stack [$driver getInst]
          }
        }
      }
    }
  }
  set cone($entry) [dict keys $seen]
  foreach inst $cone($entry) {
    dict incr reach $inst
  }
}
set entry_area 0.0
set widest 0
for {set entry 0} {$entry < $entry_count} {incr entry} {
  foreach inst $cone($entry) {
    if {[dict get $reach $inst] == 1} {
      lappend members($entry) $inst
    }
  }
  set area 0.0
  foreach inst $members($entry) {
    set area [expr {$area + [cell_area $inst]}]
    set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
  }
  set entry_area [expr {max($entry_area, $area)}]
}

# column width: the entry's area at the placement density over the core's height, and never narrower than
# its widest cell (a scan flop) with five sites beside it, so a compare gate or a tap still fits in a flop's row
set height [expr {[$core dy] / double($dbu)}]
set area_width [expr {$entry_area / ($height * $::env(PLACE_DENSITY))}]
set width [expr {max(round(ceil($area_width * $dbu / $site)) * $site, $widest + 5 * $site)}]

# Columns stand back to back in pairs, with a channel as wide as a column between pairs. The channels take
# the key buffers, the repair and clock buffers and the array's shared registers, which join no group; a
# channel narrower than a flop sends those registers out of the array, up to 29 um, in legalization.
set channel $width
set pair_pitch [expr {2 * $width + $channel}]

# the array starts a narrow channel east of the fixed port registers
set west [$core xMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && [string match SDFH* [[$inst getMaster] getName]] && [$box xMin] < [$core xMin] + 10 * $dbu} {
    set west [expr {max($west, [$box xMax])}]
  }
}
set west [expr {[$core xMin] + $site * int(ceil(double($west + 10 * $site - [$core xMin]) / $site))}]
set east [expr {$west + ($entry_count / 2) * $pair_pitch + ($entry_count % 2) * $pair_pitch - $channel}]

# one exclusive region a column, entry 0 at the west
for {set entry 0} {$entry < $entry_count} {incr entry} {
  set left [expr {$west + ($entry / 2) * $pair_pitch + ($entry % 2) * $width}]
  set region [odb::dbRegion_create $block "ternary_entry_$entry"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left [$core yMin] [expr {$left + $width}] [$core yMax]
  set group [odb::dbGroup_create $region "ternary_entry_$entry"]
  foreach inst $members($entry) {
    $group addInst $inst
  }
}

puts [format "ternary columns: %d entries of %d cells and %.1f um2, %.2f um wide for the area, %.3f um wide, pairs %.3f um apart" \
  $entry_count [llength $members(0)] $entry_area $area_width [expr {$width / double($dbu)}] [expr {$pair_pitch / double($dbu)}]]
puts [format "ternary columns: x %.3f to %.3f um, %.1f um high" [expr {$west / double($dbu)}] [expr {$east / double($dbu)}] $height]
