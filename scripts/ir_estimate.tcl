read_db $::env(ESTIMATE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# layer resistances of the extraction rules, ohm per square or per cut
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
                      M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# a layer's share of the drop shows when its resistance is scaled
if {[info exists ::env(ESTIMATE_SCALE)]} {
  foreach {layer factor} $::env(ESTIMATE_SCALE) {
    set layer [$tech findLayer $layer]
    $layer setResistance [expr {[$layer getResistance] * $factor}]
  }
}
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0

# instance power of a sign-off run, with the specification's macro power on top
set added [dict create {*}$::env(ESTIMATE_MACRO_MW)]
set power [dict create]
set file [open $::env(ESTIMATE_POWER)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name cell - - - total
  if {[dict exists $added $cell]} { set total [expr {$total + [dict get $added $cell] / 1000.0}] }
  dict set power $name $total
}
close $file
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $power $name]} { psm::set_inst_power $inst [sta::cmd_scene] [dict get $power $name] }
}

# the grid change under study, if any
if {[info exists ::env(ESTIMATE_EDIT)]} { source $::env(ESTIMATE_EDIT) }

# The analysis feeds a net over all of its pins, so the M9 pins become plain straps and each rail is
# fed only at its own bumps: every 50 um, VDD where the bump's indices add up to an even number, each
# on the crossing of its own M8 and M9 straps 1.5 um beside the bump line.
set net_name $::env(ESTIMATE_NET)
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set feed [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set parity [expr {$net_name eq "VDD" ? 0 : 1}]
set offset [expr {$net_name eq "VDD" ? -1.5 : 1.5}]
for {set column 0} {$column < 4} {incr column} {
  for {set row 0} {$row < 6} {incr row} {
    if {($column + $row) % 2 != $parity} continue
    set x [expr {round((25 + 50 * $column + $offset) * 1000)}]
    set y [expr {round((25 + 50 * $row + $offset) * 1000)}]
    odb::dbBox_create $feed [$tech findLayer M9] [expr {$x - 1000}] [expr {$y - 1000}] [expr {$x + 1000}] [expr {$y + 1000}]
  }
}
$feed setPlacementStatus FIRM

analyze_power_grid -net $net_name -voltage_file $::env(ESTIMATE_OUT)/$net_name.voltage.csv
