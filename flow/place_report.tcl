foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
set out [open $report w]

# totals at SS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $out [format "cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f %%" \
  $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "setup WNS %s ps, TNS %s ps" \
  [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1]]

# worst slack of each path group, by the clock at its end; the clock muxes' gating checks against test_mode
# are listed too, though they are no data paths
puts $out "\nworst slack by path group (ps)"
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    puts $out [format "%-4s %-16s %8.1f  %s -> %s" [expr {$delay == "max" ? "setup" : "hold"}] \
      [get_name [get_property $path endpoint_clock]] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# worst endpoint of each block of the hierarchy
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 1e9] {
  set pin [get_full_name [get_property $path endpoint]]
  set unit [string map {\\ {}} $pin]
  if {[regexp {^([a-z]+_)[^./]*$} $unit -> port_prefix]} {
    set unit "${port_prefix}* ports"
  } else {
    set levels [lrange [split [lindex [split $unit /] 0] .] 0 end-1]
    set unit [join [lrange $levels 0 1] .]
    if {$unit == ""} {
      set unit "top"
    }
  }
  set slack [get_property $path slack]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $pin [get_full_name [get_property $path startpoint]]]
  }
}
puts $out "\nworst setup slack by block (ps), from the 2000 worst endpoints"
set rows {}
dict for {unit entry} $worst {
  lappend rows [list $unit {*}$entry]
}
foreach row [lsort -real -index 1 $rows] {
  lassign $row unit slack pin start
  puts $out [format "%-32s %8.1f  %s -> %s" $unit $slack $start $pin]
}


puts $out "\nworst paths"
close $out
report_checks -path_delay max -path_group core_clk -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report

# SRAM reads held to a 320 ps access at SS: the Liberty gives 218 ps typical, so this replaces its derate and comes last
set out [open $report a]
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.468 $sram_cells
puts $out "\nworst read path of each SRAM with a 320 ps access, on core_clk (ps)"
foreach macro [get_cells -hierarchical * -filter "ref_name =~ fake*"] {
  set paths [find_timing_paths -path_delay max -from $macro -to [get_clocks core_clk] -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $out [format "%-56s    no path" [get_full_name $macro]]
    continue
  }
  set path [lindex $paths 0]
  puts $out [format "%-56s %8.1f  -> %s" [get_full_name $macro] [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
close $out

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_place.v
puts [exec cat $report]
