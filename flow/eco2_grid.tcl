read_db $::env(ECO_START_DB)
source $::env(ECO2_STRAPS)

# The change must leave every signal wire where it is, so the router's own check of the area around
# the macro has to stay clean. A net that it names would need rerouting with its neighbours held.
set area [list [expr {$fifo_left - [um 10]}] [expr {$fifo_bottom - [um 10]}] [expr {$fifo_right + [um 10]}] [expr {$fifo_top + [um 4]}]]
drt::check_drc -output_file $::env(ECO2_WORK)/grid_drc.rpt -box $area
set report [open $::env(ECO2_WORK)/grid_drc.rpt]
set text [read $report]
close $report
set violations [regexp -all {violation type:} $text]
if {$violations > 0} {
  set nets [lsort -unique [regexp -all -inline {net:\S+} $text]]
  error "eco: $violations violations around the new straps, on [join $nets { }]"
}
puts "eco: no violation around the new straps, so no signal net is blocked"

write_db $::env(ECO2_WORK)/eco2_grid.odb
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/5_route.sdc
