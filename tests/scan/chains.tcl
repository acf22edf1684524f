# Turns the stitched design's chain record into the module scan_flops, which
# gives the scan testbench every flop by chain and position, with its pins.
lassign $argv record output

set channel [open $record]
set header [gets $channel]
if {$header ne "chain\tgroup\tposition\tinstance\tdomain\tinverted"} {
  puts stderr "chains: $record does not start with the chain record's header"
  exit 1
}

set flops {}
set line_number 1
while {[gets $channel line] >= 0} {
  incr line_number
  if {$line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 6} {
    puts stderr "chains: $record line $line_number has [llength $fields] fields"
    exit 1
  }
  lassign $fields chain group position instance domain inverted
  if {![string is integer -strict $chain] || $chain < 0 || $chain > 15
      || ![string is integer -strict $position] || $inverted ni {0 1}} {
    puts stderr "chains: $record line $line_number cannot be read: $line"
    exit 1
  }
  if {$domain eq "port"} {
    if {[info exists length($chain)]} {
      puts stderr "chains: chain $chain ends twice in $record"
      exit 1
    }
    set length($chain) $position
    set out_inverted($chain) $inverted
  } else {
    lappend flops [list $chain $position $group $inverted $instance]
  }
}
close $channel

# every chain ends at its port, and its positions run from 0 without a gap
for {set chain 0} {$chain < 16} {incr chain} {
  if {![info exists length($chain)]} {
    puts stderr "chains: chain $chain has no scan output in $record"
    exit 1
  }
  set seen($chain) {}
}
foreach flop $flops {
  lassign $flop chain position
  lappend seen($chain) $position
}
for {set chain 0} {$chain < 16} {incr chain} {
  set positions [lsort -integer $seen($chain)]
  set expected {}
  for {set position 0} {$position < $length($chain)} {incr position} {
    lappend expected $position
  }
  if {$positions ne $expected} {
    puts stderr "chains: chain $chain positions in $record do not run from 0 to [expr {$length($chain) - 1}]"
    exit 1
  }
}

proc pin {instance name} {
  return "scan_tb.dut.\\$instance .$name"
}

set out [open $output w]
set count [llength $flops]
set longest 0
for {set chain 0} {$chain < 16} {incr chain} {
  set longest [expr {max($longest, $length($chain))}]
}

puts $out "module scan_flops;"
puts $out ""
puts $out "    localparam int FLOPS = $count;"
puts $out "    localparam int LONGEST = $longest;"
puts $out ""
puts $out {    int    chain_length [16];}
puts $out {    bit    chain_out_inverted [16];}
puts $out {    int    flop_chain [FLOPS];}
puts $out {    int    flop_position [FLOPS];}
puts $out {    int    flop_group [FLOPS];}
puts $out {    bit    flop_inverted [FLOPS];}
puts $out {    string flop_name [FLOPS];}
puts $out {    logic  q [FLOPS];}
puts $out {    logic  d [FLOPS];}
puts $out {    int    pulses [FLOPS];}
puts $out "    bit    counting = 0;"
puts $out ""

# record
puts $out "    initial begin"
for {set chain 0} {$chain < 16} {incr chain} {
  puts $out "        chain_length\[$chain\] = $length($chain);"
  puts $out "        chain_out_inverted\[$chain\] = $out_inverted($chain);"
}
set index 0
foreach flop $flops {
  lassign $flop chain position group inverted instance
  set quoted [string map {\\ \\\\ \" \\\"} $instance]
  puts $out "        flop_chain\[$index\] = $chain; flop_position\[$index\] = $position; flop_group\[$index\] = $group; flop_inverted\[$index\] = $inverted; flop_name\[$index\] = \"$quoted\";"
  incr index
}
puts $out "    end"
puts $out ""

# stored values, read through QN
puts $out "    function automatic void read_q();"
set index 0
foreach flop $flops {
  puts $out "        q\[$index\] = ~[pin [lindex $flop 4] QN];"
  incr index
}
puts $out "    endfunction"
puts $out ""

# data inputs of one group, read before that group's edge
puts $out "    function automatic void read_d(int group);"
for {set group 0} {$group < 4} {incr group} {
  puts $out "        if (group == $group) begin"
  set index 0
  foreach flop $flops {
    if {[lindex $flop 2] == $group} {
      puts $out "            d\[$index\] = [pin [lindex $flop 4] D];"
    }
    incr index
  }
  puts $out "        end"
}
puts $out "    endfunction"
puts $out ""

# clock edges at each flop
set index 0
foreach flop $flops {
  puts $out "    always @(posedge [pin [lindex $flop 4] CLK]) if (counting) pulses\[$index\]++;"
  incr index
}
puts $out ""
puts $out "endmodule"
close $out

puts "chains: $count flops in 16 chains of [lsort -integer -unique [lmap chain [lsort -integer [array names length]] { set length($chain) }]]"
