source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_WORK)/eco_3_scan.odb
set block [ord::get_db_block]

# every net whose pins changed in the netlist and scan stages loses its wires
set touched {}
foreach list {netlist_nets.txt place_nets.txt scan_nets.txt} {
  set file [open $::env(ECO_WORK)/$list]
  foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend touched $net
    }
  }
  close $file
}
set touched [lsort -unique $touched]

# The incremental router takes the nets that change while it is open, so each touched net is joined
# again there after its wires are gone.
global_route -start_incremental
foreach net $touched {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm != ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental
puts "eco: [llength $touched] nets rerouted"
# fill, then the router on every net without wires
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
write_db $::env(ECO_WORK)/eco_4_route.odb
