# layer capacity held back for the detailed router
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7

# scan inputs are padded after the stage's repair
source [file join [file dirname [info script]] scan_hold.tcl]
scan_hold_off
