# Writes a copy of the chain record in which two neighbouring flops of chain 5
# have changed places, as if the stitch had crossed their scan inputs.
lassign $argv source output
set chain 5
set first 200

set channel [open $source]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

set found {}
set index 0
foreach line $lines {
  lassign [split $line \t] line_chain group position
  if {$line_chain eq $chain && ($position == $first || $position == $first + 1)} {
    lappend found $index
  }
  incr index
}
if {[llength $found] != 2} {
  puts stderr "scan_swapped_pair: chain $chain has no positions $first and [expr {$first + 1}] in $source"
  exit 1
}

lassign $found upper lower
set upper_fields [split [lindex $lines $upper] \t]
set lower_fields [split [lindex $lines $lower] \t]
set instance [lindex $upper_fields 3]
lset upper_fields 3 [lindex $lower_fields 3]
lset lower_fields 3 $instance
lset lines $upper [join $upper_fields \t]
lset lines $lower [join $lower_fields \t]

set channel [open $output w]
puts $channel [join $lines \n]
close $channel
