set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {($core_bottom + $core_top) / 2.0}]

# macros by master and instance path; the path's number orders them
proc find_macros {block master pattern count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != $master} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $pattern $name -> index]} {
      lappend found [list $index $inst]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master macros matching $pattern, found [llength $found]"
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# the lower edge drops to a multiple of 2.16 um, where M4 tracks and rows meet, so the M4 pins land on track,
# and the pin edge sits on an M5 track; returns the lower edge
proc place_on_grid {inst x y orient} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set y [expr {2.16 * floor($y / 2.16 + 1e-6)}]
  if {$orient == "MY"} {
    set pin_x [expr {0.012 + 0.048 * floor(($x + $width - 0.012) / 0.048 + 1e-6)}]
    set x [expr {$pin_x + 0.012 - $width}]
  } else {
    set x [expr {0.048 * floor($x / 0.048 + 1e-6)}]
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "placed %-48s %-3s at %9.3f %9.3f" [$inst getName] $orient $x $y]
  return $y
}

set node_macros [find_macros $block fakeram_256x64 {tree_engine\.g_level\[(\d)\]} 4]
set rule_macros [find_macros $block fakeram7_256x256 {leaf_match\.g_slot\[(\d)\]} 4]
set map_macro [find_macros $block fakeram_256x64 {^u_location_map\.()} 1]
set fifo_macro [find_macros $block fakeregfile_128x64 {^u_cmd_fifo\.()} 1]

# rule SRAMs: two columns of two at the east edge, pins facing the compare channel between them
set rule_width 33.25
set rule_height 84.0
set compare_channel 24.0
set stack_gap 1.08
set east_column [expr {$core_right - $rule_width}]
set west_column [expr {$east_column - $compare_channel - $rule_width}]
set rule_upper [place_on_grid [lindex $rule_macros 0] $west_column [expr {$core_middle + $stack_gap / 2.0}] MY]
set rule_lower [expr {$rule_upper - $stack_gap - $rule_height}]
place_on_grid [lindex $rule_macros 1] $west_column $rule_lower MY
place_on_grid [lindex $rule_macros 2] $east_column $rule_upper R0
place_on_grid [lindex $rule_macros 3] $east_column $rule_lower R0

# node SRAMs: one column west of the rule SRAMs, level 0 at the top, pins facing west
set node_width 16.72
set node_height 42.0
set node_column [expr {$west_column - $stack_gap - $node_width}]
set y [expr {$core_middle + $node_height + 1.5 * $stack_gap}]
foreach macro $node_macros {
  set y [place_on_grid $macro $node_column $y R0]
  set y [expr {$y - $stack_gap - $node_height}]
}

# map SRAM and command FIFO against the north edge, pins facing a channel for the update engine and ring node
set fifo_height 33.6
set north_channel 24.0
set north_centre [expr {$node_column + $node_width / 2.0}]
place_on_grid $map_macro [expr {$north_centre - $north_channel / 2.0 - $node_width}] [expr {$core_top - $node_height}] MY
place_on_grid $fifo_macro [expr {$north_centre + $north_channel / 2.0}] [expr {$core_top - $fifo_height}] R0
