set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { return [expr {round($value * $::dbu)}] }

# M5 strap pitch over the command FIFO macro, and the room left at its pin edge
set strap_pitch [um 1.08]
set pin_margin [um 2.0]

set fifo [$block findInst u_cmd_fifo.u_ram.u_macro]
set fifo_box [$fifo getBBox]
set fifo_left [$fifo_box xMin]
set fifo_right [$fifo_box xMax]
set fifo_bottom [$fifo_box yMin]
set fifo_top [$fifo_box yMax]
if {[$fifo getOrient] ne "R0"} { error "eco: the grid change assumes the FIFO macro at R0, with its pins on the west edge" }

# supply straps of one net on one layer that overlap a window
proc straps {net layer x0 y0 x1 y1} {
  set found {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getName] ne $layer} continue
      if {[$shape xMax] < $x0 || [$shape xMin] > $x1 || [$shape yMax] < $y0 || [$shape yMin] > $y1} continue
      lappend found [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $found
}

set via_m4_m5 [$block findVia VIA45_1_2_58_58]
set via_m5_m6 [$block findVia via5_6_120_288_1_2_58_322]
if {$via_m4_m5 eq "NULL" || $via_m5_m6 eq "NULL"} { error "eco: a via of the grid is missing from the database" }
set layer_m5 [[ord::get_db_tech] findLayer M5]

set added_straps 0
set added_vias 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]

  # macro stripes of this net, as centre lines
  set stripes {}
  foreach geometry [[$fifo findITerm $net_name] getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] eq "M4"} { lappend stripes [expr {([$rect yMin] + [$rect yMax]) / 2}] }
  }

  # the core strap of this net that crosses the macro sets the phase and width of the new ones
  set crossing [straps $net M5 $fifo_left $fifo_bottom $fifo_right $fifo_top]
  if {[llength $crossing] != 1} { error "eco: expected one $net_name M5 strap across the FIFO macro, found [llength $crossing]" }
  lassign [lindex $crossing 0] core_left core_bottom core_right core_top
  set strap_width [expr {$core_right - $core_left}]
  set core_centre [expr {($core_left + $core_right) / 2}]

  # M6 straps of this net from the one below the macro to the top of the core strap
  set rows {}
  foreach strap [straps $net M6 $fifo_left [expr {$fifo_bottom - [um 5.4]}] $fifo_right $core_top] {
    lappend rows [list [expr {([lindex $strap 1] + [lindex $strap 3]) / 2}] [expr {[lindex $strap 3] - [lindex $strap 1]}]]
  }
  set rows [lsort -integer -index 0 -unique $rows]
  set below ""
  foreach row $rows {
    if {[lindex $row 0] <= $fifo_bottom} { set below $row }
  }
  if {$below eq ""} { error "eco: no $net_name M6 strap below the FIFO macro" }
  set strap_bottom [expr {[lindex $below 0] - [lindex $below 1] / 2}]
  set strap_top $core_top

  # new straps a pitch apart on both sides of the core strap, clear of the pin edge
  set centres {}
  for {set x [expr {$core_centre - $strap_pitch}]} {$x - $strap_width / 2 >= $fifo_left + $pin_margin} {incr x -$strap_pitch} {
    lappend centres $x
  }
  for {set x [expr {$core_centre + $strap_pitch}]} {$x + $strap_width / 2 <= $fifo_right} {incr x $strap_pitch} {
    lappend centres $x
  }

  foreach x [lsort -integer $centres] {
    odb::dbSBox_create $swire $layer_m5 [expr {$x - $strap_width / 2}] $strap_bottom [expr {$x + $strap_width / 2}] $strap_top STRIPE
    incr added_straps

    # M4 to M5 on every stripe, M5 to M6 on every row
    foreach y $stripes {
      odb::dbSBox_create $swire $via_m4_m5 $x $y STRIPE
      incr added_vias
    }
    foreach row $rows {
      lassign $row y width
      if {$y - $width / 2 < $strap_bottom || $y + $width / 2 > $strap_top} continue
      odb::dbSBox_create $swire $via_m5_m6 $x $y STRIPE
      incr added_vias
    }
  }
  puts "eco: $net_name straps at [lmap x [lsort -integer $centres] {format %.3f [expr {$x / double($dbu)}]}] um, from [format %.3f [expr {$strap_bottom / double($dbu)}]] to [format %.3f [expr {$strap_top / double($dbu)}]] um"
}
puts "eco: grid added $added_straps straps and $added_vias vias"
