read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def

# scan group of each stitched flop, for its colour
set scan_group [dict create]
set record [open $::env(RESULTS_DIR)/scan_chains.tsv]
gets $record
while {[gets $record line] >= 0} {
  lassign [split $line \t] chain group position name
  dict set scan_group $name $group
}
close $record

# the views are drawn by the offscreen viewer, which must be started to take display settings
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $scan_group $name]} {
      gui::highlight_inst [$inst getName] [dict get $scan_group $name]
    }
  }
  save_image -resolution 0.25 $::env(REPORTS_DIR)/3_place.png
  save_image -width 360 $::env(REPORTS_DIR)/3_place_small.png
  gui::clear_highlights -1

  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible false
  gui::set_heatmap RUDY rebuild
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -resolution 0.25 $::env(REPORTS_DIR)/3_place_rudy.png
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible false

  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution 0.25 $::env(REPORTS_DIR)/3_place_density.png
} false
