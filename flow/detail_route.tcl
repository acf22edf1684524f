# fillers and decaps before the router, which then routes around them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The FIFO macro's M4 pins are 24 nm squares at its edge, 144 nm apart, with its own supply stripes starting 24 nm
# further in. The router puts its V4 vias on the pins and their M4 enclosure reaches the stripes (302 markers in
# the first route). M4 is closed between the pins and the macro's obstruction, and V4 within 100 nm of the pin
# edge, so each pin is reached along M4 from a via outside.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set m4 [$tech findLayer M4]
set v4 [$tech findLayer V4]
set depth [expr {round(0.1 * $dbu)}]
set closed 0
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set pins_left [$box xMax]
  set pins_right [$box xMin]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] != "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pins_left [expr {min($pins_left, [$pin xMin])}]
    set pins_right [expr {max($pins_right, [$pin xMax])}]
  }
  if {$pins_left - [$box xMin] < [$box xMax] - $pins_right} {
    odb::dbObstruction_create $block $m4 $pins_right [$box yMin] [expr {[$box xMin] + $depth}] [$box yMax]
    odb::dbObstruction_create $block $v4 [expr {$pins_left - $depth}] [$box yMin] [expr {$pins_right + $depth}] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m4 [expr {[$box xMax] - $depth}] [$box yMin] $pins_left [$box yMax]
    odb::dbObstruction_create $block $v4 [expr {$pins_left - $depth}] [$box yMin] [expr {$pins_right + $depth}] [$box yMax]
  }
  incr closed
}
puts "register file pin edges closed to M4 patches and V4: $closed"
