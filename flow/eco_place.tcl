foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_WORK)/eco_1_netlist.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set added {}
set file [open $::env(ECO_WORK)/added_cells.txt]
foreach name [split [string trim [read $file]] "\n"] {
  lappend added [$block findInst $name]
}
close $file

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Each new cell goes to the mean of the cells on its nets, loads counted twice, so that registers stand
# next to their loads. Cells whose neighbours are all new take their places from the rounds before.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed [$inst getName] [centre $inst]
  }
}
set pending $added
for {set round 0} {$round < 20 && [llength $pending]} {incr round} {
  set waiting {}
  set found {}
  foreach inst $pending {
    set x 0.0
    set y 0.0
    set weight 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour == $inst || ![dict exists $placed [$neighbour getName]]} {
          continue
        }
        set share [expr {[$iterm isOutputSignal] ? 2.0 : 1.0}]
        lassign [dict get $placed [$neighbour getName]] nx ny
        set x [expr {$x + $share * $nx}]
        set y [expr {$y + $share * $ny}]
        set weight [expr {$weight + $share}]
      }
    }
    if {$weight == 0.0} {
      lappend waiting $inst
      continue
    }
    dict set found [$inst getName] [list [expr {$x / $weight}] [expr {$y / $weight}]]
  }
  dict for {name location} $found {
    dict set placed $name $location
    lassign $location x y
    set inst [$block findInst $name]
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }
  set pending $waiting
}
if {[llength $pending]} {
  error "eco: [llength $pending] new cells have no placed neighbour"
}

# A new clock gate drives its sixteen registers without a tree below it, so it takes a size that keeps
# their clock slew under the limit.
foreach inst $added {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
  }
}

# Fill cells within 10 um of a new cell's place make room for it, and fill goes back after routing. The
# rest of the fill stays, so the start's cells keep their places.
set window [expr {10 * $dbu}]
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "CORE_SPACER"} {
    lappend fillers $inst
  }
}
set taken 0
foreach inst $fillers {
  lassign [centre $inst] fx fy
  foreach new $added {
    lassign [dict get $placed [$new getName]] x y
    if {abs($fx - $x) < $window && abs($fy - $y) < $window} {
      odb::dbInst_destroy $inst
      incr taken
      break
    }
  }
}
puts "eco: $taken fill cells taken out around the new cells"

# Legalization moves only the new cells: every other cell is locked around it.
set status {}
set location {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} {
    continue
  }
  dict set status [$inst getName] [$inst getPlacementStatus]
  dict set location [$inst getName] [$inst getLocation]
  if {[$inst isPlaced] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name value} $status {
  [$block findInst $name] setPlacementStatus $value
}
set moved 0
dict for {name value} $location {
  if {[[$block findInst $name] getLocation] != $value} {
    incr moved
  }
}
if {$moved} {
  error "eco: legalization moved $moved cells of the start"
}
check_placement

# Each new gate's registers stand beside their own loads, spread along the result pins, so groups of four
# registers, sorted by y, get a clock buffer of their own at their centre, as a tree below the gate.
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set buffers {}
foreach gate $added {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [centre [$iterm getInst]] x y
      lappend sinks [list $y $x $iterm]
    }
  }
  set sinks [lsort -real -index 0 $sinks]
  for {set first 0} {$first < [llength $sinks]} {incr first 4} {
    set group [lrange $sinks $first [expr {$first + 3}]]
    set name "[$gate getName]_buffer[expr {$first / 4}]"
    set buffer [odb::dbInst_create $block $buffer_master [string map {. _} $name]]
    set net [odb::dbNet_create $block "[$buffer getName]_clock"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $net
    set x 0.0
    set y 0.0
    foreach sink $group {
      lassign $sink sy sx iterm
      $iterm disconnect
      $iterm connect $net
      set x [expr {$x + $sx}]
      set y [expr {$y + $sy}]
    }
    set count [llength $group]
    $buffer setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
    $buffer setPlacementStatus PLACED
    dict set placed [$buffer getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    lappend buffers $buffer
  }
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $buffers $inst] < 0 && [$inst isPlaced] && ![$inst isFixed]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name value} $status {
  [$block findInst $name] setPlacementStatus $value
}
check_placement
set added [concat $added $buffers]
puts "eco: [llength $buffers] clock buffers below the new gates"

set distance 0.0
set farthest 0.0
foreach inst $added {
  lassign [dict get $placed [$inst getName]] x y
  lassign [centre $inst] cx cy
  set step [expr {hypot($cx - $x, $cy - $y) / $dbu}]
  set distance [expr {$distance + $step}]
  set farthest [expr {max($farthest, $step)}]
}
puts [format "eco: %d cells placed, mean move from their targets %.2f um, largest %.2f um" \
  [llength $added] [expr {$distance / [llength $added]}] $farthest]

set out [open $::env(ECO_WORK)/place_nets.txt w]
foreach buffer $buffers {
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      puts $out [[$iterm getNet] getName]
    }
  }
}
close $out
set out [open $::env(ECO_WORK)/added_cells.txt w]
foreach inst $added {
  puts $out [$inst getName]
}
close $out

write_db $::env(ECO_WORK)/eco_2_place.odb
