define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
set_false_path -hold -from [get_ports {test_mode test_scan_en}]

# worst setup path at SS and hold path at FF through each net
set out [open $::env(ECO2_NET_PATHS) w]
set file [open $::env(ECO2_NETS)]
foreach name [split [string trim [read $file]] "\n"] {
  set net [get_nets -quiet $name]
  if {$net eq ""} { error "eco: no net $name" }
  set slacks {}
  foreach delay {max min} corner {slow fast} {
    set worst ""
    foreach path [find_timing_paths -through $net -path_delay $delay -corner $corner] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    lappend slacks [expr {$worst eq "" ? "unconstrained" : [format %.2f $worst]}]
  }
  puts $out "$name [join $slacks { }]"
}
close $file
close $out
