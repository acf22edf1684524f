# Worst setup slack into each SRAM macro's address, enable and write data pins on a routed layout at one
# corner, with the views' flat setup and with that setup derated as the flow derates the reads. Both are
# estimates, since the macros have a typical view only.
#
# environment: FLOW_HOME, SRAM_SETUP_DEF, SRAM_SETUP_SPEF, SRAM_SETUP_SDC, SRAM_SETUP_CORNER (SS, TT, FF)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(SRAM_SETUP_CORNER)
if {$corner ni {SS TT FF}} {
    error "sram_setup.tcl: SRAM_SETUP_CORNER must be SS, TT or FF"
}
set macros {fakeram_256x64 fakeram7_256x256 fakeregfile_128x64}
set check_derate 1.47

# pin groups by the macros' pin names
set groups {
    address {addr_in* raddr_in* waddr_in*}
    enable {ce_in we_in ren_in wen_in}
    {write data} {wd_in* wdata_in* wmask_in*}
}

proc worst_setup {pins} {
    set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1]
    if {[llength $paths] == 0} {
        error "sram_setup.tcl: no path to [llength $pins] pins"
    }
    set path [lindex [lsort -real -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
    }}} $paths] 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "sram_setup.tcl: unconstrained pins, slack '$slack'"
    }
    return [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

if {[catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
        }
    }
    foreach macro $macros {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_def $::env(SRAM_SETUP_DEF)
    set ::clock_tree_built 1
    read_sdc $::env(SRAM_SETUP_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(SRAM_SETUP_SPEF)

    set instances [get_cells -filter "ref_name =~ fake*"]
    if {[llength $instances] != 10} {
        error "sram_setup.tcl: found [llength $instances] SRAM macros, not 10"
    }
    set rows {}
    foreach derate [list 1.0 $check_derate] {
        foreach macro $macros {
            set_timing_derate -cell_check -late $derate [get_lib_cells */$macro]
        }
        foreach instance [lsort [lmap cell $instances { get_full_name $cell }]] {
            foreach {group patterns} $groups {
                set pins {}
                foreach pattern $patterns {
                    lappend pins {*}[get_pins -quiet $instance/$pattern]
                }
                if {[llength $pins] == 0} {
                    continue
                }
                dict lappend rows [list $instance $group] [worst_setup $pins]
            }
        }
    }
    puts [format "sram setup %s: worst setup slack into each macro's pins, views' setup and setup x %.2f (ps)" $corner $check_derate]
    dict for {key values} $rows {
        lassign $key instance group
        lassign [lindex $values 0] flat start end
        lassign [lindex $values 1] derated
        puts [format "sram setup %s: %-48s %-10s %8.1f %8.1f  %s -> %s" $corner $instance $group $flat $derated $start $end]
    }
} message]} {
    puts "FAIL: sram setup $corner: $message"
    exit 1
}
exit 0
