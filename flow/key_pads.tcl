# The key port paths are set by hold in shift mode at FF, and each pad there costs its SS to FF delay ratio
# at SS (BUFx2: RVT 1.91, LVT 1.81, SLVT 1.73). Their buffers become SLVT of the same size, and hold is
# repaired again with SLVT buffers alone, so that the chain holds the same delay at FF for less at SS.
set block [ord::get_db_block]

proc port_buffers {port} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB).*_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
          continue
        }
        lappend found $inst
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set nets $next
  }
  return $found
}

set swapped 0
set ports [get_ports {key_valid key_data[*] key_tag[*]}]
foreach port $ports {
  foreach inst [port_buffers [get_full_name $port]] {
    set master [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} slvt]} {
      replace_cell [$inst getName] $slvt
      incr swapped
    }
  }
}
puts "key port buffers made SLVT: $swapped"

# Setup repair after a hold pass can win back the slack that stopped the hold pass, so the two alternate.
# Only SLVT cells may be added or resized while hold is repaired.
set other_cells [get_lib_cells {*_ASAP7_75t_R *_ASAP7_75t_L}]
for {set round 0} {$round < 3} {incr round} {
  set_dont_use $other_cells
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
  unset_dont_use $other_cells
  repair_timing -setup -setup_margin $::env(ROUTE_HOLD_SLACK_MARGIN) -hold_margin 0 -repair_tns 100 -verbose
}

set pads 0
foreach port $ports {
  incr pads [llength [port_buffers [get_full_name $port]]]
}
puts "key port buffers after the hold repairs: $pads"
