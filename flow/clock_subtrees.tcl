proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      return $iterm
    }
  }
  return ""
}

# clock pins of the registers below a mux, through the tree and the clock gates
proc subtree_registers {net} {
  set registers {}
  set nets [list $net]
  for {set depth 0} {$depth < 40 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
          set output [driver_of_inst $inst]
          if {$output != ""} {
            lappend next [$output getNet]
          }
        } elseif {[[$iterm getMTerm] getName] == "CLK" && ![$inst isBlock]} {
          lappend registers [get_pins "[$inst getName]/CLK"]
        }
      }
    }
    set nets $next
  }
  return $registers
}

proc below_mux {mux registers} {
  set total 0.0
  foreach pin $registers {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $registers] - [get_property [get_pins $mux.u_cell/Y] arrival_max_rise]}]
}
