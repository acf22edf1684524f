# Low phase of the command FIFO's write clock after a handover from ring_clk to core_clk, timed on a routed
# layout at one corner (one corner a session, so that no other corner's delays mix in).
#
# When ring_selected (u_release_sync's output) falls on a ring_clk edge R, the ring gate lets its last pulse
# end half a ring_clk period later. The change reaches the switch's core-side first stage through k more
# ring_clk registers (none in releases 1.x, one in the grade), so it leaves the last of them on the edge
# R + k x ring_period. The check finds k by query: it walks back from the first stage's D pin through
# buffers and inverters, counting the ring_clk registers up to u_release_sync's last stage, and stops on
# anything else. The core gate opens on the third core_clk edge after the edge c1 at which the first stage
# takes the change (the RTL's three edges). c1 is at the earliest R + k x ring_period + d - c - h, where d is
# the change's earliest arrival at the stage's D pin from the last register, c the stage's latest clock
# arrival and h its hold time, the latest that it can still take the change. The merged clock at the macro
# is then low for
#   3 x core_period - ring_period / 2 + k x ring_period + (d - c - h) + g,
# where g is the core gate's earliest rising edge at the merge less the ring gate's latest falling one. d - c
# - h is read as the slack of a zero minimum delay on that crossing, which also counts core_clk's 10 ps hold
# uncertainty against it. The check fails where the low phase is under half a core_clk period, and stops on
# any arrival, register or path that it can't find.
#
# environment: FLOW_HOME, SWITCH_PHASE_DEF, SWITCH_PHASE_SPEF, SWITCH_PHASE_SDC, SWITCH_PHASE_CORNER (SS, TT, FF)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(SWITCH_PHASE_CORNER)
if {$corner ni {SS TT FF}} {
    error "switch_phase.tcl: SWITCH_PHASE_CORNER must be SS, TT or FF"
}
set switch u_cmd_fifo.u_ram.u_write_clock_switch

# arrival of one clock edge and transition at a pin, early or late, from report_arrival's rows
proc edge_arrival {pin clock edge transition which} {
    set object [get_pins -quiet $pin]
    if {[llength $object] == 0} {
        set object [get_ports $pin]
    }
    with_output_to_variable text [list report_arrival -digits 3 $object]
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) (\S)\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> row_clock row_edge rise_early rise_late fall_early fall_late]
            && $row_clock eq $clock && $row_edge eq $edge} {
            set value [set ${transition}_$which]
            if {![string is double -strict $value]} {
                error "switch_phase.tcl: no $transition $which arrival of ($clock $edge) at $pin"
            }
            return $value
        }
    }
    error "switch_phase.tcl: no ($clock $edge) row at $pin"
}

# the driver of an input pin through the flat netlist
proc pin_driver {pin} {
    set drivers {}
    foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $candidate direction] eq "output"} {
            lappend drivers $candidate
        }
    }
    if {[llength $drivers] != 1} {
        error "switch_phase.tcl: [llength $drivers] drivers of [get_full_name $pin]"
    }
    return [lindex $drivers 0]
}

# the ring_clk registers between u_release_sync's last stage and a D pin, as a list of instance names from
# the D pin back; buffers and inverters are passed, any other cell stops the check
proc ring_registers {d_pin} {
    set registers {}
    set pin $d_pin
    while 1 {
        set driver [pin_driver $pin]
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        set inputs {}
        foreach candidate [get_pins -of_objects $cell] {
            if {[get_property $candidate direction] eq "input"} {
                lappend inputs [get_property $candidate lib_pin_name]
            }
        }
        if {[llength $inputs] == 1} {
            # a buffer or an inverter
            set pin [get_pins $name/[lindex $inputs 0]]
            continue
        }
        if {"CLK" ni $inputs || "D" ni $inputs} {
            error "switch_phase.tcl: $name ([get_property $cell ref_name]) drives the crossing and is neither a register nor a buffer"
        }
        if {[string match "$::switch.u_release_sync.sync_out*" $name]} {
            return $registers
        }
        if {[catch {edge_arrival $name/CLK ring_clk ^ rise late}]} {
            error "switch_phase.tcl: register $name on the crossing is not clocked by ring_clk"
        }
        lappend registers $name
        if {[llength $registers] > 4} {
            error "switch_phase.tcl: more than four registers after u_release_sync on the crossing"
        }
        set pin [get_pins $name/D]
    }
}

if {[catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x64 fakeram7_256x256 fakeregfile_128x64} {
        read_lef $platform/lef/$macro.lef
    }
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
        }
    }
    foreach macro {fakeram_256x64 fakeram7_256x256 fakeregfile_128x64} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_def $::env(SWITCH_PHASE_DEF)
    # the flow mode's constraints pass both write clocks through the merge
    set ::clock_tree_built 1
    read_sdc $::env(SWITCH_PHASE_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(SWITCH_PHASE_SPEF)

    set core_period [get_property [get_clocks core_clk] period]
    set ring_period [get_property [get_clocks ring_clk] period]

    # k, the ring_clk registers after u_release_sync
    set stage_d [get_pins $switch.u_ring_seen_sync.stage1*/D]
    if {[llength $stage_d] != 1} {
        error "switch_phase.tcl: found [llength $stage_d] D pins of the core-side first stage"
    }
    set registers [ring_registers $stage_d]
    set ring_count [llength $registers]

    # d - c - h, as the slack of a zero minimum delay on the crossing from a copy of ring_clk, which none of
    # the constraints' exceptions names
    create_clock -name switch_probe -period $ring_period -add [get_ports ring_clk]
    set_propagated_clock [get_clocks switch_probe]
    set_min_delay 0 -from [get_clocks switch_probe] -to $stage_d
    # the stage is timed on core_clk; the flow mode's shift clocks reach it too, and are left out
    set paths {}
    foreach path [find_timing_paths -path_delay min -from [get_clocks switch_probe] -to $stage_d -group_path_count 10] {
        if {[get_property [get_property $path endpoint_clock] name] eq "core_clk"} {
            lappend paths $path
        }
    }
    if {[llength $paths] != 1} {
        error "switch_phase.tcl: [llength $paths] timed paths from ring_clk to [get_full_name $stage_d] on core_clk"
    }
    # the path must start at the last register found
    set start [get_full_name [get_cells -of_objects [get_property [lindex $paths 0] startpoint]]]
    set expected [expr {$ring_count ? [lindex $registers 0] : "$switch.u_release_sync.sync_out*"}]
    if {![string match $expected $start]} {
        error "switch_phase.tcl: the crossing's path starts at $start, not at $expected"
    }
    set crossing [get_property [lindex $paths 0] slack]
    if {![string is double -strict $crossing] || abs($crossing) > 1e6} {
        error "switch_phase.tcl: the crossing's slack is '$crossing'"
    }

    # g: the gates' edges at the merge, each from its clock's own edge at the port
    set merge $switch.u_merge/Y
    set core_rise [expr {[edge_arrival $merge core_clk ^ rise early] - [edge_arrival core_clk core_clk ^ rise early]}]
    set ring_fall [expr {[edge_arrival $merge ring_clk v fall late] - [edge_arrival ring_clk ring_clk v fall late]}]
    set gates [expr {$core_rise - $ring_fall}]

    set low [expr {3 * $core_period - $ring_period / 2.0 + $ring_count * $ring_period + $crossing + $gates}]
    set bound [expr {$core_period / 2.0}]
    puts [format "switch phase %s: %d ring_clk register(s) after u_release_sync%s" $corner $ring_count \
        [expr {$ring_count ? " ([join [lreverse $registers] {, }])" : ""}]]
    puts [format "switch phase %s: core_clk %.1f ps, ring_clk %.1f ps; 3 x core less half ring plus %d ring %.1f ps, crossing d - c - h less uncertainty %.1f ps, gates at the merge %.1f ps (core rise %.1f, ring fall %.1f)" \
        $corner $core_period $ring_period $ring_count [expr {3 * $core_period - $ring_period / 2.0 + $ring_count * $ring_period}] $crossing $gates $core_rise $ring_fall]
    puts [format "switch phase %s: write clock low for at least %.1f ps after a handover to core_clk, bound %.1f ps (half a core_clk period), margin %.1f ps" \
        $corner $low $bound [expr {$low - $bound}]]
    if {$low < $bound} {
        puts "FAIL: switch phase $corner"
        exit 1
    }
    puts "PASS: switch phase $corner"
} message]} {
    puts "FAIL: switch phase $corner: $message"
    exit 1
}
exit 0
