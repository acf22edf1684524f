# Writes a copy of the ring node without the reset of out_last, so that
# ring_out_last stays unknown after reset until the first ring word.
lassign $argv source output

set channel [open $source]
set text [read $channel]
close $channel

set count [regsub -all -line {^\s*out_last\s*<=\s*1'b0;\n} $text {} text]
if {$count != 1} {
  puts stderr "reset_x_lost_reset: expected one reset of out_last in $source, found $count"
  exit 1
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
