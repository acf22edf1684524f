# usage: tclsh scripts/slvt_share.tcl NETLIST.v|LAYOUT.def [LIMIT_PERCENT]

set path [lindex $argv 0]
set limit [expr {[llength $argv] > 1 ? [lindex $argv 1] : 25.0}]
if {$path eq "" || ![file readable $path]} {
    puts stderr "slvt_share: cannot read '$path'"
    exit 2
}

# instance masters
set masters {}
set channel [open $path]
if {[string match *.def $path]} {
    set declared -1
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^COMPONENTS\s+(\d+)} $line -> declared]} {
            set inside 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
            lappend masters $master
        }
    }
    if {$declared < 0 || [llength $masters] != $declared} {
        puts stderr "slvt_share: read [llength $masters] of $declared components in $path"
        exit 2
    }
} else {
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+\S} $line -> master]} {
            lappend masters $master
        }
    }
}
close $channel

# physical-only cells carry no logic and are left out
array set count {L 0 R 0 SL 0 SRAM 0}
set total 0
foreach master $masters {
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} continue
    if {[regexp {^(TAPCELL|FILLER|FILLERxp5|DECAP)} $master]} continue
    if {![info exists count($vt)]} {
        puts stderr "slvt_share: unknown threshold flavour in $master"
        exit 2
    }
    incr count($vt)
    incr total
}
if {$total == 0} {
    puts stderr "slvt_share: no standard cells found in $path"
    exit 2
}

foreach vt {L R SL SRAM} name {LVT RVT SLVT SRAM} {
    puts [format "%-5s %7d  %5.1f%%" $name $count($vt) [expr {100.0 * $count($vt) / $total}]]
}
puts [format "%-5s %7d" cells $total]

set share [expr {100.0 * $count(SL) / $total}]
if {$share > $limit} {
    puts [format "FAIL: SLVT on %.1f%% of cells, limit %.1f%%" $share $limit]
    exit 1
}
puts [format "PASS: SLVT on %.1f%% of cells, limit %.1f%%" $share $limit]
