# usage: tclsh scripts/slvt_share.tcl NETLIST.v|LAYOUT.def [LIMIT_PERCENT]

set path [lindex $argv 0]
set limit [expr {[llength $argv] > 1 ? [lindex $argv 1] : 25.0}]
if {$path eq "" || ![file readable $path]} {
    puts stderr "slvt_share: cannot read '$path'"
    exit 2
}

set channel [open $path]
set text [read $channel]
close $channel

# instance masters
if {[string match *.def $path]} {
    if {![regexp {\nCOMPONENTS\s+(\d+)\s*;(.*?)\nEND COMPONENTS} $text -> declared body]} {
        puts stderr "slvt_share: no COMPONENTS section in $path"
        exit 2
    }
    set masters [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} $body]
    if {[llength $masters] / 2 != $declared} {
        puts stderr "slvt_share: read [expr {[llength $masters] / 2}] of $declared components in $path"
        exit 2
    }
} else {
    set masters [regexp -all -inline -line {^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+\S} $text]
}

# physical-only cells carry no logic and are left out
array set count {L 0 R 0 SL 0 SRAM 0}
set total 0
foreach {match master} $masters {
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
