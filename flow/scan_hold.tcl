# A shift hop between neighbouring scan flops has about 16 ps of hold slack at FF on one clock leaf, under
# the 20 ps margin of the other paths, which padded nearly every scan input. The scan inputs are taken out
# of the stage's repair and padded afterwards against a margin of their own.
proc scan_hold_off {} {
  set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
}

proc scan_hold_on {} {
  unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
}

# One buffer a round goes at each scan input under its margin. A path from a scan port keeps the margin
# of the other paths, since its budget counts from the mean clock arrival, which moves until routing ends.
proc pad_scan_hold {margin port_margin estimate} {
  set pads 0
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics $estimate
    set loads [dict create]
    foreach path [find_timing_paths -path_delay min -to [get_pins -hierarchical */SI] \
                    -slack_max [expr {max($margin, $port_margin)}] -group_path_count 20000 -endpoint_path_count 1] {
      set from_port [llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]
      if {[get_property $path slack] >= ($from_port ? $port_margin : $margin)} {
        continue
      }
      set pin [get_property $path endpoint]
      dict set loads [get_full_name $pin] $pin
    }
    if {[dict size $loads] == 0} {
      break
    }
    foreach pin [dict values $loads] {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name scan_hold -net_name scan_hold
      incr pads
    }
  }
  puts "scan input hold pads: $pads at a margin of $margin ps"
}
