set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set step $::env(VIEWS_STEP)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set output $::env(VIEWS_OUTPUT)
if {$step ni {arrivals model} || $corner ni {SS TT FF}} {
    error "views_timing.tcl: VIEWS_STEP must be arrivals or model, and VIEWS_CORNER SS, TT or FF"
}

# libraries of the corner, first Vt first; the SRAMs have a typical view only
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
}
foreach macro {fakeram_256x64 fakeram7_256x256 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(VIEWS_ODB)

# parasitics
# The kit has one set of extraction rules, so every corner reads the same wires.
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
    read_spef $::env(VIEWS_SPEF)
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

set clocks {core_clk ring_clk shift_clk0 shift_clk1 shift_clk2 shift_clk3}

# clock arrival at a register pin, early and late, from the clock's rising edge
proc arrival {clock pin} {
    set head "($clock ^) r "
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "views_timing.tcl: no rising $clock arrives at [get_full_name $pin]"
    }
    set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    list [expr {$early - $rise}] [expr {$late - $rise}]
}

# Common-path credit of each port's worst path, by clock, as {port credit delay}, with the port's delay
# as the report prints it. A reference pin on a port delay lets the timer credit the clock path that the
# reference register shares with the register at the other end, which a number can't carry.
proc credits {ports side} {
    set found {}
    foreach port $ports {
        set kind [get_property $port direction]
        set direction [expr {$kind eq "input" ? "-from" : "-to"}]
        with_output_to_variable text [list report_checks $direction $port -path_delay $side -digits 4]
        if {![regexp "\\($kind port clocked by (\\S+)\\)" $text -> clock]} continue
        set credit 0.0
        regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit
        set delay 0.0
        regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+$kind external delay" $text -> delay
        dict lappend found $clock [list [get_full_name $port] [expr {abs($credit)}] [expr {$kind eq "input" ? $delay : -$delay}]]
    }
    return $found
}

# the credit that most of a clock's ports get, the smaller one on a tie
proc common_credit {found clock} {
    if {![dict exists $found $clock]} {
        return 0.0
    }
    set counts {}
    foreach entry [dict get $found $clock] {
        dict incr counts [format %.2f [lindex $entry 1]]
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 [lsort -real -stride 2 -index 0 $counts]]
    return [lindex $ranked 0]
}

# reference arrivals under the mode's own constraints, read as sign-off reads them on the built tree
if {$step eq "arrivals"} {
    set ::clock_tree_built 1
    set constraints $project/sdc/$mode.sdc
    if {[info exists ::env(VIEWS_MODE_SDC)] && $::env(VIEWS_MODE_SDC) ne ""} {
        set constraints $::env(VIEWS_MODE_SDC)
    }
    source $constraints
    set_propagated_clock [all_clocks]

    set input_setup [credits [all_inputs] max]
    set input_hold [credits [all_inputs] min]
    set output_setup [credits [all_outputs] max]
    set output_hold [credits [all_outputs] min]

    set channel [open $output w]
    foreach clock $clocks {
        set words [at_mean_arrival $clock]
        if {[llength $words] == 4} {
            lassign [arrival $clock [lindex $words 3]] early($clock) late($clock)
        } else {
            set early($clock) 0.0
            set late($clock) 0.0
        }

        # inputs get no credit in this timer, and a table row can't hold one that varies
        foreach found [list $input_setup $input_hold] {
            if {[dict exists $found $clock] && [tcl::mathfunc::max {*}[lmap entry [dict get $found $clock] { lindex $entry 1 }]] > 0.005} {
                error "views_timing.tcl: an input port on $clock gets a common-path credit"
            }
        }

        # The timer counts a number against a generated clock from the clock's source pin, early for input
        # max and output min and late for the other two, so that latency comes off the table's values.
        # In the functional modes the shift clocks time only the scan inputs, under a bound that ignores
        # clock latency, where the timer counts no source latency.
        set source_early($clock) 0.0
        set source_late($clock) 0.0
        if {[llength $words] == 4 && [get_property [get_clocks $clock] is_generated] && $mode in {shift capture}} {
            lassign [arrival $clock [get_property [get_clocks $clock] sources]] source_early($clock) source_late($clock)
        }

        set setup_credit($clock) [common_credit $output_setup $clock]
        set hold_credit($clock) [common_credit $output_hold $clock]
        puts $channel [format "clock %s %.2f %.2f %.2f %.2f" $clock \
            [expr {$late($clock) - $source_early($clock)}] \
            [expr {$early($clock) - $source_late($clock)}] \
            [expr {$early($clock) + $setup_credit($clock) - $source_late($clock)}] \
            [expr {$late($clock) - $hold_credit($clock) - $source_early($clock)}]]
    }

    # outputs whose registers share more or less clock path with the reference than the rest
    set odd {}
    foreach found [list $output_setup $output_hold] common {setup_credit hold_credit} {
        dict for {clock entries} $found {
            foreach entry $entries {
                if {abs([lindex $entry 1] - [set ${common}($clock)]) > 0.005} {
                    dict set odd [lindex $entry 0] $clock
                }
            }
        }
    }
    foreach port [lsort -dictionary [dict keys $odd]] {
        set clock [dict get $odd $port]
        foreach side {setup hold} found [list $output_setup $output_hold] {
            set credit($side) [set ${side}_credit($clock)]
            set delay($side) 0.0
            set entry [lsearch -inline -index 0 -exact [dict get $found $clock] $port]
            if {$entry ne ""} {
                lassign $entry -> credit($side) delay($side)
            }
        }
        puts $channel [format "output %s %s %.2f %.2f" $port $clock \
            [expr {$delay(setup) - $early($clock) - $credit(setup) + $source_late($clock)}] \
            [expr {$delay(hold) - $late($clock) + $credit(hold) + $source_early($clock)}]]
    }
    close $channel
}

# Liberty model from the stand-alone constraints
if {$step eq "model"} {
    # The model counts a clock port's driving cell into every arc, and the parent adds its own drivers,
    # so the stand-alone constraints are read without set_driving_cell.
    set steatite_pcl_corner $corner
    rename set_driving_cell views_set_driving_cell
    proc set_driving_cell {args} {}
    source $::env(VIEWS_SDC)
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
    set_propagated_clock [all_clocks]

    set name steatite_pcl_${mode}_[string tolower $corner]
    write_timing_model -library_name $name -cell_name steatite_pcl $output.raw

    # own first line, in place of the writer's
    set channel [open $output.raw]
    gets $channel
    set body [read $channel]
    close $channel
    set channel [open $output w]
    puts $channel "/* generated by flow/views_timing.tcl from the routed layout; mode $mode, corner $corner */"
    puts -nonewline $channel $body
    close $channel
    file delete $output.raw
}
