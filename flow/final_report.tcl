define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# one extraction for both corners, read for each, since one read leaves the fast corner's hold a few ps off
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

# The written constraints keep the reference registers that the port budgets had after the tree, before
# routing and the trim of the subtrees moved them, so the source is read again, as sign-off reads it.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

# as in the clock tree step: the static test ports change only while test_clk is stopped
set_false_path -hold -from [get_ports {test_mode test_scan_en}]

set report $::env(REPORTS_DIR)/6_final_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
set out [open $report a]
puts $out "max: setup, worst at SS; min: hold, worst at FF; extracted wires"

# worst endpoint of each clock
puts $out "\nworst slack by path group (ps)"
foreach delay {max min} corner {slow fast} {
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    puts $out [format "%-5s %-4s %-12s %8.1f  %s -> %s" [expr {$delay == "max" ? "setup" : "hold"}] \
      [expr {$corner == "slow" ? "SS" : "FF"}] [get_name [get_property $path endpoint_clock]] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $out

report_checks -path_delay max -corner slow -group_path_count 3 -path_group core_clk -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $report
puts [exec cat $report]
