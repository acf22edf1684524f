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

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# the lower edge drops to a multiple of 2.16 um, where M4 tracks and rows meet, and the pin edge sits on an M5
# track, so the pins land on track; a vertical flip needs the lower edge 0.024 um higher; returns the lower edge
proc place_on_grid {inst x y orient} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set y [expr {2.16 * floor($y / 2.16 + 1e-6)}]
  if {$orient in {MX R180}} {
    set y [expr {$y + 0.024}]
  }
  if {$orient in {MY R180}} {
    set pin_x [expr {0.012 + 0.048 * floor(($x + $width - 0.012) / 0.048 + 1e-6)}]
    set x [expr {$pin_x + 0.012 - $width}]
  } else {
    set x [expr {0.048 * floor($x / 0.048 + 1e-6)}]
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "placed %-52s %-4s at %9.3f %9.3f" [$inst getName] $orient $x $y]
  return $y
}

set node_macros [find_macros $block fakeram_256x64 {tree_engine\.g_level\[(\d)\]} 4]
set rule_macros [find_macros $block fakeram7_256x256 {leaf_match\.g_slot\[(\d)\]} 4]
set map_macro [find_macros $block fakeram_256x64 {^u_location_map\.()} 1]
set fifo_macro [find_macros $block fakeregfile_128x64 {^u_cmd_fifo\.()} 1]

# rule SRAMs: two columns of two in the south-east, pins facing the compare channel between the columns;
# the upper pair is flipped so that all four address edges meet in the stack's middle row
lassign [master_size [lindex $rule_macros 0]] rule_width rule_height
set compare_channel 24.0
set stack_gap 1.08
set east_column [expr {$core_right - $rule_width}]
set west_column [expr {$east_column - $compare_channel - $rule_width}]
set rule_lower [expr {2.16 * ceil($core_bottom / 2.16)}]
set rule_upper [expr {$rule_lower + $rule_height + $stack_gap}]
place_on_grid [lindex $rule_macros 0] $west_column $rule_upper R180
place_on_grid [lindex $rule_macros 1] $west_column $rule_lower MY
place_on_grid [lindex $rule_macros 2] $east_column $rule_upper MX
place_on_grid [lindex $rule_macros 3] $east_column $rule_lower R0
set stack_middle [expr {$rule_lower + $rule_height + $stack_gap / 2.0}]

# node SRAMs: one column west of the rule SRAMs, level 0 at the top, pins facing west; each level's read
# pins (the lowest 18 um) face the next level's address pins, and level 3's face the rule SRAMs' address row
lassign [master_size [lindex $node_macros 0]] node_width node_height
set node_column [expr {$west_column - $stack_gap - $node_width}]
set y [expr {$stack_middle - 9.1 + 3 * ($node_height + $stack_gap)}]
foreach macro $node_macros {
  set y [place_on_grid $macro $node_column $y R0]
  set y [expr {$y - $stack_gap - $node_height}]
}

# map SRAM and command FIFO against the north edge above the rule SRAMs, pins facing a channel under the
# ring pins that holds the update engine and the ring node
lassign [master_size $fifo_macro] fifo_width fifo_height
lassign [master_size $map_macro] map_width map_height
set north_channel 24.0
set ring_pin [[$block findBTerm ring_clk] getBBox]
set north_centre [expr {([$ring_pin xMin] + [$ring_pin xMax]) / 2.0 / $dbu}]
place_on_grid $map_macro [expr {$north_centre - $north_channel / 2.0 - $map_width}] [expr {$core_top - $map_height}] MY
place_on_grid $fifo_macro [expr {$north_centre + $north_channel / 2.0}] [expr {$core_top - $fifo_height}] R0
