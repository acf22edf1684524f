# clock wires priced on M5
set_wire_rc -clock -layer M5

# The tree builder puts macro clock pins on a tree of their own, which clocks the SRAMs far from their
# registers. Their pins leave the clock nets here and are hung on the register tree once it is built.
global macro_clocks
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || $net == "NULL" || [llength [$net getITerms]] < 3} {
      continue
    }
    lappend macro_clocks [list $iterm $net]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

