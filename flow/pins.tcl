set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc bus {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# pins sit on the routing tracks of their layer: M4 rows at 0.012 + 0.048 k, M5 columns alike
proc on_track {position} {
  return [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
}

proc place_row {pins edge layer first last edge_position} {
  set count [llength $pins]
  set pitch [expr {($last - $first) / double($count)}]
  set position [expr {$first + $pitch / 2.0}]
  foreach pin $pins {
    set along [on_track $position]
    if {$edge == "west"} {
      set location [list $edge_position $along]
      set size {0.4 0.024}
    } else {
      set location [list $along $edge_position]
      set size {0.024 0.4}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# west edge, north to south: upper key half, key control and results around the clock, lower key half
set west_pins [concat \
  [bus key_data 127 64] \
  key_valid [bus key_tag 15 0] \
  res_valid res_hit [bus res_rule_id 9 0] \
  core_clk core_rst_n \
  [bus res_action 15 0] [bus res_tag 15 0] \
  [bus key_data 63 0]]
place_row [lreverse $west_pins] west M4 $core_bottom $core_top 0

# north edge, over the update channel east of the tree column: ring input west of the ring clock, output east
set north_pins [concat \
  [bus ring_in_data 31 0] ring_in_last ring_in_valid \
  ring_rst_n ring_clk \
  ring_out_valid ring_out_last [bus ring_out_data 31 0]]
set ring_span 72.0
set ring_centre [expr {0.65 * $die_width}]
place_row $north_pins north M5 [expr {$ring_centre - $ring_span / 2.0}] [expr {$ring_centre + $ring_span / 2.0}] $die_height

# south edge: each scan group's chain ports under its quarter, test clock and controls at the west end
set quarter [expr {$die_width / 4.0}]
for {set group 0} {$group < 4} {incr group} {
  set pins {}
  if {$group == 0} {
    set pins {test_clk test_mode test_scan_en test_phase[0] test_phase[1]}
  }
  for {set chain 0} {$chain < 4} {incr chain} {
    set index [expr {4 * $group + $chain}]
    lappend pins "test_scan_in\[$index\]" "test_scan_out\[$index\]"
  }
  set left [expr {$group * $quarter + 4.0}]
  set right [expr {($group + 1) * $quarter - 4.0}]
  place_row $pins south M5 $left $right 0
}
