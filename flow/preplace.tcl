global rows taken dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# rows by their lower edge, and the cells already in them (taps and end caps)
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] $row
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![$inst isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc overlaps {spans left right} {
  foreach span $spans {
    if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
      return 1
    }
  }
  return 0
}

# put a cell in the row nearest to y, at the first free sites east of x, and fix it there
proc place_near {inst x y} {
  global rows taken dbu
  set width [[$inst getMaster] getWidth]
  set target_x [expr {round($x * $dbu)}]
  set target_y [expr {round($y * $dbu)}]
  set best ""
  set best_distance 0
  foreach row_y [dict keys $rows] {
    foreach row [dict get $rows $row_y] {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      if {$target_x + $width > [$box xMax] || $target_x < [$box xMin] - 10 * $dbu} {
        continue
      }
      set distance [expr {abs($row_y - $target_y)}]
      if {$best == "" || $distance < $best_distance} {
        set best $row
        set best_distance $distance
      }
    }
  }
  if {$best == ""} {
    error "no row for [$inst getName] near $x $y"
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set row_y [$box yMin]
  set spans {}
  if {[dict exists $taken $row_y]} {
    set spans [dict get $taken $row_y]
  }
  set left [expr {[$box xMin] + $site * int(ceil(max(0, $target_x - [$box xMin]) / double($site)))}]
  while {[overlaps $spans $left [expr {$left + $width}]]} {
    incr left $site
  }
  if {$left + $width > [$box xMax]} {
    error "row full for [$inst getName]"
  }
  $inst setOrient [$best getOrient]
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  dict lappend taken $row_y [list $left [expr {$left + $width}]]
}

proc pin_centre {bterm} {
  global dbu
  set box [$bterm getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# registers behind an input port or ahead of an output port, through buffers and at most two other cells
proc port_registers {bterm} {
  set input [expr {[$bterm getIoType] == "INPUT"}]
  set registers {}
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          if {($input && $pin == "D") || (!$input && $pin == "QN")} {
            lappend registers $inst
          }
          continue
        }
        if {[$iterm isOutputSignal] == $input} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getSigType] == "SIGNAL" && [$other getNet] != "NULL" && [$other getNet] != $net
              && [$other isOutputSignal] == $input} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $registers]
}

# port registers of the key and result interfaces and the core reset synchronizer's first stage beside their
# pins, in pin order; the first stage thus falls in scan group 0, against whose shift clock the constraints
# time core_rst_n in the scan modes
set register_column 1.5
set placed 0
set missing {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(key_|res_|core_rst_n$)} [$bterm getName]]} {
    continue
  }
  set registers [port_registers $bterm]
  if {[llength $registers] == 0} {
    lappend missing [$bterm getName]
    continue
  }
  lassign [pin_centre $bterm] pin_x pin_y
  foreach register $registers {
    if {![$register isFixed]} {
      place_near $register [expr {$pin_x + $register_column}] $pin_y
      incr placed
    }
  }
}
puts "port registers fixed beside their pins: $placed"
puts "ports with no register near them in the netlist: [llength $missing] $missing"

# the five clock muxes together at the clock entry, beside core_clk
set clock_pin [$block findBTerm core_clk]
lassign [pin_centre $clock_pin] clock_x clock_y
set mux_cells {}
foreach inst [$block getInsts] {
  if {[regexp {u_(core|ring)_mux\d*[./]u_(cell|select_inv)$} [$inst getName]]} {
    lappend mux_cells $inst
  }
}
if {[llength $mux_cells] != 10} {
  error "expected five clock muxes of two cells each, found [llength $mux_cells] cells"
}
set offset 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $mux_cells] {
  place_near $inst [expr {$clock_x + 6.0}] [expr {$clock_y - 1.35 + 0.27 * ($offset % 10)}]
  incr offset
}
puts [format "clock muxes fixed at %.1f %.1f" [expr {$clock_x + 6.0}] $clock_y]

# core_clk port buffer between the pin and the muxes
set clock_buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net core_clk \
  -buffer_name core_clk_port_buffer -net_name core_clk_buffered]]
place_near $clock_buffer [expr {$clock_x + 2.0}] $clock_y
$clock_buffer setDoNotTouch 1
puts "core_clk port buffer [$clock_buffer getName] fixed at [format %.1f [expr {$clock_x + 2.0}]] [format %.1f $clock_y]"

# test clock divider and shift clock buffers beside test_clk
set test_pin [$block findBTerm test_clk]
lassign [pin_centre $test_pin] test_x test_y
set divider_cells {}
foreach inst [$block getInsts] {
  if {[regexp {u_test_clocks} [$inst getName]] && [regexp {^(DFFASRHQN|BUFx4)} [[$inst getMaster] getName]]} {
    lappend divider_cells $inst
  }
}
set offset 0
foreach inst $divider_cells {
  place_near $inst [expr {$test_x + 2.0 * ($offset % 3)}] [expr {$test_y + 4.0 + 0.54 * ($offset / 3)}]
  incr offset
}
puts "divider cells fixed beside test_clk: [llength $divider_cells]"
