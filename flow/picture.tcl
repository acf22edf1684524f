read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def

# the views are drawn by the offscreen viewer, which must be started to take display settings
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -resolution 0.25 $::env(REPORTS_DIR)/3_place.png
  save_image -width 360 $::env(REPORTS_DIR)/3_place_small.png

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
