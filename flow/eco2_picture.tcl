read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def
set block [ord::get_db_block]
set box [[$block findInst u_cmd_fifo.u_ram.u_macro] getBBox]
set dbu [$block getDbUnitsPerMicron]

# the FIFO macro and its surroundings, supply straps on M5 and M6 and the signal wires among them
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Layers/V4" visible true
  gui::set_display_controls "Layers/V5" visible true
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  set area [list [expr {[$box xMin] / double($dbu) - 6}] [expr {[$box yMin] / double($dbu) - 3}] \
    [expr {[$box xMax] / double($dbu) + 6}] [expr {[$box yMax] / double($dbu) + 3}]]
  save_image -area $area -resolution 0.04 $::env(REPORTS_DIR)/eco2_grid.png
} false
