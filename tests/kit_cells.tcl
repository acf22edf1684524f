# The kit models only the RVT cells. The LVT and SLVT cells behave alike, so
# each module is written again under their names.
lassign $argv output
set models [lrange $argv 1 end]

set out [open $output w]
puts $out "`timescale 1ns/10ps"
set count 0
foreach file $models {
  set channel [open $file]
  set block ""
  while {[gets $channel line] >= 0} {
    if {$block eq "" && [regexp {^module\s+\w+_ASAP7_75t_R\M} $line]} {
      set block "$line\n"
    } elseif {$block ne ""} {
      append block "$line\n"
      if {[regexp {^endmodule} $line]} {
        foreach vt {L SL} {
          regsub {^module\s+(\w+)_ASAP7_75t_R\M} $block "module \\1_ASAP7_75t_$vt" renamed
          puts -nonewline $out $renamed
        }
        incr count
        set block ""
      }
    }
  }
  close $channel
}
close $out

if {$count == 0} {
  puts stderr "kit_cells: no cell module found in $models"
  exit 1
}
puts "kit_cells: $count cells written under the LVT and SLVT names"
